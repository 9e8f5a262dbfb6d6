# Holds the placed design and the flow's settings to the floorplan and scan targets

# Design
# The placed database of the flow, or a DEF named by CHECK_DEF.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    set source $::env(RESULTS_DIR)/3_place.odb
    read_db $source
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

# Outline and utilization
# A rectangle about twice as wide as tall. Placed utilization, macros
# included, lies between the outline's target and a ceiling of 72%, which
# leaves the clock tree and hold repair their room.
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {$aspect >= 1.9 && $aspect <= 2.1}] \
    "die [microns [$die dx]] x [microns [$die dy]] um, aspect [format %.2f $aspect] (1.9 to 2.1)"

set used 0.0
set placed 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr total
    if {[$inst isPlaced]} {
        incr placed
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result utilization [expr {$utilization <= 72.0 && $utilization >= $::env(OUTLINE_UTILIZATION) - 2}] \
    "[format %.1f $utilization]% of the core (from $::env(OUTLINE_UTILIZATION)% at the outline to 72%)"
result placed [expr {$placed == $total}] "$placed of $total instances placed"

# Macros
# Every macro upright or flipped, never turned by 90 degrees, and every
# 2048x39 flush with the south core edge.
set lane_banks [dict create]
set engine_banks [dict create]
set bad_orient {}
set off_edge {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend bad_orient "$name [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            lappend off_edge $name
        }
        if {[regexp {lane\\?\[(\d+)\\?\][./]u_avg[./]u_bank(\d+)} $name -> lane bank]} {
            dict set lane_banks $lane $bank $inst
        }
    } elseif {[regexp {engine\\?\[(\d+)\\?\]} $name -> engine]} {
        dict lappend engine_banks $engine $inst
    }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] \
    [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "all R0, R180, MX or MY"}]
result lane_row [expr {[llength $off_edge] == 0 && [dict size $lane_banks] == 8}] \
    "[dict size $lane_banks] lane slots, [llength $off_edge] 2048x39 macros off the south core edge"

# Lane slots and channels
# The left macro of a lane is mirrored and the right one upright, so that both
# face the channel between them.
set channels [dict create]
set slot_faults {}
foreach lane [lsort -integer [dict keys $lane_banks]] {
    set left [dict get $lane_banks $lane 0]
    set right [dict get $lane_banks $lane 1]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"
        || [[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
        lappend slot_faults $lane
    }
    dict set channels $lane [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
result lane_slots [expr {[llength $slot_faults] == 0}] \
    [expr {[llength $slot_faults] ? "lanes $slot_faults do not face their channel" : "every lane faces its channel"}]

# Fences and keep-outs
# rx_data_pipe has two exclusive fences, each member lies inside its own, and
# no other logic cell sits in the bus column. Clock and repair buffers and
# taps may.
set column_x0 [$core xMax]
set column_x1 [$core xMin]
set outside {}
set intruders {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if {[string match bus_* [$region getName]]} {
        foreach box $boxes {
            set column_x0 [expr {min($column_x0, [$box xMin])}]
            set column_x1 [expr {max($column_x1, [$box xMax])}]
        }
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            lassign [$inst getLocation] x y
            set inside 0
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend outside [$inst getName]
            }
        }
    }
}
set bus_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre <= $column_x0 || $centre >= $column_x1} {
        continue
    }
    if {[regexp {^u_rx_pipe[./]} [$inst getName]]} {
        incr bus_cells
    } elseif {![regexp {^(BUF|INV|HB|CKINV|TAPCELL)} [$master getName]]} {
        lappend intruders "[$inst getName] ([$master getName])"
    }
}
result fences [expr {[llength $outside] == 0 && $bus_cells > 0}] \
    "[llength $outside] members outside their region, $bus_cells bus cells in the column [microns $column_x0] to [microns $column_x1] um"
result bus_column [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] other cells, such as [lindex $intruders 0]" : "only bus cells, buffers and taps"}]

set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set crowded 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
            && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            incr crowded
            break
        }
    }
}
result macro_halo [expr {$crowded == 0}] "$crowded cells within [microns $halo] um beside a macro"

# Pins
# Each group on its edge and, where the floorplan says so, within its span.
# Signal pins stay on M3 to M7, on the layers that run across their edge.
set pin_faults {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend pin_faults "$name unplaced"
        continue
    }
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge other
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    }
    set want_edge west
    set span {}
    if {[regexp {^lane_\w+\[(\d+)\]$} $name -> bit]} {
        set want_edge south
        set width [dict get {lane_sample_valid 1 lane_sample 8 lane_phase 13 lane_preset_req 1 lane_preset_taps 35 lane_preset_ack 1} \
                       [lindex [split $name \[] 0]]
        set lane [expr {$bit / $width}]
        if {[dict exists $channels $lane]} {
            set span [dict get $channels $lane]
        }
    } elseif {[string match rx_data_in* $name] || $name in {clk_dsp rst_dsp_n}} {
        set want_edge south
        set span [list $column_x0 $column_x1]
    } elseif {[string match rx_data_out* $name]} {
        set want_edge north
        set span [list $column_x0 $column_x1]
    } elseif {$name in {clk_core rst_core_n}} {
        set want_edge north
        set span [list [expr {$middle - 5 * $dbu}] [expr {$middle + 5 * $dbu}]]
    }
    set layers [expr {$want_edge eq "west" ? {M4 M6} : {M3 M5 M7}}]
    if {$edge ne $want_edge || $layer ni $layers
        || ($span ne {} && ($x < [lindex $span 0] || $x > [lindex $span 1]))} {
        lappend pin_faults "$name $edge $layer [microns $x]"
    }
}
result pins [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] misplaced, such as [lrange $pin_faults 0 2]" : "every port on its edge, span and layer"}]

# Lane order
# The lanes' channels, and so their ports, run west to east in lane order.
set order [lsort -integer -index 1 [lmap {lane span} $channels {list $lane [lindex $span 0]}]]
result lane_order [expr {[lmap entry $order {lindex $entry 0}] eq [lsort -integer [dict keys $channels]]}] \
    "channels from west: [lmap entry $order {lindex $entry 0}]"

# Routing layers and supply pins
# Signals route on M2 to M7, as the limits file sets, and the supply pins
# are on M9.
set limits [open [file join [file dirname [info script]] .. signoff sarez_lto.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
result routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [pin_box $bterm] ne ""} {
        lappend supply_layers [[[pin_box $bterm] getTechLayer] getName]
    } else {
        lappend supply_layers none
    }
}
result supply_pins [expr {$supply_layers eq {M9 M9}}] "VDD and VSS pins on $supply_layers"

# Scan chains
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], inside one
# clock domain as the constraints assign it, covers every scan flop once, is
# within one flop of the other chains of its domain, and does not end on the
# first stage of a synchronizer. scan_en reaches every SE pin through buffers.
source [file join [file dirname [info script]] .. constraints scan_chains.tcl]

proc root_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# The next flop of a chain, or its scan_out port, past any buffers that
# repair put on the way
proc next_in_chain {net output} {
    set frontier [list $net]
    for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
        set following {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
            }
            if {[lsearch [$net getBTerms] $output] >= 0} {
                return port
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend following $out
                    }
                }
            }
        }
        set frontier $following
    }
    return ""
}

set chained [dict create]
set chain_faults {}
set lengths [dict create]
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        set output [$block findBTerm "scan_out\[$chain\]"]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        set next ""
        while {$net ne "NULL"} {
            set next [next_in_chain $net $output]
            if {$next eq "" || $next eq "port"} {
                break
            }
            if {[dict exists $chained $next]} {
                lappend chain_faults "chain $chain loops at [$next getName]"
                break
            }
            dict set chained $next $chain
            incr length
            set domain [root_port [[$next findITerm CLK] getNet]]
            if {$domain ne $clock} {
                lappend chain_faults "chain $chain ($clock) holds [$next getName] of '$domain'"
            }
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {$next ne "port"} {
            lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
        }
        if {$last ne "" && [regexp {[./]stage1(\$|$)} [$last getName]] && ![regexp {^u_rx_pipe[./]} [$last getName]]} {
            lappend chain_faults "chain $chain ends on [$last getName]"
        }
        dict lappend lengths $clock $length
    }
}
set spread {}
dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    lappend spread "$clock [lindex $counts 0] to [lindex $counts end]"
    if {[lindex $counts end] - [lindex $counts 0] > 1} {
        lappend chain_faults "$clock chains from [lindex $counts 0] to [lindex $counts end] flops"
    }
}
if {[dict size $chained] != $scan_flops} {
    lappend chain_faults "[dict size $chained] of $scan_flops scan flops in chains"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, such as [lrange $chain_faults 0 2]" : "[dict size $chained] flops, [join $spread {, }]"}]

set unreached 0
foreach inst [dict keys $chained] {
    if {[root_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr unreached
    }
}
result scan_enable [expr {$unreached == 0 && $scan_flops > 0}] "$unreached scan flops whose SE does not come from scan_en"

puts "$source: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
