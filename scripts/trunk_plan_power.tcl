# Power at the typical corner with the activity of one simulation run, as records for the trunk plan

source [file join [file dirname [info script]] report_common.tcl]

proc record {args} {
    say [join $args \t]
}

# Typical corner
# Power is judged at TT, as in sign-off. The SRAMs have only their typical
# view, which is also their view at the other corners.
foreach variable {TC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
        give_up "$variable names no Liberty"
    }
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {[catch {read_liberty $lib} message]} {
        give_up "$lib: $message"
    }
}
set source [read_design]
set block [ord::get_db_block]

set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
    give_up "constraints/func.sdc: $message"
}
set spef [env_or TRUNK_SPEF ""]
if {$spef eq "" || ![file readable $spef]} {
    give_up "no parasitics for TT ('$spef')"
}
if {[catch {read_spef $spef} message]} {
    give_up "$spef: $message"
}

# Activity
# The simulator's SAIF holds the nets of the design's top scope, and the
# timer takes a SAIF's entries only as pins. So each net's toggles and
# duty are set on the pin that drives it, and the timer carries them to the
# loads. A net that stayed unknown for the whole run never toggled between
# known values, so it is taken as static rather than left to the timer's
# default activity. Such nets are counted.
set activity_file [env_or TRUNK_ACTIVITY ""]
set scope [split [env_or TRUNK_ACTIVITY_SCOPE ""] /]
if {$activity_file eq "" || ![file readable $activity_file]} {
    give_up "no activity file ('$activity_file')"
}
if {![llength $scope]} {
    give_up "TRUNK_ACTIVITY_SCOPE names no scope"
}

set channel [open $activity_file r]
set duration ""
set tick ""
set path {}
set in_nets 0
set entries [dict create]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
        set duration $value
    } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
        set tick [expr {$number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        set in_nets 1
    } elseif {$line eq ")"} {
        if {$in_nets} {
            set in_nets 0
        } else {
            set path [lrange $path 0 end-1]
        }
    } elseif {$in_nets && $path eq $scope && [regexp {^\((\S+)\s+(.*)\)$} $line -> name fields]} {
        set values [dict create]
        foreach field {T0 T1 TX TC} {
            if {![regexp "\\($field\\s+(\\d+)\\)" $fields -> number]} {
                close $channel
                give_up "$activity_file: no $field for $name"
            }
            dict set values $field $number
        }
        dict set entries [string map {\\ ""} $name] $values
    }
}
close $channel
if {$duration eq "" || $tick eq "" || $duration <= 0} {
    give_up "$activity_file: no duration or time scale"
}
if {![dict size $entries]} {
    give_up "$activity_file: no net in scope [join $scope /]"
}
set seconds [expr {$duration * $tick}]
set unit_seconds [sta::time_ui_sta 1.0]

# Driver pins of the nets, by name without escapes
set drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list port [$bterm getName]]
        }
    }
    if {$driver eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {$driver ne ""} {
        dict set drivers [plain [$net getName]] $driver
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_name $port]
    }
}

set groups [dict create]
set matched 0
set unknown 0
set missing {}
dict for {name values} $entries {
    if {![dict exists $drivers $name] || $name in $clock_ports} {
        continue
    }
    set known [expr {[dict get $values T0] + [dict get $values T1]}]
    if {$known == 0} {
        incr unknown
        set density 0.0
        set duty 0.5
    } else {
        set density [expr {[dict get $values TC] / $seconds * $unit_seconds}]
        set duty [expr {double([dict get $values T1]) / $known}]
        incr matched
    }
    dict lappend groups [list [format %.6g $density] [format %.4f $duty]] [dict get $drivers $name]
}
foreach name [dict keys $drivers] {
    if {![dict exists $entries $name]} {
        lappend missing $name
    }
}
dict for {key objects} $groups {
    lassign $key density duty
    set ports {}
    set pins {}
    foreach object $objects {
        lassign $object type name
        lappend [expr {$type eq "port" ? "ports" : "pins"}] $name
    }
    if {[llength $ports]} {
        set_power_activity -input_ports [get_ports $ports] -density $density -duty $duty
    }
    if {[llength $pins]} {
        set_power_activity -pins [get_pins $pins] -density $density -duty $duty
    }
}
record activity $activity_file
record scope [join $scope /]
record duration_ns [format %.1f [expr {$seconds * 1e9}]]
record nets [dict size $drivers] $matched $unknown [llength $missing]
foreach name [lrange [lsort $missing] 0 19] {
    record missing $name
}

# Regional gates
# The toggle rate of each gated clock in this run, in transitions per ns.
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set region [gate_region $name]
    if {$region eq ""} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set rate -
    if {$net ne "NULL" && [dict exists $entries [plain [$net getName]]]} {
        set rate [format %.4f [expr {[dict get $entries [plain [$net getName]] TC] / ($seconds * 1e9)}]]
    }
    record gate_clock $region $name $rate
}

# Power
set scene [expr {[llength [info commands sta::cmd_scene]] ? [sta::cmd_scene] : [sta::cmd_corner]}]
set figures [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    set values [lmap value [lrange $figures $index [expr {$index + 3}]] {format %.4f [expr {$value * 1e3}]}]
    record power $group {*}$values
}

# Power by unit
# A buffer that repair added outside the units counts with the unit of the
# first register, SRAM or unit cell that it drives through other buffers.
# The clock trees and the port buffers are shown apart.
proc unit_name {name} {
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        regsub {\[\d+\]$} $unit {[*]} unit
        return $unit
    }
    return ""
}

proc load_unit {inst depth} {
    if {$depth > 20} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set unit [unit_name [plain [[$load getInst] getName]]]
            if {$unit eq ""} {
                set unit [load_unit [$load getInst] [expr {$depth + 1}]]
            }
            if {$unit ne ""} {
                return $unit
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            return "output ports"
        }
    }
    return ""
}

set unit_power [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    set unit [unit_name $name]
    if {$unit eq ""} {
        if {[string match clk* $name]} {
            set unit "clock trees"
        } elseif {[regexp {^(input|output)\d+$} $name]} {
            set unit "port buffers"
        } else {
            set unit [load_unit [sta::sta_to_db_inst $inst] 0]
            if {$unit eq ""} {
                set unit "other cells"
            }
        }
    }
    dict set unit_power $unit [expr {([dict exists $unit_power $unit] ? [dict get $unit_power $unit] : 0.0)
                                     + [lindex [sta::instance_power $inst $scene] 3]}]
}
dict for {unit value} $unit_power {
    record unit_power $unit [format %.4f [expr {$value * 1e3}]]
}
report_power

finish "$source at TT with $activity_file"
