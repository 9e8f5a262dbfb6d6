# Functional mode with the management clock put on a misspelled port
source constraints/func.sdc
create_clock -name clk_reg -period 4000.0 [get_ports clk_register]
