# Four-state simulation of the RTL and of netlists, for the reset and scan checks

NETSIM_THREADS ?= 2
NETSIM_SECONDS ?= 600

# $(1) option file, $(2) top module, $(3) more options. A netlist runs
# without its cells' timing, from an unknown state.
four_state_sim = timeout $(NETSIM_SECONDS) poppy sim -f $(1) --top $(2) --seed 1 \
	--threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --timescale 1ns/1ps $(3)
NETSIM_GATE_OPTIONS := -nospecify

# Activity of a run for power, from a random register state: $(1) the SAIF
# file, $(2) the scope and $(3) the start time in ps.
activity_options = -initreg random:1 --x-initial 0 --activity $(abspath $(1)) --activity-scope $(2) --activity-from $(3)
