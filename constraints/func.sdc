# Functional mode of sarez_lto, in ps and fF

# clk_core, from the core PLL
create_clock -name clk_core -period 709.2 [get_ports clk_core]
set_clock_uncertainty -setup 21.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_dsp, from the octal
create_clock -name clk_dsp -period 752.9 [get_ports clk_dsp]
set_clock_uncertainty -setup 22.6 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8.0 [get_clocks clk_dsp]

# clk_reg, the management clock
create_clock -name clk_reg -period 4000.0 [get_ports clk_reg]
set_clock_uncertainty -setup 120.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 8.0 [get_clocks clk_reg]

# Scan is off in this mode, so every scan flop takes its functional data and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# The scan ports get 30% of the shortest period outside the block, as if
# the chains ran at the mission clocks.
set scan_budget 212.8

# Every tool reads this file from the project's root, and the flow reads a
# copy of it elsewhere, so the common part is named from the root.
source constraints/common.tcl
