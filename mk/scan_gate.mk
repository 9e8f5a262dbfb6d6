# Regional clock gates under scan_en, on the RTL and on the final netlist

SCAN_GATE_DIR = $(BUILD)/scan_gate
SCAN_GATE_LIST := tests/unit/scan_gate_tb.f

.PHONY: scan-gate scan-gate-case scan-gate-netlist scan-gate-netlist-case

# $(1) file list, $(2) build folder. Prints the log and ends with the
# testbench's verdict.
define scan_gate_rtl
mkdir -p $(2) && \
{ ( $(VERILATOR_LIMITS) verilator $(VERILATOR_FLAGS) -f $(1) --top-module scan_gate_tb -Mdir $(2)/obj ) > $(2)/build.log 2>&1 \
	|| { tail -n 20 $(2)/build.log; echo "SCAN_GATE FAIL: the testbench did not build"; exit 1; }; } && \
$(call judge_run,timeout 300 $(2)/obj/Vscan_gate_tb,$(2)/run.log,SCAN_GATE)
endef

scan-gate:
	@$(call scan_gate_rtl,$(SCAN_GATE_LIST),$(SCAN_GATE_DIR)/rtl)

# The check must fail on a copy of the top whose correlator gate takes
# scan_en inverted.
SCAN_GATE_CASE := tests/cases/scan_gate_inverted_enable.patch
SCAN_GATE_CASE_DIR = $(BUILD)/scan_gate_case

scan-gate-case:
	@mkdir -p $(SCAN_GATE_CASE_DIR)
	patch --quiet -o - rtl/$(TOP).sv $(SCAN_GATE_CASE) > $(SCAN_GATE_CASE_DIR)/$(TOP).sv
	sed 's|^rtl/$(TOP)\.sv$$|$(SCAN_GATE_CASE_DIR)/$(TOP).sv|' $(SCAN_GATE_LIST) > $(SCAN_GATE_CASE_DIR)/files.f
	grep -qx '$(SCAN_GATE_CASE_DIR)/$(TOP).sv' $(SCAN_GATE_CASE_DIR)/files.f
	! ( $(call scan_gate_rtl,$(SCAN_GATE_CASE_DIR)/files.f,$(SCAN_GATE_CASE_DIR)) ) > $(SCAN_GATE_CASE_DIR)/make.log 2>&1
	grep -x 'ERROR u_gate_corr: 0 rising edges in 100 clk_core cycles with scan_en high since reset, expected 100' \
		$(SCAN_GATE_CASE_DIR)/make.log
	grep -x 'SCAN_GATE FAIL: [0-9]* errors' $(SCAN_GATE_CASE_DIR)/make.log

# The same probes on a netlist, at the GCLK pin of each clock gate cell,
# with the kit's cell models and from an unknown state. $(1) netlist, $(2)
# build folder.
define scan_gate_netlist
mkdir -p $(2) && \
{ test -f $(1) || { echo "SCAN_GATE FAIL: no netlist $(1)"; exit 1; }; } && \
echo "scan-gate-netlist: $(1)" && \
printf '%s\n' $(abspath $(1)) $(CELL_MODELS) $(SIM_MODELS) +define+SCAN_GATE_NETLIST tests/unit/scan_gate_tb.sv > $(2)/files.f && \
$(call judge_run,$(call four_state_sim,$(2)/files.f,scan_gate_tb,$(NETSIM_GATE_OPTIONS)),$(2)/run.log,SCAN_GATE)
endef

scan-gate-netlist: $(CELL_MODELS)
	@$(call scan_gate_netlist,$(or $(NETLIST),$(FINAL_NETLIST)),$(SCAN_GATE_DIR)/netlist)

# The netlist check must fail on a copy of the final netlist whose correlator
# gate cell takes scan_en inverted at its SE pin. The copy is written by
# finding that cell by name, since its line and nets move with every layout.
SCAN_GATE_NETLIST_CASE := tests/cases/scan_gate_inverted_netlist.py

scan-gate-netlist-case: $(CELL_MODELS)
	@mkdir -p $(SCAN_GATE_CASE_DIR)/netlist
	python3 $(SCAN_GATE_NETLIST_CASE) $(FINAL_NETLIST) $(SCAN_GATE_CASE_DIR)/netlist/netlist.v
	! ( $(call scan_gate_netlist,$(SCAN_GATE_CASE_DIR)/netlist/netlist.v,$(SCAN_GATE_CASE_DIR)/netlist) ) \
		> $(SCAN_GATE_CASE_DIR)/netlist/make.log 2>&1
	grep -x 'ERROR u_gate_corr: 100 rising edges in 100 clk_core cycles with scan_en low, expected none' \
		$(SCAN_GATE_CASE_DIR)/netlist/make.log
	grep -x 'SCAN_GATE FAIL: [0-9]* errors' $(SCAN_GATE_CASE_DIR)/netlist/make.log
