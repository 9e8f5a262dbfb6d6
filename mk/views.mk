# Hand-off views of the routed block

# The layout folder holds the flow's final database and what the finish
# stage wrote beside it. The flow's own results are finished first.
VIEWS_LAYOUT ?= $(RESULTS)
VIEWS_BUILD := $(BUILD)/views
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEWS_MODES := func shift
VIEWS_CORNERS := SS FF
VIEWS_COMMITTED := $(TOP).lef $(foreach corner,ss ff,$(TOP)_$(corner).lib) $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)

views_layout = $(abspath $(VIEWS_LAYOUT))
views_inputs = 6_final.odb 6_final.gds 6_final.v 6_final.spef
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

.PHONY: views views-update views-case

views: $(if $(filter $(RESULTS),$(views_layout)),finish)
	@for input in $(views_inputs); do \
		test -s $(views_layout)/$$input || { echo "FAIL views: $(views_layout)/$$input does not exist"; exit 1; }; \
	done
	rm -rf $(VIEWS_BUILD)
	mkdir -p $(VIEWS_WORK)/logs
	echo $(views_layout) > $(VIEWS_WORK)/layout

# Layout, netlist and parasitics
# The kit has one set of extraction rules, so the flow's single SPEF stands
# for both corners.
	cp $(views_layout)/6_final.gds $(VIEWS_BUILD)/$(TOP).gds
	cp $(views_layout)/6_final.v $(VIEWS_BUILD)/$(TOP).v
	$(foreach corner,$(VIEWS_CORNERS),cp $(views_layout)/6_final.spef $(VIEWS_BUILD)/$(TOP)_$(call views_lower,$(corner)).spef &&) true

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
