# Four-state reset check and scan shift simulation, on the RTL or a netlist

NETSIM_DIR = $(BUILD)/netsim
NETLIST ?=
SIM_MODELS := $(sort $(wildcard sim/*.sv))
CELL_MODELS = $(NETSIM_DIR)/cells/cells.v

.PHONY: fourstate fourstate-case scan-shift scan-shift-case scan-shift-spares-case

# Gate-level models of the kit's cells in all three Vt flavours. The clock
# gate and the SRAMs take the project's own models.
$(CELL_MODELS): scripts/fourstate/cell_models.py $(SIM_MODELS)
	python3 scripts/fourstate/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --own $(SIM_MODELS) -o $@

# Runs $(1) into the log $(2) and shows the log with the verdict line, whose
# first word is $(3), last. The run fails unless the testbench printed a pass
# and the simulator ended cleanly.
define judge_run
status=0; $(1) > $(2) 2>&1 || status=$$?; \
grep -v '^$(3) ' $(2) || true; \
verdict=$$(grep '^$(3) ' $(2) | tail -n 1 || true); \
if [ -z "$$verdict" ]; then verdict="$(3) FAIL: no result, the simulator ended with status $$status"; \
elif [ $$status -ne 0 ] && [ "$$verdict" = "$(3) PASS" ]; then verdict="$(3) FAIL: the simulator ended with status $$status"; fi; \
echo "$$verdict"; \
[ "$$verdict" = "$(3) PASS" ]
endef

# Four-state run from an unknown state through the minimum reset
FOURSTATE_DIR ?= $(NETSIM_DIR)/fourstate
FOURSTATE_RTL ?= $(RTL_FILES)
fourstate_sources = $(if $(NETLIST),$(abspath $(NETLIST)) $(CELL_MODELS),$(FOURSTATE_RTL)) \
	$(SIM_MODELS) scripts/fourstate/fourstate_tb.sv

fourstate: $(if $(NETLIST),$(CELL_MODELS))
	@mkdir -p $(FOURSTATE_DIR)
	@$(if $(NETLIST),test -f $(NETLIST) || { echo "FOURSTATE FAIL: no netlist $(NETLIST)"; exit 1; })
	@printf '%s\n' $(fourstate_sources) > $(FOURSTATE_DIR)/files.f
	@echo "fourstate: $(or $(NETLIST),the RTL)"
	@$(call judge_run,$(call four_state_sim,$(FOURSTATE_DIR)/files.f,fourstate_tb,$(if $(NETLIST),$(NETSIM_GATE_OPTIONS))), \
		$(FOURSTATE_DIR)/run.log,FOURSTATE)

# The check must fail on a top whose lane 2 request comes from a flop
# without reset.
FOURSTATE_CASE := tests/cases/fourstate_unreset_request.patch

fourstate-case:
	@mkdir -p $(NETSIM_DIR)/fourstate_case
	patch --quiet -o - rtl/$(TOP).sv $(FOURSTATE_CASE) > $(NETSIM_DIR)/fourstate_case/$(TOP).sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fourstate NETLIST= FOURSTATE_DIR=$(NETSIM_DIR)/fourstate_case \
		FOURSTATE_RTL='$(patsubst rtl/$(TOP).sv,$(NETSIM_DIR)/fourstate_case/$(TOP).sv,$(RTL_FILES))' \
		> $(NETSIM_DIR)/fourstate_case/make.log 2>&1
	grep -Ex 'FOURSTATE FAIL: unknown: lane_preset_req\[2\] \(from [0-9.]+ ns\)' $(NETSIM_DIR)/fourstate_case/make.log

# Scan shift through every chain. Without NETLIST the netlist is written
# from the placed database, whose chains are already stitched.
SCAN_DIR ?= $(NETSIM_DIR)/scan_shift
# Spare flops (release 1.2) stand on no chain: name their prefix, and the
# trace passes them only if every input is on a tie cell's net and no output
# is read.
SCAN_SPARES ?=
SCAN_PLACED = $(NETSIM_DIR)/scan_shift_netlist/placed.v
scan_netlist = $(or $(NETLIST),$(SCAN_PLACED))
scan_models = $(CELL_MODELS) $(SIM_MODELS)

define write_placed_netlist
mkdir -p $(dir $(SCAN_PLACED))
test -f $(RESULTS)/3_place.odb || { echo "SCAN_SHIFT FAIL: no placed database $(RESULTS)/3_place.odb"; exit 1; }
$(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath scripts/scan_shift/write_netlist.tcl) NUM_CORES=$(NETSIM_THREADS) \
	LOG_DIR=$(abspath $(dir $(SCAN_PLACED))) SCAN_DATABASE=$(RESULTS)/3_place.odb \
	SCAN_NETLIST=$(abspath $(SCAN_PLACED)) > $(dir $(SCAN_PLACED))write.log 2>&1
endef

scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@$(if $(NETLIST),,$(write_placed_netlist))
	@test -f $(scan_netlist) || { echo "SCAN_SHIFT FAIL: no netlist $(scan_netlist)"; exit 1; }
	@rm -f $(SCAN_DIR)/chains.svh
	@echo "scan-shift: $(scan_netlist)"
	@python3 scripts/scan_shift/scan_chains.py --netlist $(scan_netlist) --models $(scan_models) \
		--chains constraints/scan_chains.tcl trace --parameters $(SCAN_DIR)/chains.svh \
		$(if $(SCAN_SPARES),--spares $(SCAN_SPARES)) \
		|| { echo "SCAN_SHIFT FAIL: the chains could not be traced"; exit 1; }
	@printf '%s\n' $(abspath $(scan_netlist)) $(scan_models) +incdir+$(SCAN_DIR) \
		scripts/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call judge_run,$(call four_state_sim,$(SCAN_DIR)/files.f,scan_shift_tb,$(NETSIM_GATE_OPTIONS)), \
		$(SCAN_DIR)/run.log,SCAN_SHIFT)

# The check must fail on copies of the placed netlist with the clocks of two
# flops on different domains swapped (found by the shift), and with one
# chain cut (found by the trace).
SCAN_CASE_DIR = $(NETSIM_DIR)/scan_shift_case

scan-shift-case: $(CELL_MODELS)
	@mkdir -p $(SCAN_CASE_DIR)
	$(if $(NETLIST),,$(write_placed_netlist))
	python3 scripts/scan_shift/scan_chains.py --netlist $(scan_netlist) --models $(scan_models) \
		--chains constraints/scan_chains.tcl break --swap-clocks 3 20 --output $(SCAN_CASE_DIR)/swapped.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift NETLIST=$(SCAN_CASE_DIR)/swapped.v SCAN_DIR=$(SCAN_CASE_DIR)/swapped \
		> $(SCAN_CASE_DIR)/swapped.log 2>&1
	grep -x 'SCAN_SHIFT FAIL: chains 3 20' $(SCAN_CASE_DIR)/swapped.log
	python3 scripts/scan_shift/scan_chains.py --netlist $(scan_netlist) --models $(scan_models) \
		--chains constraints/scan_chains.tcl break --cut 9 --output $(SCAN_CASE_DIR)/cut.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift NETLIST=$(SCAN_CASE_DIR)/cut.v SCAN_DIR=$(SCAN_CASE_DIR)/cut \
		> $(SCAN_CASE_DIR)/cut.log 2>&1
	grep -x 'scan_chains: chain 9: an input of .* is tied to 1.b0' $(SCAN_CASE_DIR)/cut.log
	grep -x 'SCAN_SHIFT FAIL: the chains could not be traced' $(SCAN_CASE_DIR)/cut.log

# The spare flops' exception must fail on copies of the spares netlist with
# one spare flop's D input joined to a chain flop's output, and with another
# spare flop's output read by a logic cell.
scan-shift-spares-case: $(CELL_MODELS)
	@test -n "$(NETLIST)" || { echo "SCAN_SHIFT FAIL: give NETLIST, a netlist with spare flops"; exit 1; }
	@mkdir -p $(SCAN_CASE_DIR)
	python3 scripts/scan_shift/scan_chains.py --netlist $(NETLIST) --models $(scan_models) \
		--chains constraints/scan_chains.tcl break --untie-spare spare_ --output $(SCAN_CASE_DIR)/untied.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift NETLIST=$(SCAN_CASE_DIR)/untied.v \
		SCAN_DIR=$(SCAN_CASE_DIR)/untied SCAN_SPARES=spare_ > $(SCAN_CASE_DIR)/untied.log 2>&1
	grep -x 'scan_chains: spare flop spare_[a-z0-9_]*: input D is on .*, not on a tie cell' $(SCAN_CASE_DIR)/untied.log
	python3 scripts/scan_shift/scan_chains.py --netlist $(NETLIST) --models $(scan_models) \
		--chains constraints/scan_chains.tcl break --read-spare spare_ --output $(SCAN_CASE_DIR)/read.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift NETLIST=$(SCAN_CASE_DIR)/read.v \
		SCAN_DIR=$(SCAN_CASE_DIR)/read SCAN_SPARES=spare_ > $(SCAN_CASE_DIR)/read.log 2>&1
	grep -x 'scan_chains: spare flop spare_[a-z0-9_]*: output QN drives .*' $(SCAN_CASE_DIR)/read.log
