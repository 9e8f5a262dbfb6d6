# Sarez-LTO: synthesis, layout through the flow, and the checks that CI runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

TOP := sarez_lto
BUILD := build
# The layout repeats exactly only at one thread count, so the figures in the
# documents come from this one.
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# Sources
# The frozen RTL, model and benches stay as they are in rtl/, model/, tb/ and
# tests/, and the release that is built applies the patches in eco/ to copies
# of them in build/eco/src, named by eco/design.json.
design_field = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))'))
ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/design.json
eco_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)")).get("$(1)") or []))')
ECO_RTL_FILES = $(call eco_field,files)
RTL_FILES ?= $(ECO_RTL_FILES)
RTL_INCLUDES ?= $(call eco_field,inc)
RTL_PARAMETERS ?=
UNIT_MODULES := rx_data_pipe capture_fifo lane_averager correlator candidate_generator solve_engine \
	best_tracker preset_handshake training_sequencer reg_block
RESET_PORTS := rst_core_n rst_dsp_n rst_reg_n
SDC_FUNC := constraints/func.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_CONFIG := flow/config.mk
FLOORPLAN_FILES := $(FLOW_CONFIG) $(addprefix flow/,outline.tcl post_floorplan.tcl scan_swap.tcl floorplan.tcl taps.tcl pdn.tcl)
GROUP_FILES := $(addprefix flow/,group_members.tcl bus_buffers.tcl engine_members.tcl)
PLACE_FILES := $(FLOW_CONFIG) $(GROUP_FILES) $(addprefix flow/,post_global_place.tcl scan_stitch.tcl port_buffers.tcl place_repair.tcl)
CTS_FILES := $(FLOW_CONFIG) $(GROUP_FILES) $(addprefix flow/,clock_trunk.tcl clock_common.tcl clock_leaves.tcl cts_repair.tcl)
ROUTE_FILES := $(FLOW_CONFIG) $(GROUP_FILES) $(wildcard flow/route*.tcl)
ECO_FILES := $(FLOW_CONFIG) $(addprefix flow/,engine_members.tcl eco.tcl clock_common.tcl port_buffers.tcl layer_rc.tcl extract.tcl)
FINISH_FILES := $(FLOW_CONFIG) flow/layer_rc.tcl

# Kit views
# The Vt order matches the flow's, whose first flavour gives the flops and
# clock buffers.
VT_FLAVOURS := LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeram7_2048x39 fakeram7_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

# Cells kept out of the netlist
# Every flop must have a scan twin for the swap after the floorplan, which
# rules out DFFHQx4, DFFLQx4, the set-reset flop and the latches. Scan flops
# come only from that swap, and the only clock gate is the one that the RTL
# instantiates. The small and fractional drives are barred as in the kit's
# own flow, to ease congestion.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Stages
# A stage runs again only when the content of its inputs or its command
# changes. Its stamp holds the sha256 of both, and is written only after the
# stage succeeds, so a failed stage runs again next time.
STAMPS := $(BUILD)/stamps
$(shell mkdir -p $(STAMPS))

define when_changed
$(file >$(STAMPS)/$(1).command,$(3))
@sum=$$(sha256sum $(2) $(STAMPS)/$(1).command | sha256sum | cut -d ' ' -f 1); \
if [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	echo "$(1): inputs unchanged"; \
else \
	rm -f $(STAMPS)/$(1); \
	$(3); \
	echo "$$sum" > $(STAMPS)/$(1); \
fi
endef

SYNTH_DIR := $(BUILD)/synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
PLACED_DEF := $(RESULTS)/3_place.odb.def

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) DONT_USE_CELLS='$(DONT_USE)' \
	NUM_CORES=$(THREADS) $(FLOW_TOOL_VARIABLES)

# The flow copies the netlist in again on every call unless its copies are
# named as up to date, which would redo every stage.
FLOW_AFTER_SYNTH := $(FLOW) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Own checks on netlists and layouts
include mk/netsim.mk
include mk/scan_gate.mk
include mk/unknown_start.mk
include mk/check_layout.mk
include mk/reports.mk
include mk/trunk_plan.mk
include mk/views.mk
include mk/pin_table.mk
include mk/leakage_report.mk
include mk/spare_report.mk
include mk/eco_bench.mk

.PHONY: spares views-spares views-release-update reports-spares leakage-report-spares trunk-plan-spares leakage views-leakage reports-leakage trunk-plan-leakage
.PHONY: synth floorplan place cts grt route eco finish signoff early check-floorplan check-floorplan-case picture equiv equiv-case bench model unit ci clean trunk-plan trunk-plan-case pin-table pin-table-case views

# The copies are written only where their content changes, so that a run
# reading them is never left without a file.
eco-sources:
	rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new $(ECO_SOURCES)
	cp -r rtl model tb tests $(ECO_SOURCES).new/
	for patch in $(ECO_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCES).new < $$patch || { echo "FAIL eco-sources: $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(ECO_SOURCES).new/ $(ECO_SOURCES)/
	rm -rf $(ECO_SOURCES).new

synth: eco-sources
	$(call when_changed,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl, \
		rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && $(call synthesize,$(SYNTH_DIR)))

floorplan: synth
	$(call when_changed,floorplan,$(STAMPS)/synth $(CONSTRAINTS) $(FLOORPLAN_FILES), \
		$(FLOW) clean_synth clean_floorplan && $(FLOW) floorplan)

place: floorplan
	$(call when_changed,place,$(STAMPS)/floorplan $(CONSTRAINTS) $(PLACE_FILES), \
		$(FLOW_AFTER_SYNTH) clean_place && $(FLOW_AFTER_SYNTH) place)

# Each later stage starts from the database of the one before.
cts: place
	$(call when_changed,cts,$(STAMPS)/place $(CONSTRAINTS) $(CTS_FILES), \
		$(FLOW_AFTER_SYNTH) clean_cts && $(FLOW_AFTER_SYNTH) cts)

grt: cts
	$(call when_changed,grt,$(STAMPS)/cts $(CONSTRAINTS) $(ROUTE_FILES), \
		$(FLOW_AFTER_SYNTH) clean_route && $(FLOW_AFTER_SYNTH) grt)

# The routed database is kept as 5_4_routed, and the ECO stage writes the
# flow's 5_route from it, so that either stage can run again on its own.
route: grt
	$(call when_changed,route,$(STAMPS)/grt, \
		rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_route.* && $(FLOW_AFTER_SYNTH) route && \
		cp -p $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb && cp -p $(RESULTS)/5_route.sdc $(RESULTS)/5_4_routed.sdc)

eco: route
	$(call when_changed,eco,$(STAMPS)/route $(CONSTRAINTS) $(ECO_FILES), \
		$(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco EXTRACT_EXE=$(EXTRACT_EXE))

finish: eco
	$(call when_changed,finish,$(STAMPS)/eco $(FINISH_FILES), \
		$(FLOW_AFTER_SYNTH) clean_finish && $(FLOW_AFTER_SYNTH) finish)

# Release 1.1
# The leakage variant starts from release 1.0's final database and
# parasitics, moves cells to a higher threshold, and ends with the flow's own
# final report and GDS. Its wires, fill and clock network are release 1.0's.
LEAKAGE_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/leakage
LEAKAGE_FLOW := $(FLOW) FLOW_VARIANT=leakage
LEAKAGE_FILES := $(FLOW_CONFIG) flow/leakage.tcl flow/extract.tcl flow/layer_rc.tcl $(CONSTRAINTS)
# The parasitics that the swaps are timed on come from OpenROAD itself, which
# extracts as sign-off does.
EXTRACT_EXE := $(shell command -v openroad)

leakage: finish
	$(call when_changed,leakage,$(STAMPS)/finish $(LEAKAGE_FILES), \
		rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(TOP)/leakage) && \
		mkdir -p $(LEAKAGE_RESULTS) && \
		$(LEAKAGE_FLOW) run OPENROAD_EXE=$(EXTRACT_EXE) RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=6_0_extract \
			EXTRACT_DEF=$(RESULTS)/6_final.def EXTRACT_SPEF=$(LEAKAGE_RESULTS)/6_0_start.spef && \
		$(LEAKAGE_FLOW) run RUN_SCRIPT=$(abspath flow/leakage.tcl) RUN_LOG_NAME_STEM=6_0_leakage \
			LEAKAGE_START_DIR=$(RESULTS) LEAKAGE_SPEF=$(LEAKAGE_RESULTS)/6_0_start.spef && \
		cp $(RESULTS)/6_final.sdc $(LEAKAGE_RESULTS)/6_1_fill.sdc && \
		cp $(RESULTS)/6_final.sdc $(LEAKAGE_RESULTS)/6_final.sdc && \
		$(LEAKAGE_FLOW) do-6_report && $(LEAKAGE_FLOW) do-gds)

# Release 1.2
# The spare variant starts from release 1.1's final database. Spare groups
# take fill sites, their tie nets are routed in a scratch session with every
# other wire held, and only that wiring joins the layout, which is then
# timed on OpenROAD's parasitics before the flow's final report and GDS.
SPARES_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/spares
SPARES_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/spares
SPARES_FLOW := $(FLOW) FLOW_VARIANT=spares
SPARES_FILES := $(FLOW_CONFIG) $(addprefix flow/,spares.tcl spare_route.tcl spare_finish.tcl spare_timing.tcl extract.tcl layer_rc.tcl) \
	scripts/spare_wires.py $(CONSTRAINTS)
# The stage asks only for met setup at SS. The layout tool counts an output
# budget from its reference register's early clock arrival where sign-off
# takes the late one, which reads the bus outputs up to 30 ps worse (run
# record Parasitics of the hand-off views), so the 10 ps target is sign-off's
# to judge.
SPARES_SETUP_GUARD_PS ?= 0.0

spare_timing = $(SPARES_FLOW) run RUN_SCRIPT=$(abspath flow/spare_timing.tcl) RUN_LOG_NAME_STEM=6_0_timing_$(1)_$(2) \
	SPARES_CORNER=$(1) SPARES_MODE=$(2) SPARES_SPEF=$(SPARES_RESULTS)/6_0_spares.spef SPARES_SETUP_GUARD_PS=$(SPARES_SETUP_GUARD_PS)

spares: leakage
	$(call when_changed,spares,$(STAMPS)/leakage $(SPARES_FILES), \
		rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(TOP)/spares) && \
		mkdir -p $(SPARES_RESULTS) $(SPARES_REPORTS) && \
		$(SPARES_FLOW) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares \
			SPARES_START_DIR=$(LEAKAGE_RESULTS) && \
		$(SPARES_FLOW) run RUN_SCRIPT=$(abspath flow/spare_route.tcl) RUN_LOG_NAME_STEM=6_0_route \
			SPARES_ROUTE_DEF=$(SPARES_RESULTS)/6_0_spares.def SPARES_ROUTED_DEF=$(SPARES_RESULTS)/6_0_scratch.def \
			SPARES_RELEASED=$(SPARES_REPORTS)/spare_released.csv && \
		python3 scripts/spare_wires.py splice $(SPARES_RESULTS)/6_0_spares.def $(SPARES_RESULTS)/6_0_scratch.def \
			$(SPARES_RESULTS)/6_0_spliced.def $(SPARES_REPORTS)/spare_released.csv && \
		$(SPARES_FLOW) run RUN_SCRIPT=$(abspath flow/spare_finish.tcl) RUN_LOG_NAME_STEM=6_0_finish \
			SPARES_SPLICED_DEF=$(SPARES_RESULTS)/6_0_spliced.def && \
		$(SPARES_FLOW) run OPENROAD_EXE=$(EXTRACT_EXE) RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=6_0_extract \
			EXTRACT_DEF=$(SPARES_RESULTS)/6_0_spliced.def EXTRACT_SPEF=$(SPARES_RESULTS)/6_0_spares.spef && \
		$(call spare_timing,SS,func) && $(call spare_timing,SS,shift) && \
		$(call spare_timing,FF,func) && $(call spare_timing,FF,shift) && \
		cp $(LEAKAGE_RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_1_fill.sdc && \
		cp $(LEAKAGE_RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_final.sdc && \
		$(SPARES_FLOW) do-6_report && $(SPARES_FLOW) do-gds && \
		python3 scripts/spare_wires.py compare $(LEAKAGE_RESULTS)/6_final.def $(SPARES_RESULTS)/6_final.def \
			$(SPARES_REPORTS)/spare_released.csv \
			> $(SPARES_REPORTS)/wire_changes.txt || { cat $(SPARES_REPORTS)/wire_changes.txt; exit 1; }; \
		tail -n 1 $(SPARES_REPORTS)/wire_changes.txt)

# Release 1.4
# Bench, mutants and coverage of the built release's sources
.PHONY: eco-sources eco-bench

eco-bench: eco-sources
	signoff run signoff/$(TOP)_1_4.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench-eco

$(PLACED_DEF): place
	$(call when_changed,placed_def,$(STAMPS)/place, \
		rm -f $@ && $(FLOW_AFTER_SYNTH) $(notdir $@))

early: $(PLACED_DEF)
	signoff run signoff/$(TOP)_1_4.toml --early $(PLACED_DEF)

check-floorplan: place
	$(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl)

# The check must fail on a placed case with a turned macro, a moved lane pin
# and missing bus pins.
check-floorplan-case: place
	! $(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
		CHECK_DEF=$(abspath tests/cases/floorplan_bad.def) MAX_ROUTING_LAYER=M9 > $(BUILD)/floorplan_case.log 2>&1
	grep -q '^FAIL macro_orientation' $(BUILD)/floorplan_case.log
	grep -q '^FAIL routing_layers' $(BUILD)/floorplan_case.log

# Layout picture for the README, drawn by OpenROAD from the routed DEF
picture: spares
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(SPARES_RESULTS)/6_final.def \
		LAYOUT_PNG=$(abspath doc/layout.png) openroad -no_splash -exit scripts/layout_picture.tcl

# Equivalence of a netlist with the RTL, by default the synthesized one. A
# layout database (such as $(RESULTS)/3_place.odb) is written out as a
# netlist first.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv

equiv: synth
	$(call prove_equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST))

# The proof must find a difference at the RX data output in a copy of the
# synthesized netlist with one inverter of that pipe changed into a buffer.
# A tap cell with a connection must stop the copy.
equiv-case: synth
	mkdir -p $(BUILD)/equiv_case
	python3 tests/cases/equiv_changed_gate.py $(SYNTH_NETLIST) $(BUILD)/equiv_case/changed.v
	! ( $(call prove_equivalence,$(BUILD)/equiv_case,$(BUILD)/equiv_case/changed.v) )
	$(call equivalence_refuted,$(BUILD)/equiv_case,rx_data_out)
	$(call refuse_connected_tap,tests/cases/equiv_connected_tap.v,$(BUILD)/equiv_case/tap.v)

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench

# Testbenches of the model and the units, in Verilator
# A file list names its testbench, whose top module has the list's name.
# Each build is held to 8 GB and five minutes, because Verilator can grow
# without bound on functions that it inlines at every call.
VERILATOR_FLAGS := --binary --timing -Wno-fatal -j $(THREADS)
VERILATOR_LIMITS := ulimit -v 8000000 && timeout 300

verilate_and_run = mkdir -p $(BUILD)/sim && ( $(VERILATOR_LIMITS) verilator $(VERILATOR_FLAGS) -f $(1) \
	--top-module $(basename $(notdir $(1))) -Mdir $(BUILD)/sim/$(basename $(notdir $(1))) ) && \
	timeout 600 $(BUILD)/sim/$(basename $(notdir $(1)))/V$(basename $(notdir $(1)))

model:
	$(call verilate_and_run,model/model_test.f)

unit:
	$(foreach list,$(sort $(wildcard tests/unit/*.f)),$(call verilate_and_run,$(list)) &&) true

# The routed layout is checked on the final database, whose netlist is then
# proved equal to the RTL.
FINAL_NETLIST := $(RESULTS)/6_final.v

ci:
	$(MAKE) eco-bench
	$(MAKE) model
	$(MAKE) eco-model
	$(MAKE) unit
	$(MAKE) eco-unit
	$(MAKE) eco-bench-cases
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) early
	$(MAKE) finish
	$(MAKE) check-layout
	$(MAKE) check-layout-case
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST)
	$(MAKE) equiv-case
	$(MAKE) scan-gate-case
	$(MAKE) scan-gate-netlist
	$(MAKE) scan-gate-netlist-case
	$(MAKE) unknown-start
	$(MAKE) unknown-start-case
	$(MAKE) leakage
	$(MAKE) leakage-report
	$(MAKE) leakage-report-case
	$(MAKE) equiv EQUIV_NETLIST=$(LEAKAGE_RESULTS)/6_final.v EQUIV_DIR=$(BUILD)/equiv_leakage
	$(MAKE) reports-leakage
	$(MAKE) spares
	$(MAKE) spare-report
	$(MAKE) spare-report-case
	$(MAKE) leakage-report-spares
	$(MAKE) equiv EQUIV_NETLIST=$(SPARES_RESULTS)/6_final.v EQUIV_DIR=$(BUILD)/equiv_spares
	$(MAKE) reports-spares
	$(MAKE) scan-shift NETLIST=$(SPARES_RESULTS)/6_final.v SCAN_SPARES=spare_ SCAN_DIR=$(BUILD)/netsim/scan_shift_spares
	$(MAKE) scan-shift-spares-case NETLIST=$(SPARES_RESULTS)/6_final.v
	$(MAKE) release-checksums
	$(MAKE) release-checksums-case

# The whole sign-off of release 1.4 from a clean checkout, and the own
# checks on the same layout
signoff: spares
	$(MAKE) views-spares
	$(MAKE) fourstate NETLIST=$(SPARES_RESULTS)/6_final.v
	$(MAKE) scan-shift NETLIST=$(SPARES_RESULTS)/6_final.v SCAN_SPARES=spare_ SCAN_DIR=$(BUILD)/netsim/scan_shift_spares
	$(MAKE) reports-spares
	$(MAKE) leakage-report
	$(MAKE) leakage-report-spares
	$(MAKE) spare-report
	$(MAKE) equiv EQUIV_NETLIST=$(SPARES_RESULTS)/6_final.v EQUIV_DIR=$(BUILD)/equiv_spares
	signoff run signoff/$(TOP)_1_4.toml $(SIGNOFF_ARGS)

# Release 1.1 on the leakage variant, with its own views and reports
views-leakage: leakage
	$(MAKE) views VIEWS_LAYOUT=$(LEAKAGE_RESULTS) VIEWS_BUILD=$(BUILD)/views_leakage

reports-leakage: leakage
	$(MAKE) report-clocks REPORT_DB=$(LEAKAGE_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_leakage
	$(MAKE) report-design REPORT_DB=$(LEAKAGE_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_leakage

# Trunk plan tables of release 1.1, after its sign-off run, whose parasitics
# they read
trunk-plan-leakage: leakage
	$(MAKE) trunk-plan LAYOUT=$(LEAKAGE_RESULTS) TRUNK_BUILD=$(BUILD)/trunk_plan_leakage \
		TRUNK_PARASITICS=$(BUILD)/signoff/$(TOP)_leakage/parasitics TRUNK_TABLES=$(BUILD)/trunk_plan_leakage/tables.rst

# Release 1.2 on the spare variant. Its views carry the parasitics that
# OpenROAD extracts from the final DEF, as sign-off times them.
views-spares: spares
	$(MAKE) views VIEWS_LAYOUT=$(SPARES_RESULTS) VIEWS_BUILD=$(BUILD)/views_spares VIEWS_PARASITICS=extracted

# The committed views of release 1.4, for the maintainers to commit after a
# rebuild
views-release-update:
	@for view in $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc; do \
		test -s $(BUILD)/views_spares/$$view || { echo "FAIL views: $(BUILD)/views_spares/$$view does not exist, run make views-spares"; exit 1; }; \
	done
	$(MAKE) spare-report-update SPARE_VIEW=views/release_1_4/$(TOP)_spares.csv
	mkdir -p views/release_1_4
	cp $(addprefix $(BUILD)/views_spares/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc) views/release_1_4/

reports-spares: spares
	$(MAKE) report-clocks REPORT_DB=$(SPARES_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_spares
	$(MAKE) report-design REPORT_DB=$(SPARES_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_spares

# Leakage of the spare stage against the leakage stage, in one run
leakage-report-spares: spares
	@mkdir -p $(BUILD)/reports
	@$(call leakage_report,$(LEAKAGE_RESULTS)/6_final.def,$(SPARES_RESULTS)/6_final.def,$(BUILD)/reports/leakage_spares.txt) --spares \
		--releases "leakage stage" "spare stage"

# Trunk plan tables of release 1.4, after its sign-off run, whose parasitics
# they read
TRUNK_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_1_4

trunk-plan-spares: spares
	$(MAKE) trunk-plan LAYOUT=$(SPARES_RESULTS) TRUNK_BUILD=$(BUILD)/trunk_plan_spares \
		TRUNK_PARASITICS=$(TRUNK_SIGNOFF)/parasitics TRUNK_TABLES=$(BUILD)/trunk_plan_spares/tables.rst

# Each stage of the release rebuilds byte for byte from a clean checkout.
# The final DEF and netlist of each stand in views/release_checksums.sha256,
# which release-checksums-update writes from a build.
RELEASE_CHECKSUMS := views/release_checksums.sha256
RELEASE_FILES := $(foreach layout,base leakage spares,$(layout)/6_final.def $(layout)/6_final.v)

.PHONY: release-checksums release-checksums-update release-checksums-case

release-checksums:
	cd $(FLOW_WORK)/results/asap7/$(TOP) && sha256sum --check --strict $(abspath $(RELEASE_CHECKSUMS))

release-checksums-update:
	cd $(FLOW_WORK)/results/asap7/$(TOP) && sha256sum $(RELEASE_FILES) > $(abspath $(RELEASE_CHECKSUMS))

# A list with one checksum changed must fail on that file.
release-checksums-case:
	mkdir -p $(BUILD)/checksums_case
	sed '1s/^\(.\)/\1\1/; 1s/^\(.\{64\}\)./\1/' $(RELEASE_CHECKSUMS) > $(BUILD)/checksums_case/changed.sha256
	! ( cd $(FLOW_WORK)/results/asap7/$(TOP) && sha256sum --check --strict $(abspath $(BUILD)/checksums_case/changed.sha256) ) \
		> $(BUILD)/checksums_case/check.log 2>&1
	grep -x 'base/6_final.def: FAILED' $(BUILD)/checksums_case/check.log

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(FLOW_WORK) $(BUILD)/sim $(BUILD)/signoff-bench
