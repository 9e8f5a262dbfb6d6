# Timing repair once the tree is built
source [file join [file dirname [info script]] engine_members.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

# The SDC is read again with the tree marked as built, so that the clocks
# propagate and the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] group_members.tcl]
detailed_placement
check_placement -verbose
