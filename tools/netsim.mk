# Four-state simulation of the RTL and of netlists, for the reset and scan checks

NETSIM_THREADS ?= 2
NETSIM_SECONDS ?= 600

# $(1) option file, $(2) top module, $(3) more options. A netlist runs
# without its cells' timing, from an unknown state.
four_state_sim = timeout $(NETSIM_SECONDS) poppy sim -f $(1) --top $(2) --seed 1 \
	--threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --timescale 1ns/1ps $(3)
NETSIM_GATE_OPTIONS := -nospecify
