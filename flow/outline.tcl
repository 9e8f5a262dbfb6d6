# Die and core outline from the lane row's width and the netlist's area

set block [ord::get_db_block]

# The flow's repair in this stage runs before it bars any cell, so the list
# is applied here.
set_dont_use $::env(DONT_USE_CELLS)

set lane_master [[ord::get_db] findMaster fakeram7_2048x39]
set site_width 0.054

# Areas
set row_macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq [$lane_master getName]} {
            incr row_macros
        }
        continue
    }

    # Flops are counted at the area of the scan twin that replaces them.
    if {[regexp {^DFF([HL])QN?(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [[ord::get_db] findMaster SDF$edge$drive$suffix]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set dbu [$block getDbUnitsPerMicron]
set macro_width [expr {double([$lane_master getWidth]) / $dbu}]
set channels [expr {$row_macros / 2 + 1}]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set area [expr {$cell_area + $macro_area}]

# Core width
# Twice the height at the target utilization, unless the lane row needs more:
# seventeen upright 2048x39 macros, a channel of at least the set width for
# each lane and the generator, and the bus column. The channels take up
# whatever the outline gives beyond that.
set row_width [expr {$row_macros * $macro_width + $channels * $::env(LANE_CHANNEL_WIDTH) \
                     + $::env(BUS_COLUMN_WIDTH)}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
} else {
    set core_width [expr {max($row_width, sqrt($::env(OUTLINE_ASPECT) * $area / $utilization))}]
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# Core height
# Rounded up to eight rows (2.16 um), a multiple of the M4 pitch too, so that
# macros flush with either core edge keep their pins on track.
set band 2.16
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_height [expr {$area / $utilization / $core_width}]
}
set core_height [expr {ceil($core_height / $band - 1e-6) * $band}]

set margin $band
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%, aspect %.2f" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
          [expr {$die_width / $die_height}]]
