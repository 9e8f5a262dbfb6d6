# SRAM clock pins on their leaf trees, and the core taps balanced to one latency

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_common.tcl]

# SRAM clock pins
# Each pin gets a buffer of its own, a copy of the driver of its region's
# leaf net nearest to it, fed from the same net as that driver. The pin's
# 25 fF would otherwise double a leaf buffer's load and slow its flops. The
# buffer of an SRAM in the engine's region joins the region's group, because
# a buffer outside the group can't stand there, and legalization put two of
# them in the bus column, 70 um of wire from their pins.
set sram_index 0
foreach entry $::sram_clock_pins {
    lassign $entry name mterm net_name
    set iterm [[$block findInst $name] findITerm [$mterm getName]]
    lassign [centre [$iterm getBBox]] px py
    set best ""
    set best_distance 0
    foreach net [tree_nets [$block findNet $net_name]] {
        set has_register 0
        set driver ""
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "OUTPUT"} {
                set driver [$load getInst]
            } elseif {![clock_cell [$load getInst]]} {
                set has_register 1
            }
        }
        if {!$has_register || $driver eq ""} {
            continue
        }
        lassign [centre [$driver getBBox]] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 963 "No leaf net for the clock pin of $name under $net_name."
    }
    set leaf_driver ""
    foreach load [$best getITerms] {
        if {[$load getIoType] eq "OUTPUT"} {
            set leaf_driver [$load getInst]
        }
    }
    if {![clock_cell $leaf_driver]} {
        $iterm connect $best
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clk_sram_$sram_index"]
    set group [engine_group_at {*}[centre [[$block findInst $name] getBBox]]]
    if {$group ne ""} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set px [expr {min(max($px, [$box xMin]), [$box xMax] - 2 * [[$buffer getMaster] getWidth])}]
        set py [expr {min(max($py, [$box yMin]), [$box yMax] - 2 * [[$buffer getMaster] getHeight])}]
        $group addInst $buffer
    }
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    set sram_net [odb::dbNet_create $block "clk_sram_net_$sram_index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    incr sram_index
}
utl::info FLW 964 "SRAM clock pins hung on leaf nets: [llength $::sram_clock_pins]."

# Balance
# Each tap's tree gets delay cells at its root until its mean latency is
# within a few ps of the latest tap of its clock. The latency is read at SS with the
# placement's wire estimate, as repair reads it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set delay_master BUFx4_ASAP7_75t_L
set tolerance 6.0
set pending [dict create]
set tap_groups [dict create core $::core_tap_net_names dsp $::dsp_tap_net_names]
set tap_sinks [dict create]
dict for {group net_names} $tap_groups {
    foreach net_name $net_names {
        dict set tap_sinks $net_name [tree_sinks [$block findNet $net_name]]
    }
}

proc mean_latencies {tap_sinks} {
    set result [dict create]
    dict for {net_name sinks} $tap_sinks {
        set sum 0.0
        set count 0
        foreach name $sinks {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$count > 0} {
            dict set result $net_name [expr {$sum / $count}]
        }
    }
    return $result
}

# The target is the latest tap's mean at the start, and each round adds the
# cells that the measured delay of one cell says are still missing, so the
# taps approach the target from below.
set added 0
set cell_delay 26.0
set target ""
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set latencies [mean_latencies $tap_sinks]
    if {$target eq ""} {
        set target [dict create]
        dict for {group net_names} $tap_groups {
            set latest 0.0
            foreach net_name $net_names {
                set latest [expr {max($latest, [dict get $latencies $net_name])}]
            }
            foreach net_name $net_names {
                dict set target $net_name $latest
            }
        }
    }
    set changed 0
    dict for {net_name latency} $latencies {
        set deficit [expr {[dict get $target $net_name] - $latency}]
        utl::info FLW 965 [format "Round %d: tap %s mean latency %.1f ps, %.1f ps short of %.1f ps." \
                               $round $net_name $latency $deficit [dict get $target $net_name]]
        if {$deficit <= $tolerance} {
            continue
        }
        set cells [expr {int(floor(($deficit + $tolerance / 2) / $cell_delay))}]
        for {set index 0} {$index < $cells} {incr index} {
            insert_buffer -net $net_name -buffer_cell $delay_master \
                -buffer_name "clk_delay_$added" -net_name "clk_delay_net_$added"
            incr added
        }
        if {$cells > 0} {
            dict set pending $net_name [list $latency $cells]
            set changed 1
        }
    }
    if {!$changed} {
        break
    }

    # Delay of one cell, from what the last round's cells gave
    estimate_parasitics -placement
    set latencies [mean_latencies $tap_sinks]
    set gained 0.0
    set count 0
    dict for {net_name entry} $pending {
        lassign $entry before cells
        set gained [expr {$gained + ([dict get $latencies $net_name] - $before)}]
        incr count $cells
    }
    set pending [dict create]
    if {$count > 0 && $gained > 0} {
        set cell_delay [expr {$gained / $count}]
    }
}
utl::info FLW 966 "Delay cells added at the taps: $added."
global_connect
detailed_placement
