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
design_field = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))'))
RTL_FILES ?= $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)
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
ECO_FILES := $(FLOW_CONFIG) $(addprefix flow/,engine_members.tcl eco.tcl clock_common.tcl port_buffers.tcl layer_rc.tcl)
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

.PHONY: path-compare-spares spares views-spares views-spares-update reports-spares leakage-report-spares trunk-plan-spares signoff-spares leakage views-leakage views-leakage-update reports-leakage signoff-leakage trunk-plan-leakage
.PHONY: synth floorplan place cts grt route eco finish signoff early check-floorplan check-floorplan-case picture equiv equiv-case bench model unit ci clean trunk-plan trunk-plan-case pin-table pin-table-case views

synth:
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
		$(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco)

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

# Release 1.3
# Its RTL, model and test changes are patches in eco/, applied to copies of
# the frozen files in a folder of their own, so that release 1.2's stages
# never read them. eco/design.json names the patched copies.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/design.json
eco_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)")).get("$(1)") or []))')
ECO_RTL_FILES = $(call eco_field,files)
ECO_SYNTH_DIR := $(ECO_BUILD)/synthesis

.PHONY: eco-sources eco-bench eco-synth eco-registers views-eco views-eco-update reports-eco leakage-report-eco trunk-plan-eco signoff-eco

eco-sources:
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb tests $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch || { echo "FAIL eco-sources: $$patch does not apply"; exit 1; }; \
	done

# Bench, mutants and coverage of release 1.3's sources
eco-bench: eco-sources
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench-eco

eco-synth: eco-sources
	$(call when_changed,eco_synth,$(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl, \
		rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) && $(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)))

# The metal-only change starts from release 1.2's final database. A spare
# AND2 qualifies the tracker's update condition, and only the nets that the
# patch touches are routed again, with every other wire held.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/eco
ECO_FLOW := $(FLOW) FLOW_VARIANT=eco
ECO_STAGE_FILES := $(FLOW_CONFIG) $(addprefix flow/,eco_patch.tcl eco_route.tcl eco_guard.tcl spare_finish.tcl spare_timing.tcl extract.tcl layer_rc.tcl) \
	scripts/eco_wires.py scripts/eco_guard.py scripts/spare_wires.py $(CONSTRAINTS)
ECO_SOURCE_REGISTERS ?= u_trk.open u_trk.taken_valid
ECO_QUALIFIER ?= u_trk.taken_invalid
ECO_CHANGED ?= ^u_trk\.lane_result_(found|index\[[0-9]+\]|mmse\[[0-9]+\]|taps\[[0-9]+\])$$

# The change stays below the sixth metal, whose masks and those above are
# kept.
ECO_TOP_LAYER ?= M5
ECO_SETUP_GUARD_PS ?= 0.0

# Tie nets that couple to setup paths under the guard at SS, after the
# patch, are routed again off the tracks beside those paths. The guard
# stands half a picosecond over the 10 ps target, since the own timing and
# sign-off's differ by that much on these paths. What is left after the
# guard, couplings and crossings on adjacent layers, is reported.
ECO_GUARD_PS ?= 10.5
ECO_GUARD_TRACKS ?= 2

# With ECO_GUARD_ACROSS = 1 the guard also takes tie nets that cross a
# guarded path's wire on the next layer, and blocks the layers above and
# below its wires. Released layouts are built with 0 (run record Metal-only
# ECO of release 1.3, Setup guard).
ECO_GUARD_ACROSS ?= 0

# With ECO_GUARD_ROUNDS = 2 the guarded layout is extracted again, and the
# tie nets that still couple to or cross a guarded path are routed once more,
# with their first round's victims blocked as well. A tie net that this round
# leaves with a violation keeps its first round's wiring.
ECO_GUARD_ROUNDS ?= 1
eco_guard_again = $(call eco_extract,again,$(ECO_RESULTS)/6_0_guarded.def,6_0_again.spef) && \
	python3 scripts/eco_guard.py $(ECO_RESULTS)/6_0_again.spef $(ECO_REPORTS)/guard_path_nets_patch.txt \
		--def $(ECO_RESULTS)/6_0_guarded.def --previous $(ECO_REPORTS)/guard_pairs.csv \
		--pairs $(ECO_REPORTS)/guard_pairs_again.csv --nets $(ECO_REPORTS)/guard_nets_again.txt \
		--causes $(ECO_REPORTS)/guard_causes_again.csv && \
	mv $(ECO_RESULTS)/6_0_guarded.def $(ECO_RESULTS)/6_0_guarded_once.def && \
	{ $(call eco_route,again,6_0_guarded_once.def,6_0_again_scratch.def,guard_nets_again.txt,$(ECO_REPORTS)/guard_pairs_again.csv) || \
		{ test -s $(ECO_REPORTS)/6_0_route_again_failed.txt && \
		python3 scripts/eco_guard.py --drop $(ECO_REPORTS)/6_0_route_again_failed.txt \
			$(ECO_REPORTS)/guard_nets_again.txt $(ECO_REPORTS)/guard_pairs_again.csv && \
		$(call eco_route,again,6_0_guarded_once.def,6_0_again_scratch.def,guard_nets_again.txt,$(ECO_REPORTS)/guard_pairs_again.csv); }; } && \
	python3 scripts/eco_wires.py splice $(ECO_RESULTS)/6_0_guarded_once.def $(ECO_RESULTS)/6_0_again_scratch.def \
		$(ECO_RESULTS)/6_0_guarded.def $(ECO_REPORTS)/guard_nets_again.txt

# $(1) names the step, $(2) the DEF, $(3) the routed scratch DEF, $(4) the
# list of nets and $(5) the tie net and victim pairs, if any.
eco_route = $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_route_$(1) \
	ECO_ROUTE_DEF=$(ECO_RESULTS)/$(2) ECO_ROUTED_DEF=$(ECO_RESULTS)/$(3) ECO_NETS=$(ECO_REPORTS)/$(4) \
	ECO_GUARD=$(5) ECO_GUARD_TRACKS=$(ECO_GUARD_TRACKS) ECO_GUARD_ACROSS=$(ECO_GUARD_ACROSS) \
	ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_NAME=6_0_route_$(1)

eco_extract = $(ECO_FLOW) run OPENROAD_EXE=$(EXTRACT_EXE) RUN_SCRIPT=$(abspath flow/extract.tcl) \
	RUN_LOG_NAME_STEM=6_0_extract_$(1) EXTRACT_DEF=$(2) EXTRACT_SPEF=$(ECO_RESULTS)/$(3)

# Paths under the guard and through the patched nets, before and after
eco_paths = $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_guard.tcl) RUN_LOG_NAME_STEM=6_0_paths_$(1) \
	ECO_GUARD_DEF=$(2) ECO_GUARD_SPEF=$(ECO_RESULTS)/$(3) ECO_SETUP_GUARD_PS=$(ECO_GUARD_PS) \
	ECO_GUARD_NETS=$(ECO_REPORTS)/guard_path_nets_$(1).txt ECO_NETS=$(ECO_REPORTS)/eco_nets.txt \
	ECO_THROUGH=$(ECO_REPORTS)/through_$(1).csv

eco_timing = $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/spare_timing.tcl) RUN_LOG_NAME_STEM=6_0_timing_$(1)_$(2) \
	SPARES_CORNER=$(1) SPARES_MODE=$(2) SPARES_SPEF=$(ECO_RESULTS)/6_0_eco.spef SPARES_SETUP_GUARD_PS=$(ECO_SETUP_GUARD_PS)

.PHONY: metal-eco

metal-eco: spares
	$(call when_changed,metal_eco,$(STAMPS)/spares $(ECO_STAGE_FILES), \
		rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(TOP)/eco) && \
		mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) && \
		$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_patch.tcl) RUN_LOG_NAME_STEM=6_0_patch \
			ECO_START_DIR=$(SPARES_RESULTS) ECO_SOURCES='$(ECO_SOURCE_REGISTERS)' ECO_QUALIFIER=$(ECO_QUALIFIER) \
			ECO_CHANGED='$(ECO_CHANGED)' && \
		$(call eco_route,patch,6_0_eco.def,6_0_scratch.def,eco_nets.txt,) && \
		python3 scripts/eco_wires.py splice $(ECO_RESULTS)/6_0_eco.def $(ECO_RESULTS)/6_0_scratch.def \
			$(ECO_RESULTS)/6_0_spliced.def $(ECO_REPORTS)/eco_nets.txt && \
		$(call eco_extract,start,$(SPARES_RESULTS)/6_final.def,6_0_start.spef) && \
		$(call eco_extract,patch,$(ECO_RESULTS)/6_0_spliced.def,6_0_patch.spef) && \
		$(call eco_paths,start,$(SPARES_RESULTS)/6_final.def,6_0_start.spef) && \
		$(call eco_paths,patch,$(ECO_RESULTS)/6_0_spliced.def,6_0_patch.spef) && \
		python3 scripts/eco_guard.py $(ECO_RESULTS)/6_0_patch.spef $(ECO_REPORTS)/guard_path_nets_patch.txt \
			$(if $(filter 1,$(ECO_GUARD_ACROSS)),--def $(ECO_RESULTS)/6_0_spliced.def) \
			--pairs $(ECO_REPORTS)/guard_pairs.csv --nets $(ECO_REPORTS)/guard_nets.txt \
			--causes $(ECO_REPORTS)/guard_causes.csv && \
		$(call eco_route,guard,6_0_spliced.def,6_0_guard_scratch.def,guard_nets.txt,$(ECO_REPORTS)/guard_pairs.csv) && \
		python3 scripts/eco_wires.py splice $(ECO_RESULTS)/6_0_spliced.def $(ECO_RESULTS)/6_0_guard_scratch.def \
			$(ECO_RESULTS)/6_0_guarded.def $(ECO_REPORTS)/guard_nets.txt && \
		$(if $(filter 2,$(ECO_GUARD_ROUNDS)),$(eco_guard_again) && ) \
		$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/spare_finish.tcl) RUN_LOG_NAME_STEM=6_0_finish \
			SPARES_SPLICED_DEF=$(ECO_RESULTS)/6_0_guarded.def && \
		$(call eco_extract,guard,$(ECO_RESULTS)/6_0_guarded.def,6_0_eco.spef) && \
		$(call eco_paths,guard,$(ECO_RESULTS)/6_0_guarded.def,6_0_eco.spef) && \
		python3 scripts/eco_guard.py $(ECO_RESULTS)/6_0_eco.spef $(ECO_REPORTS)/guard_path_nets_patch.txt \
			--def $(ECO_RESULTS)/6_0_guarded.def --pairs $(ECO_REPORTS)/guard_pairs_left.csv \
			--nets $(ECO_REPORTS)/guard_nets_left.txt --causes $(ECO_REPORTS)/guard_causes_left.csv && \
		$(call eco_timing,SS,func) && $(call eco_timing,SS,shift) && \
		$(call eco_timing,FF,func) && $(call eco_timing,FF,shift) && \
		cp $(SPARES_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
		cp $(SPARES_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
		$(ECO_FLOW) do-6_report && $(ECO_FLOW) do-gds && \
		python3 scripts/eco_wires.py compare $(SPARES_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
			$(ECO_REPORTS)/eco_causes.csv $(ECO_REPORTS)/guard_causes.csv \
			$(if $(filter 2,$(ECO_GUARD_ROUNDS)),$(ECO_REPORTS)/guard_causes_again.csv) \
			> $(ECO_REPORTS)/wire_changes.txt || { cat $(ECO_REPORTS)/wire_changes.txt; exit 1; }; \
		tail -n 1 $(ECO_REPORTS)/wire_changes.txt)

# Registers whose next state changes from release 1.2's synthesized netlist
# to release 1.3's. The list must be exactly the registers that the stage
# takes as changed (ECO_CHANGED). It takes about 15 minutes, outside CI.
ECO_REGISTERS_DIR := $(ECO_BUILD)/registers


eco-registers: synth eco-synth
	$(call netlist_compare,$(ECO_REGISTERS_DIR),$(abspath $(SYNTH_NETLIST)),$(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)/$(TOP).v))
	python3 -c 'import re, sys; pattern = re.compile(sys.argv[1]); \
		changed = sorted(set(open(sys.argv[2]).read().split())); \
		registers = [line.split("\t")[0].replace("/", ".", 1) for line in open(sys.argv[3]) if not line.startswith("#")]; \
		expected = sorted({name for name in registers if pattern.match(name)}); \
		print(f"eco-registers: {len(changed)} registers differ, {len(expected)} expected"); \
		sys.exit(0 if changed and changed == expected else 1)' \
		'$(ECO_CHANGED)' $(ECO_REGISTERS_DIR)/changed.txt $(SYNTH_DIR)/registers.tsv

# Proof of release 1.3's final netlist against release 1.3's RTL. The
# target depends on no other target, since its RTL would otherwise reach
# release 1.2's synthesis too. The netlist comes from release 1.2's
# synthesis. Its stages guide the proof once the tracker's update condition
# is gated in each of them as the spare AND2 gates it, because with the
# stages as synthesized the proof stays open at the changed registers.
ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_EQUIV_DIR ?= $(BUILD)/equiv_eco
ECO_EQUIV_STAGES := $(ECO_BUILD)/equiv_stages
ECO_CONDITION ?= u_trk.better
ECO_FLAG ?= u_trk.lane_result_found

.PHONY: eco-equiv eco-equiv-case

$(ECO_EQUIV_STAGES)/ladder.txt: $(SYNTH_DIR)/stages/ladder.txt tools/eco_stages.py
	$(call eco_stages,$(SYNTH_DIR)/stages,$(ECO_EQUIV_STAGES),$(ECO_CONDITION),$(ECO_QUALIFIER),$(ECO_FLAG))

eco-equiv: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: EQUIV_STAGES = $(ECO_EQUIV_STAGES)
eco-equiv: $(ECO_EQUIV_STAGES)/ladder.txt
	$(call prove_equivalence,$(ECO_EQUIV_DIR),$(ECO_NETLIST))

# The same netlist against release 1.2's RTL must be refuted at one of the
# tracker's changed registers. It ends undecided today, since a difference
# needs an open lane and an invalid engine result, which no short trace from
# reset reaches, so it stays out of CI.
eco-equiv-case:
	! ( $(call prove_equivalence,$(BUILD)/equiv_eco_case,$(ECO_NETLIST)) )
	$(call equivalence_refuted,$(BUILD)/equiv_eco_case,u_trk.lane_result_)

$(PLACED_DEF): place
	$(call when_changed,placed_def,$(STAMPS)/place, \
		rm -f $@ && $(FLOW_AFTER_SYNTH) $(notdir $@))

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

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
picture: finish
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RESULTS)/6_final.def \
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
	$(MAKE) bench
	$(MAKE) model
	$(MAKE) unit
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
	$(MAKE) eco-bench
	$(MAKE) eco-model
	$(MAKE) eco-unit
	$(MAKE) eco-bench-cases
	$(MAKE) metal-eco
	$(MAKE) eco-equiv
	$(MAKE) spare-report-eco
	$(MAKE) scan-shift NETLIST=$(ECO_RESULTS)/6_final.v SCAN_SPARES=spare_ SCAN_DIR=$(BUILD)/netsim/scan_shift_eco
	$(MAKE) release-checksums
	$(MAKE) release-checksums-case

# The whole sign-off from a clean checkout, and the own checks on the same
# layout
signoff: finish
	$(MAKE) views
	$(MAKE) fourstate NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift NETLIST=$(FINAL_NETLIST)
	$(MAKE) report-clocks
	$(MAKE) report-design
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)

# Release 1.1 on the leakage variant, with its own views and reports
views-leakage: leakage
	$(MAKE) views VIEWS_LAYOUT=$(LEAKAGE_RESULTS) VIEWS_BUILD=$(BUILD)/views_leakage

# The committed Liberty of release 1.1, for the maintainers to commit after a
# rebuild. Its abstract and constraints are release 1.0's.
views-leakage-update:
	@for view in $(TOP)_ss.lib $(TOP)_ff.lib; do \
		test -s $(BUILD)/views_leakage/$$view || { echo "FAIL views: $(BUILD)/views_leakage/$$view does not exist, run make views-leakage"; exit 1; }; \
	done
	mkdir -p views/leakage
	cp $(BUILD)/views_leakage/$(TOP)_ss.lib $(BUILD)/views_leakage/$(TOP)_ff.lib views/leakage/

reports-leakage: leakage
	$(MAKE) report-clocks REPORT_DB=$(LEAKAGE_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_leakage
	$(MAKE) report-design REPORT_DB=$(LEAKAGE_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_leakage

# Trunk plan tables of release 1.1, after its sign-off run, whose parasitics
# they read
trunk-plan-leakage: leakage
	$(MAKE) trunk-plan LAYOUT=$(LEAKAGE_RESULTS) TRUNK_BUILD=$(BUILD)/trunk_plan_leakage \
		TRUNK_PARASITICS=$(BUILD)/signoff/$(TOP)_leakage/parasitics TRUNK_TABLES=$(BUILD)/trunk_plan_leakage/tables.rst

signoff-leakage: leakage
	$(MAKE) views-leakage
	$(MAKE) fourstate NETLIST=$(LEAKAGE_RESULTS)/6_final.v
	$(MAKE) scan-shift NETLIST=$(LEAKAGE_RESULTS)/6_final.v
	$(MAKE) reports-leakage
	$(MAKE) spares
	$(MAKE) spare-report
	$(MAKE) spare-report-case
	$(MAKE) leakage-report-spares
	$(MAKE) equiv EQUIV_NETLIST=$(SPARES_RESULTS)/6_final.v EQUIV_DIR=$(BUILD)/equiv_spares
	$(MAKE) reports-spares
	$(MAKE) leakage-report
	signoff run signoff/$(TOP)_leakage.toml $(SIGNOFF_ARGS)

# Release 1.2 on the spare variant. Its views carry the parasitics that
# OpenROAD extracts from the final DEF, as sign-off times them.
views-spares: spares
	$(MAKE) views VIEWS_LAYOUT=$(SPARES_RESULTS) VIEWS_BUILD=$(BUILD)/views_spares VIEWS_PARASITICS=extracted

# The committed Liberty of release 1.2, for the maintainers to commit after a
# rebuild. Its abstract is release 1.0's.
views-spares-update:
	@for view in $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc; do \
		test -s $(BUILD)/views_spares/$$view || { echo "FAIL views: $(BUILD)/views_spares/$$view does not exist, run make views-spares"; exit 1; }; \
	done
	mkdir -p views/spares
	cp $(addprefix $(BUILD)/views_spares/,$(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc) views/spares/

reports-spares: spares
	$(MAKE) report-clocks REPORT_DB=$(SPARES_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_spares
	$(MAKE) report-design REPORT_DB=$(SPARES_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_spares

# Leakage of release 1.2 against release 1.1, in one run
leakage-report-spares: spares
	@mkdir -p $(BUILD)/reports
	@$(call leakage_report,$(LEAKAGE_RESULTS)/6_final.def,$(SPARES_RESULTS)/6_final.def,$(BUILD)/reports/leakage_spares.txt) --spares

trunk-plan-spares: spares
	$(MAKE) trunk-plan LAYOUT=$(SPARES_RESULTS) TRUNK_BUILD=$(BUILD)/trunk_plan_spares \
		TRUNK_PARASITICS=$(BUILD)/signoff/$(TOP)_spares/parasitics TRUNK_TABLES=$(BUILD)/trunk_plan_spares/tables.rst

# The two worst setup paths of release 1.2's record run, timed on release
# 1.1's and release 1.2's layouts with each one's sign-off parasitics (run
# record Spare cells of release 1.2, Sign-off)
PATH_SPEF_11 ?= $(BUILD)/signoff/sarez_lto_leakage/parasitics/SS.spef
PATH_SPEF_12 ?= $(BUILD)/signoff/sarez_lto_spares/parasitics/SS.spef
PATH_PAIRS ?= u_corr.entry[53][22]?_DFF_P_/CLK u_corr.entry[53][32]?_DFF_P_/D \
	engine[0].u_engine.lanes[3].u_datapath.u_hi_mult.operand[7]?_DFF_P_/CLK \
	engine[0].u_engine.lanes[3].u_datapath.u_hi_mult.sum_q[22]?_DFF_P_/D
PATH_DIR = $(BUILD)/path_compare
path_compare = $(SPARES_FLOW) run RUN_SCRIPT=$(abspath flow/path_compare.tcl) RUN_LOG_NAME_STEM=path_compare_$(1) \
	PATH_DB=$(2) PATH_SPEF=$(abspath $(3)) PATH_PAIRS='$(PATH_PAIRS)' > $(PATH_DIR)/$(1).log 2>&1 \
	|| { grep FAIL $(PATH_DIR)/$(1).log; exit 1; }

path-compare-spares:
	mkdir -p $(PATH_DIR)
	$(call path_compare,release_1_1,$(LEAKAGE_RESULTS)/6_final.odb,$(PATH_SPEF_11))
	$(call path_compare,release_1_2,$(SPARES_RESULTS)/6_final.odb,$(PATH_SPEF_12))
	grep -h '^path_compare:' $(PATH_DIR)/release_1_1.log $(PATH_DIR)/release_1_2.log

signoff-spares: spares
	$(MAKE) views-spares
	$(MAKE) fourstate NETLIST=$(SPARES_RESULTS)/6_final.v
	$(MAKE) scan-shift NETLIST=$(SPARES_RESULTS)/6_final.v SCAN_SPARES=spare_
	$(MAKE) reports-spares
	$(MAKE) leakage-report-spares
	$(MAKE) spare-report
	signoff run signoff/$(TOP)_spares.toml $(SIGNOFF_ARGS)

# Release 1.3 on the ECO variant, with its views on OpenROAD's parasitics as
# for release 1.2
views-eco: metal-eco
	$(MAKE) views VIEWS_LAYOUT=$(ECO_RESULTS) VIEWS_BUILD=$(BUILD)/views_eco VIEWS_PARASITICS=extracted

views-eco-update:
	@for view in $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc; do \
		test -s $(BUILD)/views_eco/$$view || { echo "FAIL views: $(BUILD)/views_eco/$$view does not exist, run make views-eco"; exit 1; }; \
	done
	mkdir -p views/eco
	cp $(addprefix $(BUILD)/views_eco/,$(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc) views/eco/

reports-eco: metal-eco
	$(MAKE) report-clocks REPORT_DB=$(ECO_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_eco
	$(MAKE) report-design REPORT_DB=$(ECO_RESULTS)/6_final.odb REPORTS_BUILD=$(BUILD)/reports_eco

# Leakage of release 1.3 against release 1.2, in one run
leakage-report-eco: metal-eco
	@mkdir -p $(BUILD)/reports
	@$(call leakage_report,$(SPARES_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.def,$(BUILD)/reports/leakage_eco.txt) --spares \
		--releases "release 1.2" "release 1.3" --ss-ratio 1.01

trunk-plan-eco: metal-eco
	$(MAKE) trunk-plan LAYOUT=$(ECO_RESULTS) TRUNK_BUILD=$(BUILD)/trunk_plan_eco \
		TRUNK_PARASITICS=$(BUILD)/signoff/$(TOP)_eco/parasitics TRUNK_TABLES=$(BUILD)/trunk_plan_eco/tables.rst

signoff-eco: metal-eco eco-synth
	$(MAKE) views-eco
	$(MAKE) fourstate NETLIST=$(ECO_RESULTS)/6_final.v FOURSTATE_DIR=$(NETSIM_DIR)/fourstate_eco
	$(MAKE) scan-shift NETLIST=$(ECO_RESULTS)/6_final.v SCAN_SPARES=spare_ SCAN_DIR=$(NETSIM_DIR)/scan_shift_eco
	$(MAKE) reports-eco
	$(MAKE) leakage-report-eco
	$(MAKE) spare-report-eco
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_ARGS)

# Releases 1.0 to 1.2 rebuild byte for byte from a clean checkout, and so
# does release 1.3 at the commits that its record names. The final DEF and
# netlist of each stand in views/release_checksums.sha256, which
# release-checksums-update writes from a build.
RELEASE_CHECKSUMS := views/release_checksums.sha256
RELEASE_FILES := $(foreach layout,base leakage spares eco,$(layout)/6_final.def $(layout)/6_final.v)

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
