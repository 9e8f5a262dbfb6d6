# Taps and end caps

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Narrow rows
# Rows in the lane channels are under 14 um long, where the tap step may
# leave a row without a tap. Every row is checked here, and a tap is added
# wherever a site lies more than 25 um from the nearest tap in its row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {25 * $dbu}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y [list $x [expr {$x + [$tap_master getWidth]}]]
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans {}
    if {[dict exists $taps_by_row $y]} {
        foreach span [lsort -integer -index 0 [dict get $taps_by_row $y]] {
            lassign $span x0 x1
            if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
                lappend spans $span
            }
        }
    }

    # Walk the row and fill every stretch that lies out of reach
    set reached [$box xMin]
    set site [[$row getSite] getWidth]
    set width [$tap_master getWidth]
    lappend spans [list [expr {[$box xMax] + $reach}] [expr {[$box xMax] + $reach}]]
    foreach span $spans {
        lassign $span x0 x1
        while {$x0 - $reach > $reached} {
            set x [expr {min($reached + $reach, [$box xMax] - $width)}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            set tap [odb::dbInst_create $block $tap_master "TAP_channel_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $y
            $tap setPlacementStatus LOCKED
            set reached [expr {$x + $width + $reach}]
            incr added
        }
        set reached [expr {max($reached, $x1 + $reach)}]
    }
}
global_connect
utl::info FLW 920 "Taps added in rows that the tap step left out of reach: $added."
