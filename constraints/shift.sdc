# Scan shift mode of sarez_lto, in ps and fF

# Every clock comes from the tester at 100 MHz
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_dsp -period 10000.0 [get_ports clk_dsp]
create_clock -name clk_reg -period 10000.0 [get_ports clk_reg]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Shift mode holds scan_en high, which selects the scan input of every flop
# and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# The scan ports get 30% of the shift period outside the block.
set scan_budget 3000.0

# Every tool reads this file from the project's root, and the flow reads a
# copy of it elsewhere, so the common part is named from the root.
source constraints/common.tcl
