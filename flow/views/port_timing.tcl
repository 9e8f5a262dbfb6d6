# Worst setup and hold of each port group at one corner, in the functional mode

source [file join [file dirname [info script]] common.tcl]

set corner [need VIEWS_CORNER]
set output [need VIEWS_OUT]

read_corners [list $corner]
read_layout
read_parasitics [list $corner]

# Every net with a load must have its parasitics, or its delay would be
# estimated and the comparison would mean nothing. A driver whose net has no
# load has no wires and nothing to time.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "no annotation counts: [string trim $annotation]"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            continue
        }
    }
    lappend missing $name
}
if {[llength $missing] > 0} {
    fail "[llength $missing] loaded nets have no parasitics from [need VIEWS_SPEF_$corner], such as the one driven by [lindex $missing 0]"
}

# Constraints as the flow and sign-off read them once the tree is built
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
    fail "constraints/func.sdc: $message"
}

# Port budgets count from these registers, which the constraints choose
# from the clock arrivals on the parasitics just read.
foreach clock {clk_core clk_dsp clk_reg} {
    set at [lsearch $outside($clock) -reference_pin]
    if {$at >= 0} {
        puts "views: $corner budgets of $clock count from [get_full_name [lindex $outside($clock) $at+1]]"
    }
}

set groups {
    lane lane_*
    rx_data_in rx_data_in*
    rx_data_out rx_data_out*
    reg reg_*
}
set port_names [dict create input {} output {}]
foreach port [all_inputs] {
    dict lappend port_names input [get_full_name $port]
}
foreach port [all_outputs] {
    dict lappend port_names output [get_full_name $port]
}

proc worst_path {side direction ports} {
    set option [dict get {input -from output -to} $direction]
    set worst ""
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set lines [list [join {corner group direction check slack_ps startpoint endpoint} \t]]
foreach {group pattern} $groups {
    set matched 0
    foreach direction {input output} {
        set names [lsearch -all -inline [dict get $port_names $direction] $pattern]
        if {$names eq ""} {
            continue
        }
        incr matched [llength $names]
        set ports [get_ports $names]
        foreach {check side} {setup max hold min} {
            set path [worst_path $side $direction $ports]
            if {$path eq ""} {
                fail "$group ${direction}s have no constrained $check path at $corner"
            }
            set slack [format %.2f [get_property $path slack]]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            lappend lines [join [list $corner $group $direction $check $slack $start $end] \t]
            puts "views: $corner $group ${direction}s $check $slack ps ($start to $end)"
        }
    }
    if {!$matched} {
        fail "no port matches $pattern"
    }
}
write_text $output "[join $lines \n]\n"
