# Clock tree and design reports on the flow's databases

REPORTS_BUILD = $(BUILD)/reports
REPORT_DB ?= $(RESULTS)/6_final.odb
REPORT_CORNERS := slow fast

# A report runs its script in the flow's tool, with the log in our own folder.
# $(1) is the script, $(2) the run's name and $(3) its variables.
report_run = $(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath scripts/$(1).tcl) \
	LOG_DIR=$(abspath $(REPORTS_BUILD)/logs) REPORTS_DIR=$(abspath $(REPORTS_BUILD)/logs) \
	OBJECTS_DIR=$(abspath $(REPORTS_BUILD)/objects) RUN_LOG_NAME_STEM=$(2) \
	REPORT_OUT=$(abspath $(REPORTS_BUILD)/$(2).txt) $(3)

.PHONY: report-clocks report-design reports-case

# Both corners run even when the first one fails.
report-clocks:
	@mkdir -p $(REPORTS_BUILD)
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
		rm -f $(REPORTS_BUILD)/clocks_$$corner.txt; \
		$(call report_run,report_clocks,clocks_$$corner,REPORT_DB=$(abspath $(REPORT_DB)) REPORT_CORNER=$$corner) \
			> /dev/null || status=1; \
		cat $(REPORTS_BUILD)/clocks_$$corner.txt || status=1; \
	done; \
	exit $$status

report-design:
	@mkdir -p $(REPORTS_BUILD)
	@rm -f $(REPORTS_BUILD)/design.txt
	@status=0; \
	$(call report_run,report_design,design,REPORT_DB=$(abspath $(REPORT_DB))) > /dev/null || status=1; \
	cat $(REPORTS_BUILD)/design.txt || status=1; \
	exit $$status

# Bad inputs
# Each case must make its report fail with the line given. $(1) is the
# script, $(2) the case, $(3) its variables and $(4) the lines.
REPORT_CASE_DB ?= $(REPORT_DB)
CLOCK_TARGETS := insertion_clk_core insertion_clk_dsp skew_clk_core skew_clk_dsp skew_clk_reg \
	port_window_clk_dsp port_window_clk_reg gate_enable_setup gate_enable_hold

report_case = rm -f $(REPORTS_BUILD)/case_$(2).txt; \
	if $(call report_run,$(1),case_$(2),$(3)) > /dev/null 2>&1; then \
		echo "case $(2): the report passed"; exit 1; \
	fi; \
	for line in $(4); do \
		grep -m 1 "^FAIL $$line" $(REPORTS_BUILD)/case_$(2).txt | sed 's/^/case $(2): /' | grep . \
			|| { echo "case $(2): no FAIL $$line"; exit 1; }; \
	done

reports-case:
	@mkdir -p $(REPORTS_BUILD)
	@$(call report_case,report_clocks,clocks_tight, \
		REPORT_DB=$(abspath $(REPORT_CASE_DB)) REPORT_TARGETS=$(abspath tests/cases/clocks_tight.tcl), \
		$(CLOCK_TARGETS))
	@$(call report_case,report_clocks,clocks_loaded_port, \
		REPORT_DB=$(abspath $(REPORT_CASE_DB)) REPORT_SPEF=$(abspath tests/cases/clocks_loaded_port.spef), \
		insertion_clk_dsp)
	@$(call report_case,report_clocks,clocks_truncated, \
		REPORT_DB=$(abspath $(REPORT_CASE_DB)) REPORT_SPEF=$(abspath tests/cases/clocks_truncated.spef), \
		read:.*clocks_truncated.spef)
	@$(call report_case,report_clocks,clocks_loosened, \
		REPORT_DB=$(abspath $(REPORT_CASE_DB)) REPORT_TARGETS=$(abspath tests/cases/clocks_loosened.tcl), \
		read:.*loosens)
	@$(call report_case,report_clocks,clocks_typical_corner, \
		REPORT_DB=$(abspath $(REPORT_CASE_DB)) REPORT_CORNER=typical, \
		read:.*typical)
	@$(call report_case,report_design,design_gating_slvt, \
		REPORT_DEF=$(abspath tests/cases/design_gating_slvt.def), \
		slvt_share gated_share)
	@$(call report_case,report_design,design_truncated, \
		REPORT_DEF=$(abspath tests/cases/design_truncated.def), \
		read:.*design_truncated.def)
