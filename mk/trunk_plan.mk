# Trunk plan tables from a routed layout: clock trunks, taps, regional gates, gated share and idle power

LAYOUT ?= $(RESULTS)
TRUNK_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics
TRUNK_BUILD = $(BUILD)/trunk_plan
TRUNK_TABLES ?= doc/trunk_plan_tables.rst
TRUNK_NETLIST = $(abspath $(LAYOUT))/6_final.v

.PHONY: trunk-plan trunk-activity trunk-plan-case

# Activity runs
# Both run on the layout's netlist from a random register state, with the
# SRAM contents at zero, and record the activity of the design's top scope
# from the time given (in ns, the simulator counting in ps). The workload run
# is the testbench's own, and the idle run releases the resets and starts no
# training.
TRUNK_BENCH_FILES := model/sarez_model_pkg.sv tb/sarez_lto_reference.sv tb/sarez_lto_tb.sv
TRUNK_IDLE_FILES := tests/idle_tb.sv
TRUNK_WORKLOAD_FROM_NS := 100
TRUNK_IDLE_FROM_NS := 400
TRUNK_IDLE_NS := 4000

define trunk_activity_run
mkdir -p $(TRUNK_BUILD)/$(1) && \
printf '%s\n' $(TRUNK_NETLIST) $(abspath $(CELL_MODELS)) $(abspath $(SIM_MODELS) $(2)) > $(TRUNK_BUILD)/$(1)/files.f && \
rm -f $(TRUNK_BUILD)/$(1)/activity.saif && \
$(call judge_run,$(call four_state_sim,$(TRUNK_BUILD)/$(1)/files.f,$(3),$(NETSIM_GATE_OPTIONS) $(4) \
	$(call activity_options,$(TRUNK_BUILD)/$(1)/activity.saif,$(3).dut,$(5))),$(TRUNK_BUILD)/$(1)/run.log,$(6))
endef

trunk-activity: $(CELL_MODELS)
	@test -f $(TRUNK_NETLIST) || { echo "FAIL read: no netlist $(TRUNK_NETLIST)"; exit 1; }
	@for run in workload idle; do \
		test -f $(TRUNK_BUILD)/$$run/activity.saif || rm -f $(STAMPS)/trunk_$$run; \
	done
	$(call when_changed,trunk_workload,$(TRUNK_NETLIST) $(CELL_MODELS) $(SIM_MODELS) $(TRUNK_BENCH_FILES), \
		$(call trunk_activity_run,workload,$(TRUNK_BENCH_FILES),sarez_lto_tb,+test=workload,$(TRUNK_WORKLOAD_FROM_NS)000,BENCH))
	$(call when_changed,trunk_idle,$(TRUNK_NETLIST) $(CELL_MODELS) $(SIM_MODELS) $(TRUNK_IDLE_FILES), \
		$(call trunk_activity_run,idle,$(TRUNK_IDLE_FILES),idle_tb, \
			+idle_from_ns=$(TRUNK_IDLE_FROM_NS) +idle_ns=$(TRUNK_IDLE_NS),$(TRUNK_IDLE_FROM_NS)000,IDLE))

# Layout sessions
# One session a corner for the clock figures, and one for each activity run
# at TT. $(1) is the script, $(2) the session's name and $(3) its variables.
trunk_session = $(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath scripts/$(1).tcl) \
	LOG_DIR=$(abspath $(TRUNK_BUILD)/logs) REPORTS_DIR=$(abspath $(TRUNK_BUILD)/logs) \
	OBJECTS_DIR=$(abspath $(TRUNK_BUILD)/objects) RUN_LOG_NAME_STEM=$(2) \
	REPORT_DB=$(abspath $(LAYOUT))/6_final.odb REPORT_OUT=$(abspath $(TRUNK_BUILD)/$(2).txt) $(3) \
	> $(TRUNK_BUILD)/$(2).log 2>&1
trunk_session_or_stop = $(call trunk_session,$(1),$(2),$(3)) || { grep '^FAIL' $(TRUNK_BUILD)/$(2).log || tail -n 3 $(TRUNK_BUILD)/$(2).log; exit 1; }

trunk_tables = python3 scripts/trunk_plan_tables.py --slow $(1)/slow.txt --fast $(1)/fast.txt \
	--workload $(1)/workload.txt --idle $(1)/idle.txt

trunk-plan: trunk-activity
	@mkdir -p $(TRUNK_BUILD)
	@echo "trunk-plan: $(LAYOUT) with the parasitics in $(TRUNK_PARASITICS)"
	@$(call trunk_session_or_stop,trunk_plan,slow,TRUNK_CORNER=slow TRUNK_SPEF=$(abspath $(TRUNK_PARASITICS))/SS.spef)
	@$(call trunk_session_or_stop,trunk_plan,fast,TRUNK_CORNER=fast TRUNK_SPEF=$(abspath $(TRUNK_PARASITICS))/FF.spef)
	@$(call trunk_session_or_stop,trunk_plan_power,workload,TRUNK_SPEF=$(abspath $(TRUNK_PARASITICS))/TT.spef \
		TRUNK_ACTIVITY=$(abspath $(TRUNK_BUILD))/workload/activity.saif TRUNK_ACTIVITY_SCOPE=sarez_lto_tb/dut)
	@$(call trunk_session_or_stop,trunk_plan_power,idle,TRUNK_SPEF=$(abspath $(TRUNK_PARASITICS))/TT.spef \
		TRUNK_ACTIVITY=$(abspath $(TRUNK_BUILD))/idle/activity.saif TRUNK_ACTIVITY_SCOPE=idle_tb/dut)
	@$(call trunk_tables,$(TRUNK_BUILD)) -o $(TRUNK_TABLES)

# Bad inputs
# Each case edits the records of one session and must make the tables fail
# with the lines given. $(1) is the case and $(2) the lines.
TRUNK_CASE_DIR = $(TRUNK_BUILD)/cases

trunk_case = rm -rf $(TRUNK_CASE_DIR)/$(1) && mkdir -p $(TRUNK_CASE_DIR)/$(1) && \
	cp $(TRUNK_BUILD)/slow.txt $(TRUNK_BUILD)/fast.txt $(TRUNK_BUILD)/workload.txt $(TRUNK_BUILD)/idle.txt \
		$(TRUNK_CASE_DIR)/$(1)/ && \
	python3 scripts/trunk_plan_tables.py --overlay tests/cases/$(1).tsv --records $(TRUNK_CASE_DIR)/$(1) && \
	if $(call trunk_tables,$(TRUNK_CASE_DIR)/$(1)) -o $(TRUNK_CASE_DIR)/$(1)/tables.rst \
		> $(TRUNK_CASE_DIR)/$(1).log 2>&1; then \
		echo "case $(1): the tables passed"; exit 1; \
	fi; \
	for line in $(2); do \
		grep -m 1 "^FAIL $$line" $(TRUNK_CASE_DIR)/$(1).log | sed 's/^/case $(1): /' | grep . \
			|| { echo "case $(1): no FAIL $$line"; exit 1; }; \
	done

trunk-plan-case:
	@for session in slow fast workload idle; do \
		test -f $(TRUNK_BUILD)/$$session.txt || { echo "FAIL read: no $$session records, run make trunk-plan first"; exit 1; }; \
	done
	@$(call trunk_case,trunk_gated_share,gated_share ungated_reasons)
	@$(call trunk_case,trunk_stray_flop,ungated_reasons)
	@$(call trunk_case,trunk_enable_missing,gate_enables)
	@$(call trunk_case,trunk_empty_trunk,section_trunk_clk_dsp)
	@$(call trunk_case,trunk_idle_running,idle_gates_off)
	@$(call trunk_case,trunk_no_clock_power,read:.*clock.power)
	@$(call trunk_case,trunk_clock_unannotated,clock_parasitics)
	@rm -f $(TRUNK_BUILD)/case_truncated.txt
	@if $(call trunk_session,trunk_plan_power,case_truncated,TRUNK_SPEF=$(abspath $(TRUNK_PARASITICS))/TT.spef \
		TRUNK_ACTIVITY=$(abspath tests/cases/trunk_truncated.saif) TRUNK_ACTIVITY_SCOPE=sarez_lto_tb/dut) \
		; then echo "case trunk_truncated: the session passed"; exit 1; fi
	@grep -m 1 "^FAIL read: .*trunk_truncated.saif: no net in scope" $(TRUNK_BUILD)/case_truncated.txt \
		| sed 's/^/case trunk_truncated: /' | grep . || { echo "case trunk_truncated: no FAIL read"; exit 1; }
