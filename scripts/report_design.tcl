# Utilization, SLVT share and regional gating of a placed or routed design

# Targets
set target(slvt_pct) 28.0    ;# most SLVT cells, % of standard cells
set target(gated_pct) 90.0   ;# fewest gated clk_core flops, %
set gated_clock clk_core

source [file join [file dirname [info script]] report_common.tcl]

# Design
# The slow Liberty only tells cell kinds apart, so no SDC is read.
read_corner [env_or REPORT_CORNER slow]
read_cell_kinds
set source [read_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    give_up "$source has no core area"
}

# Areas and cell counts
# Taps, fillers and decaps (CORE WELLTAP and CORE SPACER in the LEF) are
# physical only, so they count neither in the utilization nor among the cells.
set physical_types {CORE_WELLTAP CORE_SPACER}
set cells 0
set slvt_cells 0
set macros 0
set physical 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in $physical_types} {
        incr physical
        set physical_area [expr {$physical_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
if {$cells == 0} {
    give_up "$source has no standard cells"
}

say "Design $source"
say ""
row "%-34s %8s %12s %7s" "" count "area um2" "% core"
row "%-34s %8d %12.1f %7s" "standard cells" $cells $cell_area [percent $cell_area $core_area]
row "%-34s %8d %12.1f %7s" "macros" $macros $macro_area [percent $macro_area $core_area]
row "%-34s %8d %12.1f %7s" "taps, fillers and decaps" $physical $physical_area [percent $physical_area $core_area]
row "%-34s %8s %12.1f" "core" "" $core_area
say "Utilization (standard cells and macros over the core, physical cells left out): [percent [expr {$cell_area + $macro_area}] $core_area]%"
say "SLVT (master ending in _SL): $slvt_cells of $cells standard cells, [percent $slvt_cells $cells]%"
say ""

# Gated share
# A sink of the gated clock is gated when a regional gate lies between it
# and the clock port. The target counts flops only. SRAM clock pins are
# counted on a row of their own and, for reference, together with the flops.
set count [dict create]
set untraced 0
set ungated [dict create]
set ungated_parts [dict create]
foreach sink [clock_sinks] {
    lassign $sink pin iterm instance kind
    lassign [clock_source [$iterm getNet]] port gates inversions
    if {$port eq ""} {
        incr untraced
    }
    if {$port ne $gated_clock} {
        continue
    }
    set gated 0
    foreach gate $gates {
        if {[gate_region [plain $gate]] ne ""} {
            set gated 1
        }
    }
    dict incr count "$kind total"
    if {$gated} {
        dict incr count "$kind gated"
    } elseif {$kind eq "flop"} {
        set parts [split $instance .]
        set unit [lindex $parts 0]
        set part [expr {[llength $parts] > 2 ? [lindex $parts 1] : "own"}]
        dict incr ungated $unit
        set before [expr {[dict exists $ungated_parts $unit $part] ? [dict get $ungated_parts $unit $part] : 0}]
        dict set ungated_parts $unit $part [expr {$before + 1}]
    }
}
foreach key {"flop total" "flop gated" "sram total" "sram gated"} {
    if {![dict exists $count $key]} {
        dict set count $key 0
    }
}
set flops [dict get $count "flop total"]
set gated_flops [dict get $count "flop gated"]
set srams [dict get $count "sram total"]
set gated_srams [dict get $count "sram gated"]
if {$flops == 0} {
    give_up "no flop is clocked from $gated_clock"
}

say "Sinks of $gated_clock behind a regional gate"
row "%-26s %8s %8s %8s" "" gated total "% gated"
row "%-26s %8d %8d %8s" flops $gated_flops $flops [percent $gated_flops $flops]
row "%-26s %8d %8d %8s" "SRAM clock pins" $gated_srams $srams [expr {$srams ? [percent $gated_srams $srams] : "-"}]
row "%-26s %8d %8d %8s" "flops and SRAM clock pins" [expr {$gated_flops + $gated_srams}] [expr {$flops + $srams}] \
    [percent [expr {$gated_flops + $gated_srams}] [expr {$flops + $srams}]]
say ""
if {$untraced} {
    say "$untraced register clock pins reach no port through buffers, inverters and gates, and are not counted"
}
say "Ungated flops of $gated_clock by unit (first part of the name), with the next level below it"
foreach unit [lsort -dictionary [dict keys $ungated]] {
    set detail {}
    dict for {part number} [dict get $ungated_parts $unit] {
        lappend detail "$part $number"
    }
    row "  %-16s %6d  %s" $unit [dict get $ungated $unit] [join [lsort -dictionary $detail] ", "]
}
say ""

# Results
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
result slvt_share [expr {$slvt_share <= $target(slvt_pct)}] \
    "[format %.2f $slvt_share]% of standard cells are SLVT (at most $target(slvt_pct)%)"
set gated_share [expr {100.0 * $gated_flops / $flops}]
result gated_share [expr {$gated_share >= $target(gated_pct)}] \
    "[format %.2f $gated_share]% of $gated_clock flops behind a regional gate (at least $target(gated_pct)%)"

finish $source
