# Targets of releases 1.0 to 1.3 that the build of release 1.4 no longer
# runs: the whole sign-off runs of releases 1.0 to 1.3, the committed views
# of releases 1.1 and 1.2, and release 1.3's metal-only ECO stage with its
# proofs, views and reports. Release 1.4 is laid out by the whole flow from
# its own RTL, so none of them applies to its databases. They run from the
# Makefile of commit 6197e4f, which includes them, and are kept here as they
# were there. The Makefile does not include this file.

# The whole sign-off from a clean checkout, and the own checks on the same
# layout
signoff: finish
	$(MAKE) views
	$(MAKE) fourstate NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift NETLIST=$(FINAL_NETLIST)
	$(MAKE) report-clocks
	$(MAKE) report-design
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)


ECO_SYNTH_DIR := $(ECO_BUILD)/synthesis

.PHONY: eco-synth eco-registers views-eco views-eco-update reports-eco leakage-report-eco trunk-plan-eco signoff-eco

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


# The committed Liberty of release 1.1, for the maintainers to commit after a
# rebuild. Its abstract and constraints are release 1.0's.
views-leakage-update:
	@for view in $(TOP)_ss.lib $(TOP)_ff.lib; do \
		test -s $(BUILD)/views_leakage/$$view || { echo "FAIL views: $(BUILD)/views_leakage/$$view does not exist, run make views-leakage"; exit 1; }; \
	done
	mkdir -p views/leakage
	cp $(BUILD)/views_leakage/$(TOP)_ss.lib $(BUILD)/views_leakage/$(TOP)_ff.lib views/leakage/


# The committed Liberty of release 1.2, for the maintainers to commit after a
# rebuild. Its abstract is release 1.0's.
views-spares-update:
	@for view in $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc; do \
		test -s $(BUILD)/views_spares/$$view || { echo "FAIL views: $(BUILD)/views_spares/$$view does not exist, run make views-spares"; exit 1; }; \
	done
	mkdir -p views/spares
	cp $(addprefix $(BUILD)/views_spares/,$(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc) views/spares/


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


# Release 1.3 uses spares of release 1.2's groups. The committed list must
# name exactly the spares of the change's plan, so that a new plan cannot
# pass on an old list.
ECO_SPARE_DEF ?= $(FLOW_WORK)/results/asap7/$(TOP)/eco/6_final.def
ECO_SPARE_PLAN ?= $(FLOW_WORK)/reports/asap7/$(TOP)/eco/eco_plan.csv
ECO_SPARES_USED ?= eco/spares_used.csv
ECO_SPARE_VIEW ?= views/eco/$(TOP)_spares.csv

spare-report-eco:
	@test -s $(ECO_SPARE_PLAN) || { echo "FAIL used: no plan $(ECO_SPARE_PLAN)"; exit 1; }
	@planned="$$(sed -n 's/^spare,\([^,]*\),.*/\1/p' $(ECO_SPARE_PLAN) | sort | xargs)"; \
	listed="$$(tail -n +2 $(ECO_SPARES_USED) | cut -d , -f 1 | sort | xargs)"; \
	[ -n "$$planned" ] && [ "$$planned" = "$$listed" ] \
		|| { echo "FAIL used: the plan uses '$$planned', $(ECO_SPARES_USED) lists '$$listed'"; exit 1; }
	@$(call spare_report,$(ECO_SPARE_DEF),$(SPARE_GRID),$(SPARE_DIR)/eco,--used $(ECO_SPARES_USED) --target "make spare-report-eco")

spare-report-eco-update:
	@test -s $(SPARE_DIR)/eco/spares.csv || { echo "FAIL spares: run make spare-report-eco"; exit 1; }
	@mkdir -p $(dir $(ECO_SPARE_VIEW))
	cp $(SPARE_DIR)/eco/spares.csv $(ECO_SPARE_VIEW)

