# Standard-cell leakage of release 1.1 against release 1.0

LEAKAGE_BASE_DEF ?= $(RESULTS)/6_final.def
LEAKAGE_NEW_DEF ?= $(FLOW_WORK)/results/asap7/$(TOP)/leakage/6_final.def
LEAKAGE_REPORT := $(BUILD)/reports/leakage.txt
LEAKAGE_CASE_DIR := $(BUILD)/leakage_case

# The platform's Liberty lists for one corner, every threshold flavour. Its FF
# list names SIMPLE RVT of 211120, which the kit links to a newer file.
leakage_libs = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# $(1) is release 1.0's DEF, $(2) release 1.1's, $(3) the report and $(4)
# any Liberty to read ahead of the kit's at SS.
leakage_report = python3 scripts/leakage_report.py --base $(1) --new $(2) \
	--ss $(4) $(call leakage_libs,SS) --tt $(call leakage_libs,TT) --ff $(call leakage_libs,FF) \
	--lef $(CELL_LEFS) $(MACRO_LEFS) --output $(3)

.PHONY: leakage-report leakage-report-case

leakage-report:
	@mkdir -p $(dir $(LEAKAGE_REPORT))
	@$(call leakage_report,$(LEAKAGE_BASE_DEF),$(LEAKAGE_NEW_DEF),$(LEAKAGE_REPORT)) --releases "base stage" "leakage stage"

# Bad inputs
# Each case must fail with its own line and no other. $(1) is the case, $(2)
# and $(3) the DEFs and $(4) any Liberty. The good pair runs first and must
# pass, so that each case fails on its own fault alone.
LEAKAGE_CASES := tests/cases/leakage
LEAKAGE_EXPECT_unchanged := leakage_ss: release 1.1 leaks .* 100.00% of
LEAKAGE_EXPECT_truncated := read: .*leakage_truncated.def: the file ends before END COMPONENTS
LEAKAGE_EXPECT_miscounted := read: .*leakage_miscounted.def: COMPONENTS declares 14 but 13 were read
LEAKAGE_EXPECT_moved := same_places: .*: 1 (u_flop at 20034 1890 FS, then 20088 1890 FS)
LEAKAGE_EXPECT_resized := same_cells: .*, but 1 changed in more than the suffix
LEAKAGE_EXPECT_unknown_master := masters: .*: 1 (NAND2xp5_ASAP7_75t_SRAM x1)
LEAKAGE_EXPECT_no_suffix := suffix: .*: 1 (CASEINVx1_ASAP7_75t x1)
LEAKAGE_EXPECT_one_corner := liberty: .* at some corner: 1 (CASEINVx1_ASAP7_75t_R lacks TT and FF)
LEAKAGE_EXPECT_no_leakage := liberty: CASEBUFx1_ASAP7_75t_R in .*leakage_no_leakage.lib has 0 leakage_power groups
LEAKAGE_EXPECT_truncated_liberty := read: .*leakage_truncated.lib: the file ends inside 2 open groups

leakage_case = if $(call leakage_report,$(LEAKAGE_CASES)_$(2).def,$(LEAKAGE_CASES)_$(3).def,$(LEAKAGE_CASE_DIR)/$(1).txt,$(4)) \
		> /dev/null; then \
		echo "case $(1): the report passed"; exit 1; \
	fi; \
	grep -m 1 '^FAIL $(LEAKAGE_EXPECT_$(1))' $(LEAKAGE_CASE_DIR)/$(1).txt | sed 's/^/case $(1): /' | grep . \
		|| { echo "case $(1): no FAIL $(LEAKAGE_EXPECT_$(1))"; exit 1; }; \
	if [ $$(grep -c '^FAIL ' $(LEAKAGE_CASE_DIR)/$(1).txt) -ne 1 ]; then \
		grep '^FAIL ' $(LEAKAGE_CASE_DIR)/$(1).txt | sed 's/^/case $(1): also /'; exit 1; \
	fi

leakage-report-case:
	@rm -rf $(LEAKAGE_CASE_DIR) && mkdir -p $(LEAKAGE_CASE_DIR)
	@$(call leakage_report,$(LEAKAGE_CASES)_base.def,$(LEAKAGE_CASES)_swapped.def,$(LEAKAGE_CASE_DIR)/swapped.txt) \
		> /dev/null || { grep '^FAIL ' $(LEAKAGE_CASE_DIR)/swapped.txt | sed 's/^/case swapped: /'; exit 1; }
	@echo "case swapped: $$(tail -n 1 $(LEAKAGE_CASE_DIR)/swapped.txt)"
	@$(call leakage_case,unchanged,base,base)
	@$(call leakage_case,truncated,base,truncated)
	@$(call leakage_case,miscounted,base,miscounted)
	@$(call leakage_case,moved,base,moved)
	@$(call leakage_case,resized,base,resized)
	@$(call leakage_case,unknown_master,base,unknown_master)
	@$(call leakage_case,no_suffix,base,no_suffix,$(LEAKAGE_CASES)_extra.lib)
	@$(call leakage_case,one_corner,base,one_corner,$(LEAKAGE_CASES)_extra.lib)
	@$(call leakage_case,no_leakage,base,swapped,$(LEAKAGE_CASES)_no_leakage.lib)
	@$(call leakage_case,truncated_liberty,base,swapped,$(LEAKAGE_CASES)_truncated.lib)
