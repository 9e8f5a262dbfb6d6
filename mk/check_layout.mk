# Check of the routed layout, run after the route stage

LAYOUT_CHECK_DIR := $(BUILD)/check_layout
LAYOUT_SCRIPT := $(abspath scripts/check_layout.tcl)
LAYOUT_REPORTS := $(subst /results/,/reports/,$(RESULTS))
LAYOUT_LOGS := $(subst /results/,/logs/,$(RESULTS))
LAYOUT_MODES := func shift
LAYOUT_CORNERS := slow fast
LAYOUT_SESSIONS := design $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(mode):$(corner)))

# The final database where the finish stage has run on the latest route,
# else the routed one. A route stage alone leaves an older final database in
# place.
LAYOUT_DB ?= $(shell if [ -f $(RESULTS)/6_final.odb ] && [ ! $(RESULTS)/6_final.odb -ot $(RESULTS)/5_route.odb ]; 	then echo $(RESULTS)/6_final.odb; else echo $(RESULTS)/5_route.odb; fi)
LAYOUT_DRC_REPORT ?= $(LAYOUT_REPORTS)/5_route_drc.rpt
LAYOUT_ROUTE_LOG ?= $(LAYOUT_LOGS)/5_2_route.log
LAYOUT_PENDING ?= signoff/pending

# One session of the check in the flow's tool. $(1) is the session, $(2) the
# name of its log and $(3) the inputs. The log goes to our own folder, not to
# the flow's.
layout_session = $(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(LAYOUT_SCRIPT) \
	LOG_DIR=$(abspath $(LAYOUT_CHECK_DIR)) RUN_LOG_NAME_STEM=$(2) LAYOUT_SESSION=$(1) $(3) > /dev/null

# Each session prints its items. A session that stops on an error before
# its first FAIL line gets one here.
define layout_sessions
mkdir -p $(LAYOUT_CHECK_DIR); \
status=0; \
for session in $(LAYOUT_SESSIONS); do \
	name=$(1)_$${session/:/_}; \
	rm -f $(LAYOUT_CHECK_DIR)/$$name.log; \
	$(call layout_session,$$session,$$name,LAYOUT_SDC=$(2)/$${session%%:*}.sdc $(3)); \
	code=$$?; \
	grep -h '^\(PASS\|FAIL\|WAIVED\) ' $(LAYOUT_CHECK_DIR)/$$name.log || true; \
	if [ $$code -ne 0 ]; then \
		status=1; \
		grep -q '^FAIL ' $(LAYOUT_CHECK_DIR)/$$name.log 2>/dev/null || \
			echo "FAIL session $$session: exit status $$code, see $(LAYOUT_CHECK_DIR)/$$name.log"; \
	fi; \
done; \
exit $$status
endef

layout_inputs = LAYOUT_DRC_REPORT=$(abspath $(LAYOUT_DRC_REPORT)) LAYOUT_ROUTE_LOG=$(abspath $(LAYOUT_ROUTE_LOG)) \
	LAYOUT_PENDING=$(LAYOUT_PENDING)

.PHONY: check-layout check-layout-case

check-layout:
	@set +e; $(call layout_sessions,layout,constraints,LAYOUT_DB=$(abspath $(LAYOUT_DB)) $(layout_inputs))

# The check must fail on a DEF with bad macros, supplies and wiring, on a
# router report with violations that no pending row lists, and on an SDC line
# that names a missing port. The SDC case is timed on the latest database.
LAYOUT_CASE_DB := $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/3_place.odb))
LAYOUT_CASE_LOG := $(LAYOUT_CHECK_DIR)/case.log

check-layout-case:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	rm -f $(LAYOUT_CHECK_DIR)/case_design.log $(LAYOUT_CHECK_DIR)/case_timing.log
	! $(call layout_session,design,case_design,LAYOUT_DEF=$(abspath tests/cases/layout_bad.def) \
		LAYOUT_DRC_REPORT=$(abspath tests/cases/layout_route_drc.rpt) LAYOUT_ROUTE_LOG=$(abspath tests/cases/layout_route.log) \
		LAYOUT_PENDING=tests/cases/layout_pending)
	! $(call layout_session,func:slow,case_timing,LAYOUT_DB=$(LAYOUT_CASE_DB) \
		LAYOUT_SDC=tests/cases/layout_missing_port.sdc LAYOUT_PENDING=tests/cases/layout_pending)
	cat $(LAYOUT_CHECK_DIR)/case_design.log $(LAYOUT_CHECK_DIR)/case_timing.log > $(LAYOUT_CASE_LOG)
	grep '^\(PASS\|FAIL\|WAIVED\) ' $(LAYOUT_CASE_LOG)
	grep -q '^FAIL macros: 5 macros, 5 faults' $(LAYOUT_CASE_LOG)
	grep -q '^FAIL supplies: .* on nothing' $(LAYOUT_CASE_LOG)
	grep -q '^FAIL unrouted_nets: 2 of 3 ' $(LAYOUT_CASE_LOG)
	grep -q '^FAIL router_drc: 4 violations' $(LAYOUT_CASE_LOG)
	grep -q '^FAIL route_log: ' $(LAYOUT_CASE_LOG)
	grep -q '^FAIL sdc_objects func/slow: missing objects named in layout_missing_port.sdc: [1-9]' $(LAYOUT_CASE_LOG)
	grep -q '^FAIL unconstrained func/slow: .*[1-9][0-9]* unconstrained endpoints' $(LAYOUT_CASE_LOG)
