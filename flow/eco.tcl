# Last repairs on the routed design
set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_4_routed.sdc
source [file join $flow_dir clock_common.tcl]
set block [ord::get_db_block]

# Constraints as sign-off reads them, on extracted wires
# The SPEF is read for each corner on its own, because one read for both left
# the fast corner's hold a few ps off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source [file join $flow_dir layer_rc.tcl]
define_process_corner -ext_model_index 0 X
set_dont_use $::env(DONT_USE_CELLS)

# The wires are extracted by OpenROAD from a DEF of the database, as the
# leakage stage and sign-off extract them. The layout tool's own extraction
# read the engine's clock tree up to 58 ps later than sign-off, so the tap
# balance below left the engine's registers 76 ps ahead of the latest lane
# sink.
proc extract {} {
    set def $::env(RESULTS_DIR)/5_4_eco_extract.def
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash \
        [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
    file delete $def
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    report_worst_slack -max
    report_worst_slack -min
}

# Cells as they stand before an edit
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Legalize and route what an edit changed
# Only new and resized cells move, because legalization would otherwise
# push their neighbours aside and throw away the wires of every net around
# them. New cells in the engine's region join its group, but none joins the
# bus fences, which are full by now: two slew buffers that did were placed
# 90 um from their nets. Each net whose pins changed or moved loses its
# wires and is routed again.
proc route_changes {before label} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source [file join $::flow_dir engine_members.tcl]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [dict create]
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        if {![dict exists $before $name]} {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $::eco_nets {
        dict set touched [$net getName] $net
    }
    set ::eco_nets {}
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 970 "ECO $label: $added cells added, [dict size $touched] nets routed again."
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${label}_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

extract
report_check_types -max_slew -max_capacitance -violators

# Clock balance
# The taps were balanced on the placement's wire estimate, and the routed
# trees came out up to 40 ps apart. Each tap's registers are brought to one
# target by adding delay cells after its gate, or taking out some of those
# that the tree step put there. A tap is judged by the middle of its
# registers' range, because the skew limit is over every sink and the
# engine's tree alone spreads over 30 ps. The target is the one that the
# whole cells reach most closely. An SRAM clock pin later than its tap's
# registers by more than half a cell's delay moves up one level of its tree.
#
# A gate that drives a long wire to its tree is slow, and a delay cell put
# beside it takes that wire over and makes the tap earlier (the engine's
# gate lost 33 ps so), so each round is routed and extracted again and the
# taps that are still off the target are corrected, up to three rounds.
set delay_master BUFx4_ASAP7_75t_L
set cell_delay $::env(ECO_DELAY_CELL_PS)

proc clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match clk_core_free_* [$inst getName]]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            lappend taps [[$inst findITerm $output] getNet]
        }
    }
    return $taps
}

proc delay_chain {net} {
    set chain {}
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![regexp {^clk_(eco_)?delay_} [[[lindex $loads 0] getInst] getName]]} {
            return $chain
        }
        set cell [[lindex $loads 0] getInst]
        lappend chain $cell
        set net [[$cell findITerm Y] getNet]
    }
}

# Middle of each tap's register range, its delay chain, and its SRAM pins
# with the registers' mean
proc tap_arrivals {} {
    set block [ord::get_db_block]
    set taps [dict create]
    foreach net [clock_taps] {
        set arrivals {}
        set pins {}
        foreach name [tree_sinks $net] {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                continue
            }
            if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} {
                lappend pins [list $name $arrival]
            } else {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] > 0} {
            set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            dict set taps [$net getName] [list $middle [delay_chain $net] $pins $mean]
        }
    }
    return $taps
}

proc cells_for {middle target cell_delay available} {
    return [expr {max(-$available, round(($target - $middle) / $cell_delay))}]
}

proc adjust_taps {taps target cell_delay delay_master} {
    set changed 0
    dict for {net_name tap} $taps {
        lassign $tap middle chain
        set cells [cells_for $middle $target $cell_delay [llength $chain]]
        utl::info FLW 971 [format "Tap %s: registers' middle arrival %.1f ps, %+d delay cells." $net_name $middle $cells]
        for {set index 0} {$index < $cells} {incr index} {
            insert_buffer -net $net_name -buffer_cell $delay_master \
                -buffer_name "clk_eco_delay_$::delay_cells" -net_name "clk_eco_delay_net_$::delay_cells"
            incr ::delay_cells
            incr changed
        }
        foreach cell [lrange $chain 0 [expr {-$cells - 1}]] {
            set input [[$cell findITerm A] getNet]
            set output [[$cell findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            lappend ::eco_nets $input
            incr ::removed
            incr changed
        }
    }
    return $changed
}

proc move_sram_pins {taps cell_delay} {
    set block [ord::get_db_block]
    set moved 0
    dict for {net_name tap} $taps {
        lassign $tap middle chain pins mean
        foreach entry $pins {
            lassign $entry name arrival
            set late [expr {$arrival - $mean}]
            if {$late < $cell_delay / 2.0} {
                continue
            }
            set pin_net [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet]
            set driver ""
            foreach iterm [$pin_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set input [$driver findITerm A]
            set parent ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set parent [$iterm getInst]
                }
            }
            if {$parent eq "" || ![string match clkbuf_* [$parent getName]]} {
                continue
            }
            set upper [[$parent findITerm A] getNet]
            lappend ::eco_nets [$input getNet] $upper
            $input disconnect
            $input connect $upper
            utl::info FLW 972 [format "SRAM clock pin %s: %.1f ps after its tap's registers, moved up to %s." \
                                   $name $late [$upper getName]]
            incr moved
        }
    }
    return $moved
}

set taps [tap_arrivals]
set middles [lmap {net_name tap} $taps {lindex $tap 0}]
set low [tcl::mathfunc::min {*}$middles]
set high [tcl::mathfunc::max {*}$middles]
set best ""
for {set target $low} {$target <= $high + $cell_delay} {set target [expr {$target + 0.5}]} {
    set worst 0.0
    dict for {net_name tap} $taps {
        lassign $tap middle chain
        set cells [cells_for $middle $target $cell_delay [llength $chain]]
        set worst [expr {max($worst, abs($middle + $cells * $cell_delay - $target))}]
    }
    if {$best eq "" || $worst < [lindex $best 1] - 1.0} {
        set best [list $target $worst]
    }
}
lassign $best target residual
utl::info FLW 973 [format "Clock balance: tap middles %.1f to %.1f ps, target %.1f ps, within %.1f ps of it." \
                       $low $high $target $residual]

set delay_cells 0
set removed 0
for {set round 1} {$round <= 3} {incr round} {
    set before [snapshot]
    set ::eco_nets {}
    remove_fillers
    global_route -start_incremental
    set changed [adjust_taps $taps $target $cell_delay $delay_master]
    if {$round == 1} {
        incr changed [move_sram_pins $taps $cell_delay]
    }
    utl::info FLW 974 "Clock balance round $round: $changed changes, $delay_cells delay cells added and $removed taken out so far."
    route_changes $before clock_$round
    extract
    if {$changed == 0} {
        break
    }
    set taps [tap_arrivals]
}

# Ports, limits and timing
# Repair after placement can still take out an input port's buffer, so the
# ports are checked again first. Then slew and capacitance, hold at the
# fast corner, and any setup that these cost. The port buffers may be sized
# for the limits, and are held again for timing repair, which could take
# them out. The bus ports' nets and the cells on them are held for timing
# repair too, because rerouting the bus pins' wires at the die's edge left
# the router hundreds of violations there.
#
# Sign-off judges the limits with the scan enable's case analysis off. With
# it on, the timer gave the scan enable's tree no input slew and read 283 ps
# at a bus stage 1 flop where sign-off read 492 ps, so repair reads it off
# too.
proc repair_limits {} {
    set port_buffers [get_cells -quiet input*]
    unset_dont_touch $port_buffers
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 5 -cap_margin 5
    set_case_analysis 0 [get_ports scan_en]
    set_dont_touch $port_buffers
}

proc hold_bus_ports {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![string match rx_data_* [$bterm getName]]} {
            continue
        }
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

set before [snapshot]
remove_fillers
global_route -start_incremental
source [file join $flow_dir port_buffers.tcl]
repair_limits
hold_bus_ports
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
repair_timing -setup -setup_margin 0 -skip_pin_swap
route_changes $before timing

# Limits once more
# A buffer that the first round put on a long net can still see a slow edge
# once it is routed.
extract
set before [snapshot]
global_route -start_incremental
repair_limits
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
route_changes $before limits

# Fill and the final timing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
