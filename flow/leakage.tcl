# Leakage recovery on release 1.0's routed database, by threshold swaps
#
# Setup is timed at SS alone in the functional mode, on release 1.0's wires
# as sign-off extracts them (flow/extract.tcl). The shift mode runs every
# clock at 10 ns and bounds nothing here, and hold and both modes are left to
# the sign-off run. Each round swaps every cell that leaves room above the
# guard plus the round's margin, then gives back the least worthwhile swaps
# on the paths that fell below their guard.

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
# The constraints name their common part from the project's root.
cd $project_dir

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL leakage: $text"
    exit 1
}

set start_dir [env_or LEAKAGE_START_DIR ""]
if {$start_dir eq ""} {
    fail "LEAKAGE_START_DIR names no release 1.0 results"
}
set spef [env_or LEAKAGE_SPEF ""]
foreach input [list $start_dir/6_final.odb $spef] {
    if {![file readable $input]} {
        fail "'$input' does not exist"
    }
}
# Setup guard: no endpoint below this slack, or below its release 1.0 slack
# where that was less.
set guard [env_or LEAKAGE_GUARD_PS 10.0]
# Extra slack that a cell must leave in each round, in ps
set margins [env_or LEAKAGE_MARGINS "60 30 15 8 4 2 0"]
# A swapped cell's output net may not reach this slew, in ps: the Liberty's
# 320 ps less 5%.
set slew_cap [env_or LEAKAGE_SLEW_PS 304.0]
# Delay and slew of the next threshold against the present one, from the
# kit's slow Liberty (BUFx4, INVx2, NAND2x1, NOR2x1, XOR2x2, AO22x1: 1.18 to
# 1.25 from SLVT to LVT, 1.24 to 1.32 from LVT to RVT), taken at the top.
set step_ratio [dict create SL 1.25 L 1.32]
set next_flavour [dict create SL L L R]
set report_dir [env_or REPORTS_DIR .]
file mkdir $report_dir

# Design at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
read_spef $spef

# Leakage of each cell at the slow corner: the Liberty's state-independent
# leakage_power on VDD, in pW.
proc read_leakage {files} {
    set leakage [dict create]
    foreach file $files {
        set lines [exec zgrep -h -E {^\s*(cell \(|leakage_power \(\)|value :|when :|related_pg_pin :|\})} $file]
        set cell ""
        set in_group 0
        foreach line [split $lines \n] {
            set line [string trim $line]
            if {[regexp {^cell \((\S+)\)} $line -> name]} {
                set cell $name
                set in_group 0
            } elseif {[string match "leakage_power ()*" $line]} {
                set in_group 1
                set value ""
                set when 0
                set pg ""
            } elseif {$in_group} {
                if {[regexp {^value : ([-0-9.eE+]+);} $line -> number]} {
                    set value $number
                } elseif {[string match "when :*" $line]} {
                    set when 1
                } elseif {[regexp {^related_pg_pin : (\S+);} $line -> pin]} {
                    set pg $pin
                } elseif {$line eq "\}"} {
                    if {!$when && $pg eq "VDD" && $value ne "" && $cell ne ""} {
                        dict set leakage $cell $value
                    }
                    set in_group 0
                }
            }
        }
    }
    return $leakage
}
set leakage [read_leakage $::env(SLOW_LIB_FILES)]
if {[dict size $leakage] < 100} {
    fail "only [dict size $leakage] cells with a leakage figure in the slow Liberty"
}

# The clock network: every buffer, inverter and clock gate from the clock
# ports to the register and SRAM pins, and every cell on a clock net.
proc clock_network {} {
    set block [ord::get_db_block]
    set marked [dict create]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [$block findNet [get_full_name $source]]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
                continue
            }
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                continue
            }
            dict set marked [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $marked
}
set clock_cells [clock_network]

# Cells that keep their threshold: the clock network, registers and clock
# gates (their clock pins load the tree), the port buffers (the boundary's
# load and drive stay release 1.0's), cells without a timed output, and cells
# without a Liberty leakage.
proc split_master {name} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

# Sign-off judges slew without the case analysis that holds scan_en, so the
# scan enable's buffers carry no arrival here and their slew is not seen.
# Such cells keep their threshold.
proc timed {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                return 1
            }
        }
    }
    return 0
}

proc dict_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc touches_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

set db [ord::get_db]
set kept_leakage [dict create]
set candidates [dict create]
set original [dict create]
set kept [dict create clock 0 register 0 port 0 dont_touch 0 untimed 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set parts [split_master [$master getName]]
    if {![llength $parts] || ![dict exists $leakage [$master getName]]} {
        continue
    }
    lassign $parts base flavour
    if {$flavour eq "R"} {
        continue
    }
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    set reason ""
    if {[dict exists $clock_cells $name]} {
        set reason clock
    } elseif {[$inst isDoNotTouch]} {
        set reason dont_touch
    } elseif {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} {
        set reason register
    } elseif {[touches_port $inst]} {
        set reason port
    } elseif {![timed [sta::db_inst_to_sta $inst]]} {
        set reason untimed
    }
    if {$reason ne ""} {
        dict incr kept $reason
        if {$flavour eq "SL"} {
            dict set kept_leakage $reason [expr {[dict_or $kept_leakage $reason 0.0] + [dict get $leakage [$master getName]]}]
        }
    } else {
        set cell [sta::db_inst_to_sta $inst]
        dict set candidates [get_full_name $cell] $cell
        dict set original [get_full_name $cell] [$master getName]
    }
}
puts "leakage: [dict size $candidates] cells may move, kept: $kept"

# The next threshold of a master, if its footprint and pins are the same
proc next_master {name} {
    global next_flavour leakage db
    lassign [split_master $name] base flavour
    if {![dict exists $next_flavour $flavour]} {
        return ""
    }
    set next ${base}_ASAP7_75t_[dict get $next_flavour $flavour]
    set now_master [$db findMaster $name]
    set next_master [$db findMaster $next]
    if {$next_master eq "NULL" || ![dict exists $leakage $next]
        || [llength [get_lib_cells -quiet */$next]] != 1
        || [$now_master getWidth] != [$next_master getWidth]
        || [$now_master getHeight] != [$next_master getHeight]} {
        return ""
    }
    set now_pins [lsort [lmap mterm [$now_master getMTerms] {$mterm getName}]]
    set next_pins [lsort [lmap mterm [$next_master getMTerms] {$mterm getName}]]
    if {$now_pins ne $next_pins} {
        return ""
    }
    return $next
}

proc number {value} {
    if {$value eq "" || $value eq "INF" || ![string is double $value]} {
        return 1e9
    }
    return $value
}

# Worst setup slack through a cell, the largest slew on its output nets and
# its own delay on its slowest arc, as the timer gives them now
proc cell_timing {cell} {
    set slack 1e9
    set slew 0.0
    set out_arrival -1e9
    set in_arrival -1e9
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set slack [expr {min($slack, [number [get_property $pin slack_max]])}]
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_max_$edge]
                if {[string is double -strict $arrival]} {
                    set out_arrival [expr {max($out_arrival, $arrival)}]
                }
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                foreach load [get_pins -quiet -of_objects $net] {
                    set slew [expr {max($slew, [get_property $load slew_max])}]
                }
            }
        } elseif {$direction eq "input"} {
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_max_$edge]
                if {[string is double -strict $arrival]} {
                    set in_arrival [expr {max($in_arrival, $arrival)}]
                }
            }
        }
    }
    set delay [expr {$out_arrival > -1e8 && $in_arrival > -1e8 ? $out_arrival - $in_arrival : 50.0}]
    return [list $slack $slew [expr {min(max($delay, 2.0), 150.0)}]]
}

# Setup endpoints below a slack, as {endpoint slack}
proc endpoints_below {limit} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $limit \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
    return $found
}

# Release 1.0's endpoints under the guard keep their own slack as theirs.
set base_below [endpoints_below $guard]
proc endpoint_guard {name} {
    global base_below guard
    if {[dict exists $base_below $name]} {
        return [expr {min($guard, [dict get $base_below $name])}]
    }
    return $guard
}

proc count_within {limits} {
    set counts {}
    foreach limit $limits {
        lappend counts $limit [dict size [endpoints_below $limit]]
    }
    return $counts
}

proc flavour_counts {} {
    set counts [dict create SL 0 L 0 R 0]
    set leak [dict create SL 0.0 L 0.0 R 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set parts [split_master $master]
        if {[llength $parts] && [dict exists $::leakage $master]} {
            dict incr counts [lindex $parts 1]
            dict set leak [lindex $parts 1] [expr {[dict get $leak [lindex $parts 1]] + [dict get $::leakage $master]}]
        }
    }
    return [list $counts $leak]
}

proc report_state {label} {
    lassign [flavour_counts] counts leak
    set total 0.0
    dict for {flavour value} $leak {
        set total [expr {$total + $value}]
    }
    set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
    puts [format "leakage %s: cells SLVT %d (%.2f%%) LVT %d RVT %d, slow-corner leakage %.4f mW (SLVT %.4f, LVT %.4f, RVT %.4f)" \
              $label [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R] \
              [expr {$total * 1e-9}] [expr {[dict get $leak SL] * 1e-9}] [expr {[dict get $leak L] * 1e-9}] [expr {[dict get $leak R] * 1e-9}]]
    puts "leakage $label: worst setup [format %.2f [sta::worst_slack -max]] ps, endpoints within 10, 20, 50 ps: [count_within {10 20 50}]"
}

report_state "release 1.0"

# Drivers of the pins that break a slew, capacitance or fanout limit
proc electrical_drivers {} {
    set drivers {}
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] == 0} {
        return {}
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        set name [lindex $line 0]
        if {$name eq "" || [catch {get_pins $name} pins] || [llength $pins] != 1} {
            continue
        }
        set net [get_nets -quiet -of_objects $pins]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_property $pin instance]]
        }
    }
    return $drivers
}

set base_electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "leakage release 1.0: slew, capacitance and fanout violations $base_electrical"

# Swaps
set swapped [dict create]
proc swap {name master} {
    global candidates
    replace_cell [dict get $candidates $name] [get_lib_cells */$master]
}

# Swapped cells of this round that drive the inputs of a cell, to a depth
proc side_drivers {cell depth} {
    upvar #0 this_round this_round
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set other [get_property $driver instance]
            if {$other eq ""} {
                continue
            }
            if {[dict exists $this_round [get_full_name $other]]} {
                lappend found [get_full_name $other]
            }
            if {$depth > 1} {
                lappend found {*}[side_drivers $other [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set round 0
foreach margin $margins {
    incr round
    set round_start [clock seconds]
    # Take the cells that leave room, best saving for the slack first.
    set offers {}
    dict for {name cell} $candidates {
        set master [get_property $cell ref_name]
        set next [next_master $master]
        if {$next eq ""} {
            continue
        }
        lassign [cell_timing $cell] slack slew delay
        set ratio [dict get $step_ratio [lindex [split_master $master] 1]]
        set cost [expr {$delay * ($ratio - 1.0)}]
        if {$slack - $cost < $guard + $margin || $slew * $ratio > $slew_cap} {
            continue
        }
        set saving [expr {[dict get $leakage $master] - [dict get $leakage $next]}]
        lappend offers [list $name $master $next [expr {$saving / $cost}] $cost]
    }
    set offers [lsort -real -decreasing -index 3 $offers]
    set this_round [dict create]
    foreach offer $offers {
        lassign $offer name master next worth cost
        swap $name $next
        dict set this_round $name [list $master $worth]
    }

    # Paths under their guard give back the round's least worthwhile swaps.
    set given_back 0
    set passes 0
    while {1} {
        incr passes
        set short 0
        set bare 0
        foreach path_end [find_timing_paths -path_delay max -slack_max $guard \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set deficit [expr {[endpoint_guard $endpoint] - [get_property $path_end slack]}]
            if {$deficit <= 0.0} {
                continue
            }
            incr short
            set on_path {}
            set beside {}
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin direction] eq "output"} {
                    set key [get_full_name [get_property $pin instance]]
                    if {$previous ne "" && [dict exists $this_round $key]} {
                        set master [lindex [dict get $this_round $key] 0]
                        set ratio [dict get $step_ratio [lindex [split_master $master] 1]]
                        set gain [expr {($arrival - $previous) * (1.0 - 1.0 / $ratio)}]
                        lappend on_path [list $key $master [lindex [dict get $this_round $key] 1] $gain]
                    }
                    # A swap beside the path changes its load, and its
                    # slower edge can set the slew at a cell on the path.
                    set net [get_nets -quiet -of_objects $pin]
                    if {$net ne ""} {
                        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                            set other [get_full_name [get_property $load instance]]
                            if {[dict exists $this_round $other]} {
                                lappend beside $other
                            }
                        }
                    }
                    lappend beside {*}[side_drivers [get_property $pin instance] [expr {$passes > 8 ? 2 : 1}]]
                }
                set previous $arrival
            }

            if {![llength $on_path] && ![llength $beside]} {
                incr bare
            }

            # Give back until the estimate covers the deficit half again, and
            # the swaps beside the path if those on it cannot.
            set recovered 0.0
            foreach entry [lsort -real -increasing -index 2 $on_path] {
                lassign $entry key master worth gain
                swap $key $master
                dict unset this_round $key
                incr given_back
                set recovered [expr {$recovered + $gain}]
                if {$recovered >= 1.5 * $deficit + 0.5} {
                    break
                }
            }
            if {$recovered < 1.5 * $deficit + 0.5} {
                foreach key [lsort -unique $beside] {
                    if {[dict exists $this_round $key]} {
                        swap $key [lindex [dict get $this_round $key] 0]
                        dict unset this_round $key
                        incr given_back
                    }
                }
            }
        }
        puts "leakage round $round pass $passes: $short short, $bare without a swap of the round on or beside the worst path, $given_back given back"
        if {$short == 0} {
            break
        }
        if {$passes >= 40} {
            # The estimates no longer converge: the whole round goes back.
            dict for {key entry} $this_round {
                swap $key [lindex $entry 0]
                incr given_back
            }
            set this_round [dict create]
            puts "leakage round $round: gave back the whole round after $passes passes"
            break
        }
    }

    # A swapped cell whose output net now breaks a slew, capacitance or
    # fanout limit, or comes within 5% of the slew limit, goes back as well.
    set electrical 0
    dict for {key entry} $this_round {
        lassign [cell_timing [dict get $candidates $key]] slack slew delay
        if {$slew > $slew_cap} {
            swap $key [lindex $entry 0]
            dict unset this_round $key
            incr electrical
        }
    }
    foreach key [electrical_drivers] {
        if {[dict exists $this_round $key]} {
            swap $key [lindex [dict get $this_round $key] 0]
            dict unset this_round $key
            incr electrical
        }
    }
    dict for {key entry} $this_round {
        dict set swapped $key [lindex $entry 0]
    }
    puts "leakage round $round (margin $margin ps): [llength $offers] offered, $given_back given back for setup in $passes passes, $electrical for slew or capacitance, [dict size $this_round] kept, [expr {[clock seconds] - $round_start}] s"
    report_state "after round $round"
}

# Result
set worst [sta::worst_slack -max]
set short [dict size [dict filter [endpoints_below $guard] script {name slack} {expr {$slack < [endpoint_guard $name]}}]]
puts "leakage: worst setup [format %.2f $worst] ps, $short endpoints below their guard"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# What stops further recovery: SLVT cells kept by rule, and those still at
# SLVT by the setup slack through them
dict for {reason value} $kept_leakage {
    puts [format "leakage kept at SLVT (%s): %.4f mW" $reason [expr {$value * 1e-9}]]
}
set bins [dict create]
foreach key [dict keys $candidates] {
    set cell [dict get $candidates $key]
    set master [get_property $cell ref_name]
    if {[lindex [split_master $master] 1] ne "SL"} {
        continue
    }
    set slack [lindex [cell_timing $cell] 0]
    set bin [expr {$slack < 20 ? "below 20 ps" : $slack < 50 ? "20 to 50 ps" : "50 ps and more"}]
    dict set bins $bin [list [expr {[lindex [dict_or $bins $bin {0 0.0}] 0] + 1}] \
                            [expr {[lindex [dict_or $bins $bin {0 0.0}] 1] + [dict get $leakage $master]}]]
}
dict for {bin entry} $bins {
    puts [format "leakage still at SLVT with setup slack %s: %d cells, %.4f mW" $bin {*}[list [lindex $entry 0] [expr {[lindex $entry 1] * 1e-9}]]]
}

set list [open $report_dir/leakage_swaps.txt w]
puts $list "# Cells moved to a higher threshold: instance, release 1.0 master, release 1.1 master"
set moved 0
foreach key [lsort [dict keys $candidates]] {
    set now [get_property [dict get $candidates $key] ref_name]
    if {$now ne [dict get $original $key]} {
        puts $list "$key [dict get $original $key] $now"
        incr moved
    }
}
close $list
set electrical_now [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "leakage: $moved cells listed in $report_dir/leakage_swaps.txt, slew, capacitance and fanout violations $electrical_now"
if {$electrical_now ne $base_electrical} {
    fail "slew, capacitance or fanout violations changed from $base_electrical to $electrical_now"
}
if {$short} {
    fail "$short setup endpoints below their guard"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "leakage: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
