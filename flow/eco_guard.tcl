# Nets of the setup paths under the guard at SS in the functional mode, on
# the stage's own extraction, for the tie nets beside them to be moved

proc fail {text} {
    puts "FAIL eco: $text"
    exit 1
}

set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_GUARD_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
read_spef $::env(ECO_GUARD_SPEF)

# Paths under the guard, one for each endpoint
set guard $::env(ECO_SETUP_GUARD_PS)
set ends [find_timing_paths -path_delay max -slack_max $guard -group_path_count 100000 -endpoint_path_count 1]
set nets [dict create]
set worst ""
foreach path_end $ends {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
}
set output [open $::env(ECO_GUARD_NETS) w]
puts $output [join [dict keys $nets] \n]
close $output
puts [format "eco: %d endpoints under %.1f ps at SS in func mode, worst %s, %d nets on their paths" \
    [llength $ends] $guard [expr {$worst eq "" ? "none" : [format %.2f [sta::time_sta_ui $worst]]}] [dict size $nets]]

# Paths through the nets that the patch touched
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
    set handle [open $::env(ECO_NETS)]
    set patched [split [string trim [read $handle]] \n]
    close $handle
    set output [open $::env(ECO_THROUGH) w]
    puts $output "net,setup_slack_ps"
    foreach name $patched {
        set net [get_nets -quiet $name]
        if {$net eq "" || [string match spare_*_tie $name]} {
            continue
        }
        set path_end [lindex [find_timing_paths -path_delay max -through $net -group_path_count 1] 0]
        if {$path_end eq ""} {
            fail "no timed path through $name"
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        puts $output [format "%s,%.2f" $name $slack]
        puts [format "eco: worst setup path through %s at SS, slack %.2f ps" $name $slack]
        report_checks -path_delay max -through $net -fields {slew cap fanout} -digits 2
    }
    close $output
}

