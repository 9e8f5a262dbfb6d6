# Setup repair with ideal clocks, before the tree
# The flow's detailed placement step bars no cells of its own, so the list is
# applied again before this repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, and repair leaves such a
# port's net unbuffered, so its 22,000 scan enables got no tree. With the
# case analysis in place the timer also gave the tree no input slew, and its
# buffers came out too small for sign-off, which judges the limits with it
# off. Repair here runs with it off as well.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
source [file join [file dirname [info script]] group_members.tcl]
detailed_placement

# Bus column
# The soft blockage keeps other logic out of the column in global placement
# only. Legalization after repair can still drop a cell there, such as the
# correlator's broadcast flops that feed engines on both sides. Each such cell
# is fixed on the nearest row outside the column while the rest is legalized,
# because legalization alone put some of them straight back.
set block [ord::get_db_block]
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
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {taken y x0 x1} {
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 1
            }
        }
    }
    return 0
}

# Taps and end caps are fixed, and every cell keeps one free site of padding
# on each side.
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
    }
}

set evicted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^u_rx_pipe[./]} [$inst getName]]
        || [regexp {^(BUF|INV|HB|CKINV|TAPCELL)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre <= $column_x0 || $centre >= $column_x1} {
        continue
    }
    set width [$master getWidth]
    set best ""
    foreach span [dict get $rows [$box yMin]] {
        lassign $span x0 x1
        foreach {start step} [list [expr {min($x1, $column_x0) - $width}] [expr {-$site}] [expr {max($x0, $column_x1)}] $site] {
            set x [expr {$x0 + (($start - $x0) / $site) * $site}]
            while {$x >= $x0 && $x + $width <= $x1 && [overlaps $taken [$box yMin] $x [expr {$x + $width}]]} {
                incr x $step
            }
            if {$x >= $x0 && $x + $width <= $x1 && ($x + $width <= $column_x0 || $x >= $column_x1)
                && ($best eq "" || abs($x - $centre) < abs($best - $centre))} {
                set best $x
            }
        }
    }
    if {$best ne ""} {
        dict lappend taken [$box yMin] [list [expr {$best - $site}] [expr {$best + $width + $site}]]
        $inst setLocation $best [$box yMin]
        $inst setPlacementStatus FIRM
        lappend evicted $inst
    }
}
detailed_placement
foreach inst $evicted {
    $inst setPlacementStatus PLACED
}
utl::info FLW 940 "Cells moved out of the bus column: [llength $evicted]."
check_placement -verbose
