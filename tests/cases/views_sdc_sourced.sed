# The sign-off SDC procedures sourced again ahead of the port budgets
/^set outside(clk_core)/i source /opt/signoff/sdc.tcl
