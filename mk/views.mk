# Hand-off views of the routed block

# The layout folder holds the flow's final database and what the finish
# stage wrote beside it. The flow's own results are finished first.
VIEWS_LAYOUT ?= $(RESULTS)
VIEWS_BUILD := $(BUILD)/views
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEWS_MODES := func shift
VIEWS_CORNERS := SS FF
VIEWS_COMMITTED := $(TOP).lef $(foreach corner,ss ff,$(TOP)_$(corner).lib) $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)

# Parasitics of the views. The flow's own SPEF stands for both corners
# (flow), or OpenROAD extracts the final DEF at each corner as sign-off does
# (extracted).
VIEWS_PARASITICS ?= flow
ifeq ($(filter flow extracted,$(VIEWS_PARASITICS)),)
$(error VIEWS_PARASITICS is '$(VIEWS_PARASITICS)', not flow or extracted)
endif

views_layout = $(abspath $(VIEWS_LAYOUT))
views_inputs = 6_final.odb 6_final.gds 6_final.v 6_final.spef $(if $(filter extracted,$(VIEWS_PARASITICS)),6_final.def)
views_lower = $(shell echo $(1) | tr A-Z a-z)

# A script runs in the flow's tool with its log in our own folder. $(1) is
# the script, $(2) the run's name and $(3) its variables. Only the result
# lines are shown, and the log's tail when the run fails.
views_run = $(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/views/$(1).tcl) \
	LOG_DIR=$(abspath $(VIEWS_WORK)/logs) REPORTS_DIR=$(abspath $(VIEWS_WORK)/logs) \
	OBJECTS_DIR=$(abspath $(VIEWS_WORK)/objects) RESULTS_DIR=$(abspath $(VIEWS_WORK)/results) \
	RUN_LOG_NAME_STEM=$(2) VIEWS_DB=$(views_layout)/6_final.odb VIEWS_WORK=$(abspath $(VIEWS_WORK)) $(3) \
	> /dev/null 2>&1 && grep -h '^\(PASS\|views:\)' $(VIEWS_WORK)/logs/$(2).log \
	|| { tail -n 20 $(VIEWS_WORK)/logs/$(2).log; echo "FAIL views: $(2), see $(VIEWS_WORK)/logs/$(2).log"; exit 1; }

views_spef = $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(abspath $(VIEWS_BUILD)/$(TOP)_$(call views_lower,$(corner)).spef))

# The kit has one set of extraction rules, so the flow's single SPEF stands
# for both corners.
views_parasitics_flow = $(foreach corner,$(VIEWS_CORNERS),cp $(views_layout)/6_final.spef $(VIEWS_BUILD)/$(TOP)_$(call views_lower,$(corner)).spef &&) true

# The layout tool's extraction gives some long nets less delay than
# sign-off's, so these views take OpenROAD's, a session a corner.
views_parasitics_extracted = @$(foreach corner,$(VIEWS_CORNERS),$(call views_run,extract,extract_$(call views_lower,$(corner)), \
	OPENROAD_EXE=$(EXTRACT_EXE) VIEWS_CORNER=$(corner) VIEWS_DEF=$(views_layout)/6_final.def \
	VIEWS_OUT=$(abspath $(VIEWS_BUILD)/$(TOP)_$(call views_lower,$(corner)).spef)) &&) true

.PHONY: views views-update views-case

views: $(if $(filter $(RESULTS),$(views_layout)),finish)
	@for input in $(views_inputs); do \
		test -s $(views_layout)/$$input || { echo "FAIL views: $(views_layout)/$$input does not exist"; exit 1; }; \
	done
	rm -rf $(VIEWS_BUILD)
	mkdir -p $(VIEWS_WORK)/logs
	echo $(views_layout) > $(VIEWS_WORK)/layout

# Layout, netlist and parasitics
	cp $(views_layout)/6_final.gds $(VIEWS_BUILD)/$(TOP).gds
	cp $(views_layout)/6_final.v $(VIEWS_BUILD)/$(TOP).v
	$(views_parasitics_$(VIEWS_PARASITICS))

# Constraints by mode
	@$(foreach mode,$(VIEWS_MODES),$(call views_run,sdc,sdc_$(mode),VIEWS_MODE=$(mode) \
		VIEWS_SIGNOFF_SDC=$(SIGNOFF_HOME)/sdc.tcl VIEWS_OUT=$(abspath $(VIEWS_BUILD)/$(TOP)_$(mode).sdc) \
		VIEWS_REFERENCE=$(abspath $(VIEWS_WORK)/$(mode).reference.sdc) $(views_spef)) &&) true
	@$(foreach mode,$(VIEWS_MODES),$(call views_run,sdc_check,sdc_check_$(mode), \
		VIEWS_SDC=$(abspath $(VIEWS_BUILD)/$(TOP)_$(mode).sdc) \
		VIEWS_REFERENCE=$(abspath $(VIEWS_WORK)/$(mode).reference.sdc)) &&) true

# Abstract
	@$(call views_run,abstract,abstract,VIEWS_OUT=$(abspath $(VIEWS_BUILD)/$(TOP).lef))
	tclsh flow/views/check_lef.tcl $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_BUILD)/$(TOP).v $(TOP)

# Timing models, a session each
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_run,timing_model,timing_model_$(call views_lower,$(corner)), \
		VIEWS_CORNER=$(corner) VIEWS_SDC=$(abspath $(VIEWS_BUILD)/$(TOP)_func.sdc) \
		VIEWS_OUT=$(abspath $(VIEWS_BUILD)/$(TOP)_$(call views_lower,$(corner)).lib) $(views_spef)) &&) true

	cd $(VIEWS_BUILD) && for view in $(TOP).gds $(TOP).v $(TOP).lef $(TOP)_*.lib $(TOP)_*.sdc $(TOP)_*.spef; do \
		printf '%s  %12d  %s\n' $$(sha256sum $$view | cut -d ' ' -f 1) $$(stat -c %s $$view) $$view; \
	done > SHA256SUMS
	cat $(VIEWS_BUILD)/SHA256SUMS

# The committed copies, for the maintainers to commit after a rebuild
views-update:
	@for view in $(VIEWS_COMMITTED); do \
		test -s $(VIEWS_BUILD)/$$view || { echo "FAIL views: $(VIEWS_BUILD)/$$view does not exist, run make views"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(VIEWS_BUILD)/,$(VIEWS_COMMITTED)) views/

# Bad inputs
# The abstract check must fail on a pin off the edge, a port without a pin
# and a pin that is no port. The SDC check must fail on a changed port
# budget and on an SDC that sources the sign-off SDC procedures again. The SDC
# cases are copies of the last build's functional SDC, checked on the same
# layout.
VIEWS_CASE_DIR := $(BUILD)/views_case

views_sdc_case = sed -f tests/cases/views_sdc_$(1).sed $(VIEWS_BUILD)/$(TOP)_func.sdc > $(VIEWS_CASE_DIR)/$(1).sdc && \
	! cmp -s $(VIEWS_BUILD)/$(TOP)_func.sdc $(VIEWS_CASE_DIR)/$(1).sdc && \
	if $(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/views/sdc_check.tcl) \
		LOG_DIR=$(abspath $(VIEWS_CASE_DIR)) REPORTS_DIR=$(abspath $(VIEWS_CASE_DIR)) \
		OBJECTS_DIR=$(abspath $(VIEWS_CASE_DIR)/objects) RESULTS_DIR=$(abspath $(VIEWS_CASE_DIR)/results) \
		RUN_LOG_NAME_STEM=$(1) VIEWS_DB=$$(cat $(VIEWS_WORK)/layout)/6_final.odb VIEWS_SDC=$(abspath $(VIEWS_CASE_DIR)/$(1).sdc) \
		VIEWS_REFERENCE=$(abspath $(VIEWS_WORK)/func.reference.sdc) > /dev/null 2>&1; then \
		echo "case $(1): the SDC check passed"; exit 1; \
	fi && \
	grep -m 1 '^FAIL views: $(2)' $(VIEWS_CASE_DIR)/$(1).log | sed 's/^/case $(1): /' | grep . \
		|| { echo "case $(1): no FAIL views: $(2)"; exit 1; }

views-case:
	@rm -rf $(VIEWS_CASE_DIR) && mkdir -p $(VIEWS_CASE_DIR)
	@tclsh flow/views/check_lef.tcl tests/cases/views_pin_inside.lef tests/cases/views_pin_inside.v $(TOP) \
		> $(VIEWS_CASE_DIR)/pin_inside.txt && { echo "case pin_inside: the abstract check passed"; exit 1; } || true
	@for line in 'missing_pins: 1 of 4' 'extra_pins: 1 pins' 'pins_on_edge: 1 of 4'; do \
		grep "^FAIL $$line" $(VIEWS_CASE_DIR)/pin_inside.txt | sed 's/^/case pin_inside: /' | grep . \
			|| { echo "case pin_inside: no FAIL $$line"; exit 1; }; \
	done
	@for file in $(TOP)_func.sdc work/func.reference.sdc work/layout; do \
		test -s $(VIEWS_BUILD)/$$file || { echo "FAIL views: $(VIEWS_BUILD)/$$file does not exist, run make views"; exit 1; }; \
	done
	@$(call views_sdc_case,changed,.*gives other constraints)
	@$(call views_sdc_case,sourced,.*reaches outside the file)

# Release 1.1 on extracted parasitics
# The same layout as views-leakage, with each corner's SPEF extracted from
# its final DEF.
views-leakage-extracted: leakage
	$(MAKE) views VIEWS_LAYOUT=$(LEAKAGE_RESULTS) VIEWS_BUILD=$(BUILD)/views_leakage_extracted VIEWS_PARASITICS=extracted

# Flow against extracted parasitics
# Each port group is timed on both views' SPEF files, at each corner in a
# session of its own, and the extracted Liberty is read against the
# committed one.
VIEWS_COMPARE := $(BUILD)/view_compare
VIEWS_COMPARE_FLOW ?= $(BUILD)/views_leakage
VIEWS_COMPARE_EXTRACTED ?= $(BUILD)/views_leakage_extracted
VIEWS_COMPARE_LIBERTY ?= views/leakage

views_port_timing = $(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/views/port_timing.tcl) \
	LOG_DIR=$(abspath $(VIEWS_COMPARE)/logs) REPORTS_DIR=$(abspath $(VIEWS_COMPARE)/logs) \
	OBJECTS_DIR=$(abspath $(VIEWS_COMPARE)/objects) RESULTS_DIR=$(abspath $(VIEWS_COMPARE)/results) \
	RUN_LOG_NAME_STEM=$(1) VIEWS_WORK=$(abspath $(VIEWS_COMPARE)) VIEWS_DB=$(2)/6_final.odb $(3) > /dev/null 2>&1

# Slack in ps on both SPEF sets, row by row
views_ports_table = awk -F '\t' 'FNR == 1 { next } NR == FNR { flow[$$1 " " $$2 " " $$3 " " $$4] = $$5; next } \
	!(($$1 " " $$2 " " $$3 " " $$4) in flow) { print "FAIL views: no flow row for " $$1 " " $$2 " " $$3 " " $$4; failed = 1; exit } \
	{ printf "%-6s %-12s %-7s %-6s %10.2f %10.2f %+8.2f\n", $$1, $$2, $$3, $$4, flow[$$1 " " $$2 " " $$3 " " $$4], $$5, \
		$$5 - flow[$$1 " " $$2 " " $$3 " " $$4] } END { exit failed }'

.PHONY: views-leakage-extracted views-compare views-compare-case

views-compare:
	@for file in $(foreach folder,$(VIEWS_COMPARE_FLOW) $(VIEWS_COMPARE_EXTRACTED),$(folder)/work/layout \
		$(foreach corner,ss ff,$(folder)/$(TOP)_$(corner).spef)) \
		$(foreach corner,ss ff,$(VIEWS_COMPARE_LIBERTY)/$(TOP)_$(corner).lib $(VIEWS_COMPARE_EXTRACTED)/$(TOP)_$(corner).lib); do \
		test -s $$file || { echo "FAIL views: $$file does not exist"; exit 1; }; \
	done
	@test "$$(cat $(VIEWS_COMPARE_FLOW)/work/layout)" = "$$(cat $(VIEWS_COMPARE_EXTRACTED)/work/layout)" \
		|| { echo "FAIL views: $(VIEWS_COMPARE_FLOW) and $(VIEWS_COMPARE_EXTRACTED) are of other layouts"; exit 1; }
	rm -rf $(addprefix $(VIEWS_COMPARE)/,logs objects results ports* liberty*) && mkdir -p $(VIEWS_COMPARE)/logs
	@layout=$$(cat $(VIEWS_COMPARE_EXTRACTED)/work/layout); \
	for pair in flow=$(abspath $(VIEWS_COMPARE_FLOW)) extracted=$(abspath $(VIEWS_COMPARE_EXTRACTED)); do \
		parasitics=$${pair%%=*}; folder=$${pair#*=}; \
		for corner in SS FF; do \
			run=ports_$${parasitics}_$$(echo $$corner | tr A-Z a-z); \
			$(call views_port_timing,$$run,$$layout,VIEWS_CORNER=$$corner \
				VIEWS_SPEF_$$corner=$$folder/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef VIEWS_OUT=$(abspath $(VIEWS_COMPARE))/$$run.tsv) \
				|| { tail -n 20 $(VIEWS_COMPARE)/logs/$$run.log; echo "FAIL views: $$run, see $(VIEWS_COMPARE)/logs/$$run.log"; exit 1; }; \
		done; \
	done
	@printf '%-6s %-12s %-7s %-6s %10s %10s %8s\n' corner group ports check flow extracted change > $(VIEWS_COMPARE)/ports.txt
	@for corner in ss ff; do \
		$(views_ports_table) $(VIEWS_COMPARE)/ports_flow_$$corner.tsv $(VIEWS_COMPARE)/ports_extracted_$$corner.tsv \
			>> $(VIEWS_COMPARE)/ports.txt || { cat $(VIEWS_COMPARE)/ports.txt; exit 1; }; \
	done
	cat $(VIEWS_COMPARE)/ports.txt
	@for corner in ss ff; do \
		python3 scripts/liberty_compare.py --cell $(TOP) --out $(VIEWS_COMPARE)/liberty_$$corner.tsv \
			$(VIEWS_COMPARE_LIBERTY)/$(TOP)_$$corner.lib $(VIEWS_COMPARE_EXTRACTED)/$(TOP)_$$corner.lib \
			> $(VIEWS_COMPARE)/liberty_$$corner.txt || { cat $(VIEWS_COMPARE)/liberty_$$corner.txt; exit 1; }; \
		echo "Liberty at $$corner, $(VIEWS_COMPARE_LIBERTY) against $(VIEWS_COMPARE_EXTRACTED)"; \
		cat $(VIEWS_COMPARE)/liberty_$$corner.txt; \
	done

# Bad inputs of the comparison
# Port timing must fail on a SPEF that leaves loaded nets without
# parasitics. The Liberty comparison must fail on a missing arc and a cut-off
# file, find a 12 ps change in one table entry, and find none in a table that
# only moved to a wider grid.
VIEWS_COMPARE_CASES := tests/cases/view_compare

views_liberty_case = python3 scripts/liberty_compare.py --cell $(TOP) $(VIEWS_COMPARE_CASES)_base.lib \
	$(VIEWS_COMPARE_CASES)_$(1).lib > $(VIEWS_COMPARE)/case_$(1).txt

views-compare-case:
	@mkdir -p $(VIEWS_COMPARE)/logs
	@test -s $(VIEWS_COMPARE_EXTRACTED)/work/layout || { echo "FAIL views: $(VIEWS_COMPARE_EXTRACTED)/work/layout does not exist"; exit 1; }
	@if $(call views_port_timing,case_one_net,$$(cat $(VIEWS_COMPARE_EXTRACTED)/work/layout),VIEWS_CORNER=SS \
		VIEWS_SPEF_SS=$(abspath $(VIEWS_COMPARE_CASES)_one_net.spef) VIEWS_OUT=$(abspath $(VIEWS_COMPARE))/case_one_net.tsv); then \
		echo "case one_net: the port timing passed"; exit 1; \
	fi
	@grep -m 1 '^FAIL views: .* loaded nets have no parasitics' $(VIEWS_COMPARE)/logs/case_one_net.log | sed 's/^/case one_net: /' | grep . \
		|| { echo "case one_net: no FAIL views for the nets without parasitics"; exit 1; }
	@for case in missing_arc:'FAIL arcs: 1 only in the first' truncated:'FAIL read: '; do \
		name=$${case%%:*}; line=$${case#*:}; \
		if $(call views_liberty_case,$$name); then echo "case $$name: the Liberty comparison passed"; exit 1; fi; \
		grep -m 1 "^$$line" $(VIEWS_COMPARE)/case_$$name.txt | sed "s/^/case $$name: /" | grep . \
			|| { echo "case $$name: no $$line"; exit 1; }; \
	done
	@$(call views_liberty_case,changed) || { cat $(VIEWS_COMPARE)/case_changed.txt; exit 1; }
	@grep -E '^  lane_preset_req\[0\] .* rising_edge late cell_rise .* \+12\.00$$' $(VIEWS_COMPARE)/case_changed.txt | sed 's/^ */case changed: /' | grep . \
		|| { echo "case changed: the 12 ps change was not found"; exit 1; }
	@$(call views_liberty_case,regridded) || { cat $(VIEWS_COMPARE)/case_regridded.txt; exit 1; }
	@! grep -E '[-+][0-9]+\.[0-9]*[1-9][0-9]*$$' $(VIEWS_COMPARE)/case_regridded.txt | grep -v 'mean of' \
		|| { echo "case regridded: a change was found where only the grid moved"; exit 1; }
	@echo "case regridded: no change found"
