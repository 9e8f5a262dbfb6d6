# Outline, pin, supply and SRAM tables of the integration notes

PIN_LAYOUT ?= $(RESULTS)
PIN_TABLE := doc/pin_table.rst
PIN_CASE_DIR := $(BUILD)/pin_table_case

# $(1) is the DEF, $(2) the file of the top module and $(3) the output. The
# layout's GDS must have the DEF's outline.
pin_table = python3 scripts/pin_table.py --def $(1) --rtl $(2) --gds $(PIN_LAYOUT)/6_final.gds \
	--liberty $(MACRO_LIBS) --limits signoff/$(TOP).limits.toml --output $(3)

.PHONY: pin-table pin-table-case

pin-table:
	$(call pin_table,$(PIN_LAYOUT)/6_final.def,rtl/$(TOP).sv,$(PIN_TABLE))

# The table must fail on a DEF with a missing port, a port that is no port of
# the top, an unplaced pin, a pin off the die edge, two overlapping pins, no
# ground pin, no instance of the 128x64 SRAM, no RX data bus and another
# outline than the layout's GDS, and on a DEF that ends inside its pins. A
# failed run leaves no table.
PIN_CASE_LINES := \
	'ports_missing: ports of pin_table_case without a pin: 1 of 16 (lane_sample\[5\])' \
	'ports_extra: pins that are no port of pin_table_case: 1 (debug_out)' \
	'unplaced: pins without a placed shape: 1 (reg_ack)' \
	'edge: pins not on exactly one die edge: 1 (lane_sample_valid\[2\] at (59.998, 5.000))' \
	'overlap: overlapping pairs of pins: 1 (lane_sample\[6\] and lane_sample\[7\] on M3)' \
	'supply: no ground pin with a placed shape' \
	'sram: no instance of fakeram7_128x64 in the layout' \
	'ports: pin_table_case has no rx_data_in, which the tables need' \
	'gds: the top cell $(TOP) spans .* um, the DEF.s pin_table_case (0.000, 0.000, 100.000, 50.000) um'

pin-table-case:
	@mkdir -p $(PIN_CASE_DIR)
	rm -f $(PIN_CASE_DIR)/*.rst $(PIN_CASE_DIR)/*.log
	! $(call pin_table,tests/cases/pin_table_bad.def,tests/cases/pin_table_ports.sv,$(PIN_CASE_DIR)/bad.rst) \
		> $(PIN_CASE_DIR)/bad.log
	cat $(PIN_CASE_DIR)/bad.log
	@for line in $(PIN_CASE_LINES); do \
		grep -qx "FAIL $$line" $(PIN_CASE_DIR)/bad.log || { echo "no FAIL $$line"; exit 1; }; \
	done
	! $(call pin_table,tests/cases/pin_table_truncated.def,tests/cases/pin_table_ports.sv,$(PIN_CASE_DIR)/truncated.rst) \
		> $(PIN_CASE_DIR)/truncated.log
	cat $(PIN_CASE_DIR)/truncated.log
	grep -qx 'FAIL read: .*ends before END PINS' $(PIN_CASE_DIR)/truncated.log
	test ! -e $(PIN_CASE_DIR)/bad.rst && test ! -e $(PIN_CASE_DIR)/truncated.rst
