# Unknown values of a netlist run from an all-unknown start, and whether a suspect register explains them

UNKNOWN_START_DIR ?= $(BUILD)/unknown_start/check
UNKNOWN_START_NETLIST = $(or $(NETLIST),$(RESULTS)/6_final.v)
UNKNOWN_START_TEST ?= workload
UNKNOWN_START_SEEDS ?= 1 2 3

# The solve engine's row buffers of L' have no reset, and pipeline bubbles
# multiply entries that are not yet written by a zero operand.
UNKNOWN_START_SUSPECT ?= u_engine\.lrow\[

bench_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["$(1)"]))')
UNKNOWN_START_BENCH = $(filter-out $(SIM_MODELS),$(call bench_field,files))

.PHONY: unknown-start unknown-start-case

# One run, named START.LOAD: START is all-unknown or a seed of a random
# start, and LOAD is none, 0 or 1
unknown_start_runs = all-unknown.none all-unknown.0 all-unknown.1 \
	$(foreach seed,$(UNKNOWN_START_SEEDS),$(seed).none $(seed).0 $(seed).1)
unknown_start_state = $(if $(filter all-unknown,$(1)),$(unknown_start_all_unknown),$(call unknown_start_random,$(1)))

$(UNKNOWN_START_DIR)/%.status:
	@echo "unknown-start: run $*"; status=0; \
	$(call unknown_start_sim,$(UNKNOWN_START_DIR)/files.f,unknown_start_tb,$(if $(filter all-unknown,$(firstword $(subst ., ,$*))),1,$(firstword $(subst ., ,$*))), \
		$(call unknown_start_state,$(firstword $(subst ., ,$*))) +test=$(UNKNOWN_START_TEST) +suspect=$(lastword $(subst ., ,$*))) \
		> $(UNKNOWN_START_DIR)/$*.log 2>&1 || status=$$?; echo $$status > $@

unknown-start: $(CELL_MODELS)
	@mkdir -p $(UNKNOWN_START_DIR)/include
	@rm -f $(UNKNOWN_START_DIR)/*.log $(UNKNOWN_START_DIR)/*.status
	@test -f $(UNKNOWN_START_NETLIST) || { echo "UNKNOWN_START FAIL: no netlist $(UNKNOWN_START_NETLIST)"; exit 1; }
	@echo "unknown-start: $(UNKNOWN_START_NETLIST), test $(UNKNOWN_START_TEST)"
	@python3 scripts/unknown_start/suspect_load.py --netlist $(UNKNOWN_START_NETLIST) --pattern '$(UNKNOWN_START_SUSPECT)' \
		-o $(UNKNOWN_START_DIR)/include/suspect_load.svh \
		|| { echo "UNKNOWN_START FAIL: no suspect flops"; exit 1; }
	@printf '%s\n' $(abspath $(UNKNOWN_START_NETLIST)) $(CELL_MODELS) $(SIM_MODELS) $(UNKNOWN_START_BENCH) \
		+incdir+$(UNKNOWN_START_DIR)/include tests/unknown_start/unknown_start_tb.sv > $(UNKNOWN_START_DIR)/files.f
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 2 UNKNOWN_START_DIR=$(UNKNOWN_START_DIR) \
		$(patsubst %,$(UNKNOWN_START_DIR)/%.status,$(unknown_start_runs)) || true
	@python3 scripts/unknown_start/verdict.py --suspect '$(UNKNOWN_START_SUSPECT)' \
		$(foreach run,$(unknown_start_runs),$(subst .,:,$(run)):$(UNKNOWN_START_DIR)/$(run).log:$(UNKNOWN_START_DIR)/$(run).status) \
		| tee $(UNKNOWN_START_DIR)/verdict.txt; exit $${PIPESTATUS[0]}

# The check must fail when a register other than the cause is loaded: here
# the averager's write word, the first flop to turn unknown after the reset.
UNKNOWN_START_CASE := tests/cases/unknown_start_wrong_suspect.txt
UNKNOWN_START_CASE_DIR = $(BUILD)/unknown_start/case

unknown-start-case:
	@mkdir -p $(UNKNOWN_START_CASE_DIR)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory unknown-start UNKNOWN_START_DIR=$(UNKNOWN_START_CASE_DIR)/runs \
		UNKNOWN_START_SUSPECT='$(shell cat $(UNKNOWN_START_CASE))' > $(UNKNOWN_START_CASE_DIR)/make.log 2>&1
	grep -E '^UNKNOWN_START FAIL: the suspect does not explain the unknowns: the all-unknown start with the suspect at [01] fails: lane 0 (preset taps [xX]+|request is unknown)' \
		$(UNKNOWN_START_CASE_DIR)/make.log
