# Timing of the spare layout at one corner in one mode, on the parasitics
# that OpenROAD extracts from its DEF, as sign-off does

proc fail {text} {
    puts "FAIL spares: $text"
    exit 1
}

set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]

set corner $::env(SPARES_CORNER)
set mode $::env(SPARES_MODE)
set libraries [expr {$corner eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
read_spef $::env(SPARES_SPEF)

# Setup at SS with the guard, hold at FF
set check [expr {$corner eq "SS" ? "max" : "min"}]
set guard [expr {$corner eq "SS" ? $::env(SPARES_SETUP_GUARD_PS) : 0.0}]
set slack [sta::worst_slack -$check]
report_checks -path_delay $check -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
puts "spares: slew, capacitance and fanout violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
puts [format "spares: worst %s slack at %s in %s mode %.2f ps" [expr {$check eq "max" ? "setup" : "hold"}] $corner $mode $slack]
if {$slack < $guard} {
    fail [format "worst slack %.2f ps at %s in %s mode is below %.2f ps" $slack $corner $mode $guard]
}
