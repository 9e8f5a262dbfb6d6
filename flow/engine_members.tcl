# New cells in the engine's region join its group
# The detailed placer keeps every cell outside a group out of a region, so a
# buffer that repair or the tree builder puts among the engine's cells is
# pushed to the region's edge. The engine's leaf clock buffers ended up in one
# row under the region, 100 um of wire from their flops, and broke the clock
# slew limit. Each such cell joins the engine's group where it stands, and a
# tree buffer that legalization has already pushed out goes back to the middle
# of its loads first, leaves before the levels above them.
set block [ord::get_db_block]

proc engine_group_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        if {![string match engine* [$region getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return [[ord::get_db_block] findGroup [$region getName]]
            }
        }
    }
    return ""
}

proc movable_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE" && [$inst getGroup] eq "NULL"
                  && ![$inst isFixed] && ![string match TAPCELL* [$master getName]]}]
}

# Tree buffers, by height above the registers
proc tree_height {inst} {
    if {[dict exists $::tree_heights $inst]} {
        return [dict get $::tree_heights $inst]
    }
    set height 0
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            set load_inst [$load getInst]
            if {[$load isInputSignal] && [string match clkbuf_* [$load_inst getName]]} {
                set height [expr {max($height, [tree_height $load_inst] + 1)}]
            }
        }
    }
    dict set ::tree_heights $inst $height
    return $height
}

set ::tree_heights [dict create]
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [movable_cell $inst]} {
        lappend tree_buffers [list [tree_height $inst] $inst]
    }
}

set moved 0
foreach entry [lsort -integer -index 0 $tree_buffers] {
    set inst [lindex $entry 1]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            set box [$load getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set group [engine_group_at $x $y]
    if {$group ne ""} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        $group addInst $inst
        incr moved
    }
}

# Other cells that stand inside the region
set joined 0
foreach inst [$block getInsts] {
    if {![movable_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    set group [engine_group_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne ""} {
        $group addInst $inst
        incr joined
    }
}
utl::info FLW 955 "Cells that joined the engine's group: $moved tree buffers moved back, $joined in place."
