# Spare cells of releases 1.2 and 1.3: inventory, grid, ties, masters and distances

SPARE_DEF ?= $(FLOW_WORK)/results/asap7/$(TOP)/spares/6_final.def
SPARE_GRID ?= flow/spare_grid.json
SPARE_VIEW ?= views/spares/$(TOP)_spares.csv
SPARE_DIR := $(BUILD)/spare_report
SPARE_CASE_DIR := $(SPARE_DIR)/cases

# $(1) is the DEF, $(2) the grid file, $(3) the output folder and $(4) any
# further options.
spare_report = python3 scripts/spare_report.py --def $(1) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	--grid $(2) --output $(3) $(4)

.PHONY: spare-report spare-report-update spare-report-case

spare-report:
	@$(call spare_report,$(SPARE_DEF),$(SPARE_GRID),$(SPARE_DIR)/layout)

# The committed inventory, for the maintainers to commit after a passing
# report. Sign-off compares it with the one just built.
spare-report-update:
	@test -s $(SPARE_DIR)/layout/spares.csv || { echo "FAIL spares: run make spare-report"; exit 1; }
	@mkdir -p $(dir $(SPARE_VIEW))
	cp $(SPARE_DIR)/layout/spares.csv $(SPARE_VIEW)

# Bad inputs
# The cases are written from tests/cases/spare_grid.json, a 2 x 2 grid with
# its own limits. Each case must fail with its line and with the checks in
# SPARE_ALSO_<case> besides, and no other. Removing a kind or the ICG from a
# group also fails the distance check, because only whole groups count.
# Cases named used_* are run with their list of used spares.
SPARE_CASES := off_grid open_input far_cell no_spares missing_kind missing_icg lvt_spare strong_spare \
	wrong_kind driven_output foreign_tie untraced_clock misnamed truncated stray_line low_count missing_def \
	used_tied used_open used_unknown used_far
SPARE_EXPECT_off_grid := grid: .*off their grid point: 1 (c01r00 centre (50.479, 9.990) against (48.000, 10.000))
SPARE_EXPECT_open_input := ties: .*faults: 1 (spare_c00r01_nand2_0 B is open)
SPARE_EXPECT_far_cell := distance: largest 41.226 um, from u_far (INVx1_ASAP7_75t_L) to c01r01, .*farther: 1 cells
SPARE_EXPECT_no_spares := distance: 200 functional cells and 0 whole groups, so no distance can be measured
SPARE_ALSO_no_spares := names mix grid ties outputs masters count flop_distance
SPARE_EXPECT_missing_kind := mix: 3 of 4 groups are whole (c01r01 lacks xor2/xnor2)
SPARE_ALSO_missing_kind := distance
SPARE_EXPECT_missing_icg := mix: 3 of 4 groups are whole (c01r00 lacks icg)
SPARE_ALSO_missing_icg := distance
SPARE_EXPECT_lvt_spare := masters: .*faults: 1 (spare_c00r00_nor2_0 is NOR2x1_ASAP7_75t_L, not RVT)
SPARE_EXPECT_strong_spare := masters: .*faults: 1 (spare_c00r01_inv_0 is INVx3_ASAP7_75t_R, not x1 or x2)
SPARE_EXPECT_wrong_kind := masters: .*faults: 1 (spare_c01r00_nand2_0 is NOR2x1_ASAP7_75t_R, no NAND2)
SPARE_EXPECT_driven_output := outputs: .*faults: 1 (spare_c00r00_inv_0 Y drives n_c0r0_3
SPARE_EXPECT_foreign_tie := ties: .*faults: 2 (spare_c00r00_and2_0 A is on spare_c01r00_tie, not spare_c00r00_tie
SPARE_EXPECT_untraced_clock := clocks: 96 of 97 .*u_lane\\\[1\\\].clock_from_logic is driven by u_c0r1_g7
SPARE_EXPECT_misnamed := names: .*misnamed: 1 (spare_c1r2_inv_0 does not read
SPARE_EXPECT_truncated := read: .*truncated.def: the file ends before END NETS
SPARE_EXPECT_stray_line := read: .*stray_line.def, line 166: cannot read .SPARECELLS 4 ;.
SPARE_EXPECT_low_count := count: 46 spare cells besides 4 tie cells, at least 60
SPARE_EXPECT_missing_def := read: .*missing_def.def: No such file or directory
SPARE_EXPECT_used_tied := used: .*faults: 1 (spare_c00r00_and2_0 A, B still on spare_c00r00_tie)
SPARE_EXPECT_used_open := used: .*faults: 1 (spare_c00r00_and2_0 Y is open)
SPARE_EXPECT_used_unknown := used: .*faults: 1 (u_c0r0_g3 is no spare cell of the layout)
SPARE_EXPECT_used_far := distance: largest 34.047 um, from .* to c00r01, .* 3 whole groups; farther: 10 cells

spare_used = $(if $(filter used_%,$(1)),--used $(SPARE_CASE_DIR)/$(1)_used.csv)

spare_case = if $(call spare_report,$(SPARE_CASE_DIR)/$(1).def,$(SPARE_CASE_DIR)/$(1).json,$(SPARE_CASE_DIR)/$(1),$(call spare_used,$(1))) \
		> /dev/null; then \
		echo "case $(1): the report passed"; exit 1; \
	fi; \
	grep -m 1 '^FAIL $(SPARE_EXPECT_$(1))' $(SPARE_CASE_DIR)/$(1)/report.txt | sed 's/^/case $(1): /' | grep . \
		|| { echo "case $(1): no FAIL $(SPARE_EXPECT_$(1))"; exit 1; }; \
	failed="$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(SPARE_CASE_DIR)/$(1)/report.txt | sort | xargs)"; \
	wanted="$$(echo $(firstword $(subst :, ,$(SPARE_EXPECT_$(1)))) $(SPARE_ALSO_$(1)) | xargs -n 1 | sort | xargs)"; \
	[ "$$failed" = "$$wanted" ] || { echo "case $(1): failed $$failed, not $$wanted"; exit 1; }

spare-report-case:
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	@python3 tests/cases/spare_cases.py --grid tests/cases/spare_grid.json --output $(SPARE_CASE_DIR)
	@$(call spare_report,$(SPARE_CASE_DIR)/good.def,$(SPARE_CASE_DIR)/good.json,$(SPARE_CASE_DIR)/good) \
		> /dev/null || { grep '^FAIL ' $(SPARE_CASE_DIR)/good/report.txt | sed 's/^/case good: /'; exit 1; }
	@echo "case good: $$(tail -n 1 $(SPARE_CASE_DIR)/good/report.txt)"
	@$(call spare_report,$(SPARE_CASE_DIR)/used_good.def,$(SPARE_CASE_DIR)/used_good.json,$(SPARE_CASE_DIR)/used_good,$(call spare_used,used_good)) \
		> /dev/null || { grep '^FAIL ' $(SPARE_CASE_DIR)/used_good/report.txt | sed 's/^/case used_good: /'; exit 1; }
	@grep -x 'Groups no longer whole because a spare is used: 1 (c00r00)' $(SPARE_CASE_DIR)/used_good/report.txt \
		| sed 's/^/case used_good: /' | grep . || { echo "case used_good: c00r00 is still counted whole"; exit 1; }
	@$(foreach case,$(SPARE_CASES),$(call spare_case,$(case));)
