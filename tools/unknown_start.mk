# Simulator commands of the unknown-start check

UNKNOWN_START_THREADS ?= 2
UNKNOWN_START_SECONDS ?= 900

# $(1) option file, $(2) top module, $(3) seed, $(4) more options. A netlist
# runs without its cells' timing.
unknown_start_sim = timeout $(UNKNOWN_START_SECONDS) poppy sim -f $(1) --top $(2) --seed $(3) \
	--threads $(UNKNOWN_START_THREADS) --build-threads $(UNKNOWN_START_THREADS) --timescale 1ns/1ps -nospecify $(4)

# Start states: every flop, memory word and variable unknown, or drawn from
# seed $(1) with two-state variables at 0
unknown_start_all_unknown =
unknown_start_random = -initreg random:$(1) --x-initial 0
