# Macros, fences, blockages and pins of sarez_lto

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [expr {round(0.054 * $dbu)}]

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Macros by master and name
set lane_master [[ord::get_db] findMaster fakeram7_2048x39]
set engine_master [[ord::get_db] findMaster fakeram7_128x64]
set lane_banks [dict create]
set engine_banks [dict create]
set generator_macro ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {$master eq $lane_master} {
        if {[regexp {lane\\?\[(\d+)\\?\][./]u_avg[./]u_bank(\d+)} $name -> lane bank]} {
            dict set lane_banks $lane $bank $inst
        } elseif {[regexp {u_gen[./]} $name]} {
            set generator_macro $inst
        } else {
            utl::error FLW 910 "Macro $name belongs to no lane and not to the generator."
        }
    } elseif {$master eq $engine_master} {
        if {![regexp {engine\\?\[(\d+)\\?\][./]u_engine[./]u_bank(\d+)} $name -> engine bank]} {
            utl::error FLW 911 "Macro $name belongs to no engine."
        }
        dict set engine_banks $engine $bank $inst
    }
}
set lanes [lsort -integer [dict keys $lane_banks]]
set engines [lsort -integer [dict keys $engine_banks]]
if {$generator_macro eq ""} {
    utl::error FLW 912 "The generator's list macro was not found."
}

# Lane row
# From west: the generator's macro facing its channel, then lanes 0 to 3, the
# bus column, and lanes 4 to 7. Each lane is a mirrored macro (pins east), a
# channel, and an upright one (pins west), flush with the south core edge.
set macro_width [$lane_master getWidth]
set macro_pitch [expr {int(ceil(double($macro_width) / $site_width)) * $site_width}]
set macro_height [$lane_master getHeight]
set column_width [to_dbu $::env(BUS_COLUMN_WIDTH)]
set row_macros [expr {2 * [llength $lanes] + 1}]

# Neighbouring lanes' macros stand back to back, where their M4 edge shapes
# came 28 nm apart and broke the spacing rule. Four sites between them clear
# it.
set macro_gap [expr {4 * $site_width}]
set row_gaps [expr {[llength $lanes] - 2}]
set channel_width [expr {($core_x1 - $core_x0 - $row_macros * $macro_pitch - $row_gaps * $macro_gap - $column_width) \
                         / ([llength $lanes] + 1) / $site_width * $site_width}]

# The channels are whole sites wide, and the column takes what is left over.
set column_width [expr {$core_x1 - $core_x0 - $row_macros * $macro_pitch - $row_gaps * $macro_gap \
                        - ([llength $lanes] + 1) * $channel_width}]

set x $core_x0
place_fixed $generator_macro $x $core_y0 MY
set x [expr {$x + $macro_pitch + $channel_width}]
set channels [dict create]
foreach lane $lanes {
    if {$lane == [llength $lanes] / 2} {
        set column_x0 $x
        set x [expr {$x + $column_width}]
        set column_x1 $x
    } elseif {$lane > 0} {
        set x [expr {$x + $macro_gap}]
    }
    place_fixed [dict get $lane_banks $lane 0] $x $core_y0 MY
    set x [expr {$x + $macro_pitch}]
    dict set channels $lane [list $x [expr {$x + $channel_width}]]
    set x [expr {$x + $channel_width}]
    place_fixed [dict get $lane_banks $lane 1] $x $core_y0 R0
    set x [expr {$x + $macro_pitch}]
}
set row_top [expr {$core_y0 + $macro_height}]

# Top strip
# A band above the lane row is left free for the core clock trunk and the
# lanes' regional gates. Each engine gets an inclusive region sized from its
# cell area, holding its four 128x64 macros in two facing pairs flush with the
# north core edge. A pair shares a channel of 10.8 um for its 276 pins. The
# first half of the engines sits west of the column against it and the rest at
# the east end, which leaves the west end to the register block and the space
# east of the column to the correlator and sequencer.
set trunk_band [to_dbu 4.32]
set strip_y0 [expr {$row_top + $trunk_band}]
set strip_height [expr {$core_y1 - $strip_y0}]
set engine_density $::env(PLACE_DENSITY)
set pair_channel [to_dbu 10.8]
set engine_macro_width [$engine_master getWidth]
set engine_macro_height [$engine_master getHeight]

set engine_area [dict create]
set engine_members [dict create]
foreach engine $engines {
    dict set engine_area $engine 0
}
foreach inst [$block getInsts] {
    if {[regexp {^engine\\?\[(\d+)\\?\]} [$inst getName] -> engine] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        dict incr engine_area $engine [expr {[$master getWidth] * [$master getHeight]}]
        dict lappend engine_members $engine $inst
    }
}

set west_engines [lrange $engines 0 [expr {([llength $engines] + 1) / 2 - 1}]]
set east_engines [lrange $engines [llength $west_engines] end]
set engine_width [dict create]
foreach engine $engines {
    set area [expr {[dict get $engine_area $engine] / $engine_density + 4.0 * $engine_macro_width * $engine_macro_height}]
    set width [expr {max($area / $strip_height, 4 * $engine_macro_width + 2 * $pair_channel + 2 * $site_width)}]
    dict set engine_width $engine [expr {int(ceil($width / $site_width)) * $site_width}]
}
set x $column_x0
foreach engine [lreverse $west_engines] {
    set x [expr {$x - [dict get $engine_width $engine]}]
    dict set engine_box $engine [list $x [expr {$x + [dict get $engine_width $engine]}]]
}
set west_free [expr {$x - $core_x0}]
set x $core_x1
foreach engine [lreverse $east_engines] {
    set x [expr {$x - [dict get $engine_width $engine]}]
    dict set engine_box $engine [list $x [expr {$x + [dict get $engine_width $engine]}]]
}
set east_free [expr {$x - $column_x1}]
if {$west_free < 0 || $east_free < 0} {
    utl::error FLW 913 [format "The engines' regions do not fit the top strip (%.1f um left west, %.1f um east)." \
                            [expr {double($west_free) / $dbu}] [expr {double($east_free) / $dbu}]]
}

foreach engine $engines {
    lassign [dict get $engine_box $engine] x0 x1
    set half [expr {($x1 - $x0) / 2}]
    set macro_y [expr {$core_y1 - $engine_macro_height}]
    foreach pair {0 1} {
        set pair_x [expr {$x0 + $pair * $half + ($half - 2 * $engine_macro_width - $pair_channel) / 2}]
        place_fixed [dict get $engine_banks $engine [expr {2 * $pair}]] [expr {$pair_x / $site_width * $site_width}] $macro_y MY
        set pair_x [expr {$pair_x + $engine_macro_width + $pair_channel}]
        place_fixed [dict get $engine_banks $engine [expr {2 * $pair + 1}]] [expr {$pair_x / $site_width * $site_width}] $macro_y R0
    }

    set region [odb::dbRegion_create $block "engine$engine"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $strip_y0 $x1 $core_y1
    set group [odb::dbGroup_create $region "engine$engine"]
    foreach inst [dict get $engine_members $engine] {
        $group addInst $inst
    }
}

# Bus column
# Stage 1 and stage 2 each get an exclusive fence at their edge of the
# column, in bands of 16 rows with 4-row gaps between them. Synthesis keeps
# the polarity of the bus with an inverter after each flop (the scan flops
# have only QN), and the inverters between the stages get a third exclusive
# fence over the middle of the column, where they halve the long wires.
# Clock and repair buffers join no group, so the gaps and a strip of 30 sites
# up the centre of the column stay outside the fences, under soft blockages
# that keep other logic out in global placement.
set row_height [expr {round(0.27 * $dbu)}]
set band_height [expr {16 * $row_height}]
set gap_height [expr {4 * $row_height}]
set stage_density 0.55

proc bus_part {inst} {
    if {[regexp {^u_rx_pipe[./](stage[12])} [$inst getName] -> stage]} {
        return $stage
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[string match rx_data_in* [$bterm getName]]} {
                return stage1
            }
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set part [bus_part [$driver getInst]]
                return [expr {$part eq "stage1" ? "middle" : $part}]
            }
        }
    }
    return stage1
}

set bus_members [dict create stage1 {} middle {} stage2 {}]
set stage_area [dict create stage1 0 stage2 0]
foreach inst [$block getInsts] {
    if {[regexp {^u_rx_pipe[./]} [$inst getName]]} {
        set part [bus_part $inst]
        dict lappend bus_members $part $inst
        if {$part ne "middle"} {
            dict incr stage_area $part [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
    }
}
foreach part {stage1 middle stage2} {
    set region [odb::dbRegion_create $block "bus_$part"]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region "bus_$part"]
    foreach inst [dict get $bus_members $part] {
        $group addInst $inst
    }
    dict set bus_regions $part $region
}

proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
}

set bands [expr {int(ceil([dict get $stage_area stage1] / $stage_density / ($column_width * $band_height)))}]
set y $core_y0
for {set band 0} {$band < $bands} {incr band} {
    odb::dbBox_create [dict get $bus_regions stage1] $column_x0 $y $column_x1 [expr {$y + $band_height}]
    set y [expr {$y + $band_height}]
    if {$band < $bands - 1} {
        soft_blockage $column_x0 $y $column_x1 [expr {$y + $gap_height}]
        set y [expr {$y + $gap_height}]
    }
}
set middle_y0 [expr {$y + $gap_height}]
soft_blockage $column_x0 $y $column_x1 $middle_y0

set bands [expr {int(ceil([dict get $stage_area stage2] / $stage_density / ($column_width * $band_height)))}]
set y $core_y1
for {set band 0} {$band < $bands} {incr band} {
    odb::dbBox_create [dict get $bus_regions stage2] $column_x0 [expr {$y - $band_height}] $column_x1 $y
    set y [expr {$y - $band_height}]
    if {$band < $bands - 1} {
        soft_blockage $column_x0 [expr {$y - $gap_height}] $column_x1 $y
        set y [expr {$y - $gap_height}]
    }
}
set middle_y1 [expr {$y - $gap_height}]
soft_blockage $column_x0 $middle_y1 $column_x1 $y

set strip_x0 [expr {($column_x0 + $column_x1) / 2 / $site_width * $site_width - 15 * $site_width}]
set strip_x1 [expr {$strip_x0 + 30 * $site_width}]
odb::dbBox_create [dict get $bus_regions middle] $column_x0 $middle_y0 $strip_x0 $middle_y1
odb::dbBox_create [dict get $bus_regions middle] $strip_x1 $middle_y0 $column_x1 $middle_y1
soft_blockage $strip_x0 $middle_y0 $strip_x1 $middle_y1

# Pins
# Each group is spread evenly over every second track of its layers within a
# span of its edge, skipping the places kept for single pins.
proc spread_pins {pins edge layers low high {keepout {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set slots {}
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
        set step 0
        foreach track $tracks {
            if {$track < $low || $track > $high} {
                continue
            }
            set blocked 0
            foreach {from to} $keepout {
                if {$track >= $from && $track <= $to} {
                    set blocked 1
                }
            }
            if {!$blocked && [incr step] % 2} {
                lappend slots [list $track $layer_name]
            }
        }
    }
    set slots [lsort -integer -index 0 $slots]
    if {[llength $slots] < [llength $pins]} {
        utl::error FLW 914 "[llength $pins] pins need more than the [llength $slots] tracks on the $edge edge."
    }
    # Pins are drawn directly, because placing them one by one through the pin
    # placer took over ten minutes for the bus.
    set index 0
    foreach pin $pins {
        lassign [lindex $slots [expr {$index * [llength $slots] / [llength $pins]}]] track layer_name
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set half_width [expr {[$layer getWidth] / 2}]
        set length [expr {2 * int(ceil([$layer getArea] / double([$layer getWidth]) / 2))}]
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            utl::error FLW 917 "Port $pin not found."
        }
        set bpin [odb::dbBPin_create $bterm]
        switch $edge {
            south {odb::dbBox_create $bpin $layer [expr {$track - $half_width}] [$die yMin] \
                       [expr {$track + $half_width}] [expr {[$die yMin] + $length}]}
            north {odb::dbBox_create $bpin $layer [expr {$track - $half_width}] [expr {[$die yMax] - $length}] \
                       [expr {$track + $half_width}] [$die yMax]}
            west {odb::dbBox_create $bpin $layer [$die xMin] [expr {$track - $half_width}] \
                      [expr {[$die xMin] + $length}] [expr {$track + $half_width}]}
        }
        $bpin setPlacementStatus FIRM
        incr index
    }
}

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Clocks and resets
# clk_core enters at the north midpoint and clk_dsp at the foot of the bus
# column. The bus pins keep 2 um clear around each of them.
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set column_middle [expr {($column_x0 + $column_x1) / 2}]
set clock_gap [to_dbu 1.0]
set pin_gap [to_dbu 0.3]
spread_pins {clk_core rst_core_n} north M5 [expr {$die_middle - $pin_gap}] [expr {$die_middle + $pin_gap}]
spread_pins {clk_dsp rst_dsp_n} south M5 [expr {$column_middle - $pin_gap}] [expr {$column_middle + $pin_gap}]

# RX data bus
# Bit i enters and leaves at the same place, so that its wire runs straight
# up the column, over M3, M5 and M7 at twice their pitch.
set bus_width 0
foreach bterm [$block getBTerms] {
    if {[string match {rx_data_in\[*} [$bterm getName]]} {
        incr bus_width
    }
}
set bus_span [expr {$column_width - [to_dbu 2.0]}]
set bus_low [expr {$column_middle - $bus_span / 2}]
set bus_high [expr {$column_middle + $bus_span / 2}]
spread_pins [bus_bits rx_data_in 0 [expr {$bus_width - 1}]] south {M3 M5 M7} $bus_low $bus_high \
    [list [expr {$column_middle - $clock_gap}] [expr {$column_middle + $clock_gap}]]
spread_pins [bus_bits rx_data_out 0 [expr {$bus_width - 1}]] north {M3 M5 M7} $bus_low $bus_high \
    [list [expr {$die_middle - $clock_gap}] [expr {$die_middle + $clock_gap}]]

# Lane ports
# Each lane's samples and preset handshake enter at the mouth of its channel,
# in lane order from west to east.
set mouth_margin [to_dbu 1.5]
foreach lane $lanes {
    lassign [dict get $channels $lane] x0 x1
    set pins [list "lane_sample_valid\[$lane\]"]
    lappend pins {*}[bus_bits lane_sample [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend pins {*}[bus_bits lane_phase [expr {13 * $lane}] [expr {13 * $lane + 12}]]
    lappend pins "lane_preset_ack\[$lane\]" "lane_preset_req\[$lane\]"
    lappend pins {*}[bus_bits lane_preset_taps [expr {35 * $lane}] [expr {35 * $lane + 34}]]
    spread_pins $pins south {M3 M5} [expr {$x0 + $mouth_margin}] [expr {$x1 - $mouth_margin}]
}

# West edge
# The register port, clk_reg, rst_reg_n and the scan ports face the register
# block at the west end of the top strip.
set west_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(reg_|scan_)} [$bterm getName]]} {
        lappend west_pins [$bterm getName]
    }
}
set west_pins [lsort -dictionary $west_pins]
set west_pins [linsert $west_pins [expr {[llength $west_pins] / 2}] clk_reg rst_reg_n]
spread_pins $west_pins west {M4 M6} [expr {$strip_y0 + [to_dbu 2.0]}] [expr {$core_y1 - [to_dbu 2.0]}]

utl::info FLW 915 [format "Floorplan: %d lanes, %d engines, channels %.2f um, bus column at %.2f to %.2f um." \
                       [llength $lanes] [llength $engines] [expr {double($channel_width) / $dbu}] \
                       [expr {double($column_x0) / $dbu}] [expr {double($column_x1) / $dbu}]]
utl::info FLW 916 [format "Engine regions %s um wide, %.1f um left west of them and %.1f um east of the column." \
                       [join [lmap engine $engines {format %.1f [expr {double([dict get $engine_width $engine]) / $dbu}]}] ", "] \
                       [expr {double($west_free) / $dbu}] [expr {double($east_free) / $dbu}]]
