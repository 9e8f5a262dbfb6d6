# Core clock trunk, regional gates at their taps, and the nets for the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A gate and its retiming flop leave their unit's region for the tap in the
# band, which lies outside every region.
proc leave_group {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
}

proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "Cell $master_name not found."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes the name of a cell, which a Verilog netlist would not
# allow.
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Floorplan landmarks
# The trunk runs in the band between the top of the lane row and the top
# strip, and crosses the bus column with no cell inside it.
set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set column_x0 [[$block getCoreArea] xMax]
set column_x1 [[$block getCoreArea] xMin]
foreach region [$block getRegions] {
    if {[string match bus_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            set column_x0 [expr {min($column_x0, [$box xMin])}]
            set column_x1 [expr {max($column_x1, [$box xMax])}]
        }
    }
}
set column_middle [expr {($column_x0 + $column_x1) / 2}]
set trunk_y [expr {$row_top + 3 * $row_height}]
set gate_y [expr {$row_top + 7 * $row_height}]
set free_y [expr {$row_top + 11 * $row_height}]
set edge_clearance [microns 2.0]

# Regional gates and their sinks
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
foreach iterm [$core_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}
if {[llength $gates] != 12} {
    utl::error FLW 961 "Expected 12 regional gates on clk_core, found [llength $gates]."
}

# SRAM clock pins come off their gated nets until the tree is built, so that
# the tree builder does not put them on a macro tree of their own.
set ::sram_clock_pins {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::sram_clock_pins [list [[$iterm getInst] getName] [$iterm getMTerm] [$gated getName]]
        }
    }
}
foreach entry $::sram_clock_pins {
    lassign $entry name mterm net_name
    [[$block findInst $name] findITerm [$mterm getName]] disconnect
}

# Taps
# Each gate's tap lies in the band below the centre of its region's sinks,
# moved out of the bus column where the centre falls inside it.
set taps {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sum 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [[$iterm getInst] getBBox]
            incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
    }
    set x [expr {$sum / max($count, 1)}]
    if {$x > $column_x0 - $edge_clearance && $x < $column_x1 + $edge_clearance} {
        set x [expr {$x < $column_middle ? $column_x0 - $edge_clearance - [microns 3.0] : $column_x1 + $edge_clearance}]
    }
    lappend taps [list $x $gate]
}
set taps [lsort -integer -index 0 $taps]

# Trunk
# A chain of buffers runs out from each side of the column, one for every
# 80 um. The port's wire reaches both first buffers without a cell in the
# column, and each gate hangs on the trunk buffer nearest its tap.
set trunk_master BUFx24_ASAP7_75t_SL
set trunk_pitch [microns 80.0]
set core_x0 [[$block getCoreArea] xMin]
set core_x1 [[$block getCoreArea] xMax]
set ::trunk_buffers {}
foreach side {west east} {
    set step [expr {$side eq "west" ? -$trunk_pitch : $trunk_pitch}]
    set x [expr {$side eq "west" ? $column_x0 - $edge_clearance - [microns 3.0] : $column_x1 + $edge_clearance}]
    set input $core_net
    set index 0
    while {$x >= $core_x0 && $x <= $core_x1 - [microns 3.0]} {
        set buffer [new_cell $trunk_master "clk_core_trunk_${side}_$index" $x $trunk_y]
        [$buffer findITerm A] connect $input
        set output [new_clock_net "clk_core_trunk_net_${side}_$index"]
        [$buffer findITerm Y] connect $output
        lappend ::trunk_buffers [list $x $buffer $output]
        set input $output
        set x [expr {$x + $step}]
        incr index
    }
}

proc nearest_trunk {x} {
    set best ""
    foreach entry $::trunk_buffers {
        lassign $entry position buffer net
        if {$best eq "" || abs($position - $x) < abs([lindex $best 0] - $x)} {
            set best $entry
        }
    }
    return [lindex $best 2]
}

# Gates, retiming flops and free branches at the taps
# The retiming flop sits beside its gate, on the free branch of that tap, so
# that it is clocked at the balanced leaf level. Every other ungated sink of
# clk_core joins the free branch of the nearest tap.
set free_sinks {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && ![string match ICG* [[$inst getMaster] getName]]
        && ![string match clk_core_trunk_* [$inst getName]]} {
        lappend free_sinks $iterm
    }
}
set ::core_tap_nets {}
set tap_index 0
set tap_points {}
foreach tap $taps {
    lassign $tap x gate
    set trunk_net [nearest_trunk $x]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $trunk_net
    leave_group $gate
    $gate setLocation $x $gate_y
    $gate setPlacementStatus PLACED
    lappend ::core_tap_nets [[$gate findITerm GCLK] getNet]

    set enable [[$gate findITerm ENA] getNet]
    set driver [[driver_of $enable] getInst]
    if {[string match INV* [[$driver getMaster] getName]]} {
        leave_group $driver
        $driver setLocation [expr {$x + [microns 1.0]}] $gate_y
        set driver [[driver_of [[$driver findITerm A] getNet]] getInst]
    }
    leave_group $driver
    $driver setLocation $x [expr {$gate_y + 2 * $row_height}]
    $driver setPlacementStatus PLACED

    set free [new_cell BUFx4_ASAP7_75t_SL "clk_core_free_$tap_index" $x $free_y]
    [$free findITerm A] connect $trunk_net
    set free_net [new_clock_net "clk_core_free_net_$tap_index"]
    [$free findITerm Y] connect $free_net
    lappend tap_points [list $x $gate_y $free_net $driver]
    incr tap_index
}
foreach iterm $free_sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach point $tap_points {
        lassign $point x y free_net retiming
        if {$retiming eq $inst} {
            set best $free_net
            break
        }
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $free_net
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $best
}
foreach point $tap_points {
    set free_net [lindex $point 2]
    if {[llength [$free_net getITerms]] > 1} {
        lappend ::core_tap_nets $free_net
    } else {
        set free [[driver_of $free_net] getInst]
        odb::dbInst_destroy $free
        odb::dbNet_destroy $free_net
    }
}
set ::core_tap_net_names [lmap net $::core_tap_nets {$net getName}]
global_connect
detailed_placement
foreach entry $::trunk_buffers {
    [lindex $entry 1] setPlacementStatus FIRM
}
foreach gate $gates {
    $gate setPlacementStatus FIRM
}

# Lane clock taps
# clk_dsp enters at the foot of the bus column. Bus stage 2 sits 240 um up
# the column from the lane mouths and stage 1, so its registers get a tree of
# their own from a second buffer at the foot, and the balancing step then
# brings both trees to one latency. Nearly every clk_dsp register is a port
# register, and the port budgets count from their mean arrival.
set dsp_net [[$block findBTerm clk_dsp] getNet]
set dsp_pin [lindex [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBoxes] 0]
set foot_x [expr {([$dsp_pin xMin] + [$dsp_pin xMax]) / 2}]
set foot_y [expr {[[$block getCoreArea] yMin] + 17 * $row_height}]
set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set dsp_sinks [dict create north {} south {}]
foreach iterm [$dsp_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set part [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "north" : "south"}]
    dict lappend dsp_sinks $part $iterm
}
set ::dsp_tap_net_names {}
foreach part {north south} {
    set buffer [new_cell $trunk_master "clk_dsp_$part" $foot_x $foot_y]
    [$buffer findITerm A] connect $dsp_net
    set net [new_clock_net "clk_dsp_net_$part"]
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $dsp_sinks $part] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::dsp_tap_net_names [$net getName]
}
global_connect
detailed_placement

# Nets for the tree builder
# The core trees start at the taps, the lane clock's at its two buffers at
# the foot of the column, and the register clock's at its port.
set tree_nets [concat $::core_tap_net_names $::dsp_tap_net_names]
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
                         -buf_list $::env(CTS_BUF_LIST) -apply_ndr $::env(CTS_NDR)]
utl::info FLW 962 [format "Core clock trunk: %d buffers, %d taps, %d tree nets, %d SRAM clock pins held back." \
                       [llength $::trunk_buffers] [llength $taps] [llength $tree_nets] [llength $::sram_clock_pins]]
