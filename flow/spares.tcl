# Spare cells in the free sites of release 1.1's routed layout
#
# Groups stand on a lattice of 2.16 um over the core. Each floorplan area
# (found from the regions, the macros and the regional gates) gets a grid of
# group points at the pitch below, kept where it has logic, and further
# groups go where a logic cell is still too far from a whole group. A group
# takes fill sites only, so no cell of release 1.1 moves or changes, and
# every input of a spare is tied low through the group's own tie cell.

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
cd $project_dir

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL spares: $text"
    exit 1
}

set start_dir [env_or SPARES_START_DIR ""]
if {![file readable $start_dir/6_final.odb]} {
    fail "'$start_dir/6_final.odb' does not exist"
}
set report_dir [env_or REPORTS_DIR .]
file mkdir $report_dir

read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Group plan
# The pitch leaves room under the 30 um limit (distance from a logic cell to
# the far corner of a group) for half a group's extent and its offset from
# the grid point.
set lattice [um 2.16]
set pitch [um [env_or SPARES_PITCH_UM 24.0]]
set tolerance [um [env_or SPARES_TOLERANCE_UM 3.24]]
set limit [um [env_or SPARES_PLAN_LIMIT_UM 28.0]]

# Kind, master and count of a group. The design's registers have a
# synchronous reset, an AND in front of D, which the group's AND2 gives a
# spare register.
set mix {
    inv   INVx1_ASAP7_75t_R    2
    inv   INVx2_ASAP7_75t_R    1
    buf   BUFx2_ASAP7_75t_R    1
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    and2  AND2x2_ASAP7_75t_R   1
    aoi21 AOI21x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R   1
    xnor2 XNOR2x1_ASAP7_75t_R  1
    sdff  SDFHx1_ASAP7_75t_R   1
    dff   DFFHQNx1_ASAP7_75t_R 1
}
set gate_master ICGx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R
foreach {kind name count} $mix {
    if {[$db findMaster $name] eq "NULL"} {
        fail "master $name is not in the libraries"
    }
}

# Cell classes
proc is_fill {master} {
    return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} {
        return 0
    }
    return [expr {![regexp {^TAPCELL} [$master getName]] && ![string match spare_* [$inst getName]]}]
}

# Clock domains
# A register's domain is the clock port at the root of its clock pin,
# through buffers, inverters and clock gates.
proc root_port {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
                    [lsearch -exact {A CLK} [[$input getMTerm] getName]] >= 0} {
                    set root [root_port [$input getNet]]
                    break
                }
            }
        }
    }
    set root_of($net) $root
    return $root
}

proc register_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    return [root_port [$clock getNet]]
}

# Free sites
# Every row segment is split into runs of sites that hold fill only.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken [dict create]
set fills [dict create]
set logic {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        continue
    }
    set y [$box yMin]
    if {[is_fill $master]} {
        dict lappend fills $y [list [$box xMin] [$box xMax] $inst]
        continue
    }
    dict lappend taken $y [list [$box xMin] [$box xMax]]
    if {[is_logic $inst]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set yc [expr {($y + [$box yMax]) / 2}]
        lappend logic [list $x $yc [$inst getName]]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            lappend registers [list $x $yc [register_domain $inst]]
        }
    }
}

set free [dict create]
foreach row $rows {
    lassign $row y x0 x1 orient
    set runs {}
    set start $x0
    set used {}
    if {[dict exists $taken $y]} {
        set used [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach span $used {
        lassign $span from to
        if {$to <= $x0 || $from >= $x1} {
            continue
        }
        if {$from > $start} {
            lappend runs [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $x1} {
        lappend runs [list $start $x1]
    }
    dict lappend free $y {*}$runs
    set row_orient($y) $orient
}
set row_ys [lsort -integer [dict keys $free]]

# Second-metal wires
# The tie nets are routed with every other wire held, so a spare's input
# needs a free second-metal track over its pin. Wires and via pads on that
# layer are kept in bins of a micron square.
set m2 [[ord::get_db_tech] findLayer M2]
set m2_tracks [lsort -integer [[$block findTrackGrid $m2] getGridY]]
set pad_x [um 0.05]
set pad_y [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]
set x_bin [um 1.0]
set m2_shapes [dict create]
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $item begin $wire
    while {[$item next $shape]} {
        if {[$shape isVia]} {
            if {![regexp {^VIA(12|23)} [[$shape getTechVia] getName]]} {
                continue
            }
        } elseif {[$shape getTechLayer] ne $m2} {
            continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $x_bin}]} {$i <= $x1 / $x_bin} {incr i} {
            for {set j [expr {$y0 / $x_bin}]} {$j <= $y1 / $x_bin} {incr j} {
                dict lappend m2_shapes "$i,$j" [list $x0 $y0 $x1 $y1 $net]
            }
        }
    }
}
set m2_shapes_count [dict size $m2_shapes]
puts "spares: second-metal shapes indexed in $m2_shapes_count bins"

# Input pins of each master, by row orientation, as offsets in the cell
proc pin_boxes {master orient} {
    global pin_cache
    set key "[$master getName],$orient"
    if {[info exists pin_cache($key)]} {
        return $pin_cache($key)
    }
    set height [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ne "SIGNAL" && $type ne "CLOCK"} {
            continue
        }
        set io [$mterm getIoType]
        if {$io ne "INPUT" && ![string match TIE* [$master getName]]} {
            continue
        }
        set pin {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$orient eq "FS" || $orient eq "MX"} {
                    lappend pin [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
                } else {
                    lappend pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lappend boxes $pin
    }
    set pin_cache($key) $boxes
    return $boxes
}

# Clock wires are held in every case, so a spare never takes a site whose
# second-metal shapes or pins they cross.
proc clock_clear {master x y orient} {
    set crossed [dict create]
    m2_clear $master $x $y $orient crossed
    foreach net [dict keys $crossed] {
        if {[[[ord::get_db_block] findNet $net] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Second-metal shapes of a master, pins and obstructions, by orientation
proc m2_boxes {master orient} {
    global m2_cache m2
    set key "[$master getName],$orient"
    if {[info exists m2_cache($key)]} {
        return $m2_cache($key)
    }
    set height [$master getHeight]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m2} {
            lappend boxes $box
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m2} {
                    lappend boxes $box
                }
            }
        }
    }
    set result {}
    foreach box $boxes {
        if {$orient eq "FS" || $orient eq "MX"} {
            lappend result [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
        } else {
            lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set m2_cache($key) $result
    return $result
}

proc bins {x0 y0 x1 y1} {
    global m2_shapes x_bin
    set keys {}
    for {set i [expr {$x0 / $x_bin}]} {$i <= $x1 / $x_bin} {incr i} {
        for {set j [expr {$y0 / $x_bin}]} {$j <= $y1 / $x_bin} {incr j} {
            if {[dict exists $m2_shapes "$i,$j"]} {
                lappend keys "$i,$j"
            }
        }
    }
    return $keys
}

proc m2_clear {master x y orient {crossed {}}} {
    global m2_shapes x_bin m2
    set space [expr {[$m2 getSpacing] + [$m2 getWidth]}]
    set boxes [m2_boxes $master $orient]
    if {$crossed ne ""} {
        foreach pin [pin_boxes $master $orient] {
            lappend boxes {*}$pin
        }
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {$x + $bx0 - $space}]
        set x1 [expr {$x + $bx1 + $space}]
        set y0 [expr {$y + $by0 - $space}]
        set y1 [expr {$y + $by1 + $space}]
        foreach key [bins $x0 $y0 $x1 $y1] {
            foreach shape [dict get $m2_shapes $key] {
                lassign $shape sx0 sy0 sx1 sy1 net
                if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                    if {$crossed eq ""} {
                        return 0
                    }
                    upvar 1 $crossed nets
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return 1
}

# A pin can be reached where tracks over it are free of second-metal
# shapes, with room for a via pad on each. Three are asked for, or fewer where
# no site near the point has three.
proc track_free {cx ty} {
    global m2_shapes pad_x pad_y
    foreach key [bins [expr {$cx - $pad_x}] [expr {$ty - $pad_y}] [expr {$cx + $pad_x}] [expr {$ty + $pad_y}]] {
        foreach box [dict get $m2_shapes $key] {
            lassign $box x0 y0 x1 y1
            if {$x0 < $cx + $pad_x && $x1 > $cx - $pad_x && $y0 < $ty + $pad_y && $y1 > $ty - $pad_y} {
                return 0
            }
        }
    }
    return 1
}

# Answers are kept, since the tries of neighbouring points share most sites.
proc pins_reachable {master x y orient needed} {
    global m2_tracks strict reachable
    if {!$strict} {
        return [clock_clear $master $x $y $orient]
    }
    set key "[$master getName],$x,$y,$needed"
    if {[info exists reachable($key)]} {
        return $reachable($key)
    }
    set reachable($key) 0
    if {![m2_clear $master $x $y $orient]} {
        return 0
    }
    foreach pin [pin_boxes $master $orient] {
        set free_tracks 0
        foreach box $pin {
            lassign $box bx0 by0 bx1 by1
            set cx [expr {$x + ($bx0 + $bx1) / 2}]
            foreach ty $m2_tracks {
                if {$ty <= $y + $by0} {
                    continue
                }
                if {$ty >= $y + $by1} {
                    break
                }
                incr free_tracks [track_free $cx $ty]
            }
        }
        if {$free_tracks < $needed} {
            return 0
        }
    }
    set reachable($key) 1
    return 1
}

# Areas of the floorplan
# Engine regions and the bus column come from the regions, the lane
# channels from the averager macros, and the strips from what is left of the
# top of the core. Each area is a list of boxes.
set lane_macros [dict create]
set generator_box ""
set row_top $core_y0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[regexp {lane\\?\[(\d+)\\?\][./]u_avg[./]u_bank(\d+)} $name -> lane bank]} {
        dict set lane_macros $lane $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set row_top [expr {max($row_top, [$box yMax])}]
    } elseif {[regexp {^u_gen[./]} $name]} {
        set generator_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $lane_macros] == 0 || $generator_box eq ""} {
    fail "the lane row's macros were not found"
}

set areas {}
set engine_x0 $core_x1
set strip_y0 $core_y1
set column_x0 $core_x1
set column_x1 $core_x0
foreach region [$block getRegions] {
    set name [$region getName]
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[string match engine* $name]} {
            set strip_y0 [expr {min($strip_y0, [$box yMin])}]
        } elseif {[string match bus_* $name]} {
            set column_x0 [expr {min($column_x0, [$box xMin])}]
            set column_x1 [expr {max($column_x1, [$box xMax])}]
        }
    }
    if {[string match engine* $name]} {
        lappend areas [list $name clk_core $boxes]
    }
}
lappend areas [list bus_column clk_dsp [list [list $column_x0 $core_y0 $column_x1 $core_y1]]]

set engine_boxes {}
foreach area $areas {
    if {[string match engine* [lindex $area 0]]} {
        lappend engine_boxes {*}[lindex $area 2]
    }
}
set west_end $column_x0
set east_end $core_x1
foreach box $engine_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $column_x0} {
        set west_end [expr {min($west_end, $x0)}]
    } else {
        set east_end [expr {min($east_end, $x0)}]
    }
}
lappend areas [list register_block clk_reg [list [list $core_x0 $strip_y0 $west_end $core_y1]]]
lappend areas [list east_logic clk_core [list [list $column_x1 $strip_y0 $east_end $core_y1]]]

set channel_x0 [lindex $generator_box 2]
foreach lane [lsort -integer [dict keys $lane_macros]] {
    set bank0 [dict get $lane_macros $lane 0]
    set bank1 [dict get $lane_macros $lane 1]
    if {$lane == 0} {
        lappend areas [list generator_channel clk_core [list [list $channel_x0 $core_y0 [lindex $bank0 0] $row_top]]]
    }
    lappend areas [list lane${lane}_channel clk_core [list [list [lindex $bank0 2] $core_y0 [lindex $bank1 0] $row_top]]]
}

# Regional gates along the trunk band, between the lane row and the strip
set gate_points {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [is_logic $inst]} {
        set box [$inst getBBox]
        if {[$box yMin] >= $row_top && [$box yMax] <= $strip_y0} {
            lappend gate_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($row_top + $strip_y0) / 2}]]
        }
    }
}

# Grid points of an area
# A box gets as many points as the pitch needs in each direction, at the
# middle of equal parts, and keeps those whose part holds a logic cell.
set logic_by_bin [dict create]
set bin [um 10.0]
foreach cell $logic {
    lassign $cell x y
    dict lappend logic_by_bin "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y]
}

proc has_logic {x0 y0 x1 y1} {
    global logic_by_bin bin
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $logic_by_bin "$i,$j"]} {
                continue
            }
            foreach point [dict get $logic_by_bin "$i,$j"] {
                lassign $point x y
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc snap {value origin} {
    global lattice
    return [expr {$origin + round(double($value - $origin) / $lattice) * $lattice}]
}

set plan {}
foreach area $areas {
    lassign $area name domain boxes
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
        set lines [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
        set width [expr {double($x1 - $x0) / $columns}]
        set height [expr {double($y1 - $y0) / $lines}]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $lines} {incr j} {
                set px0 [expr {round($x0 + $i * $width)}]
                set py0 [expr {round($y0 + $j * $height)}]
                set px1 [expr {round($x0 + ($i + 1) * $width)}]
                set py1 [expr {round($y0 + ($j + 1) * $height)}]
                if {[has_logic $px0 $py0 $px1 $py1]} {
                    lappend plan [list [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}] $name $domain grid]
                }
            }
        }
    }
}
foreach point $gate_points {
    lappend plan [list {*}$point trunk_band clk_core gate]
}

# Packing
# Cells go widest first into the free run nearest the group's point, in rows
# within the tolerance, so that the group's centre stays near its point.
set group_kinds {}
foreach {kind name count} $mix {
    for {set n 0} {$n < $count} {incr n} {
        lappend group_kinds [list $kind $name]
    }
}

proc cell_width {name} {
    return [[[ord::get_db] findMaster $name] getWidth]
}

set regions_by_box {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend regions_by_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
}

# A spare lies wholly inside a region or wholly outside it.
proc crosses_region {x0 y0 x1 y1} {
    global regions_by_box
    foreach entry $regions_by_box {
        lassign $entry rx0 ry0 rx1 ry1
        set overlaps [expr {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0}]
        set inside [expr {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1}]
        if {$overlaps && !$inside} {
            return 1
        }
    }
    return 0
}

proc fit_cell {master ax ay reach_x reach_y} {
    global free row_ys row_height site_width row_orient
    set width [$master getWidth]
    set spots {}
    foreach y $row_ys {
        set dy [expr {abs($y + $row_height / 2 - $ay)}]
        if {$dy > $reach_y} {
            continue
        }
        set index 0
        foreach run [dict get $free $y] {
            lassign $run x0 x1
            set low [expr {max($x0, $x0 + ($ax - $reach_x - $width / 2 - $x0 + $site_width - 1) / $site_width * $site_width)}]
            set high [expr {min($x1 - $width, $ax + $reach_x - $width / 2)}]
            for {set x $low} {$x <= $high} {incr x $site_width} {
                lappend spots [list [expr {abs($x + $width / 2 - $ax) + $dy}] $y $index $x]
            }
            incr index
        }
    }
    set spots [lsort -integer -index 0 $spots]
    foreach needed {3 2} {
        foreach spot $spots {
            lassign $spot cost y index x
            if {![crosses_region $x $y [expr {$x + [$master getWidth]}] [expr {$y + $row_height}]] &&
                [pins_reachable $master $x $y $row_orient($y) $needed]} {
                return [list $y $index $x]
            }
        }
    }
    return ""
}

proc take_sites {y index x width} {
    global free
    set runs [dict get $free $y]
    lassign [lindex $runs $index] x0 x1
    set pieces {}
    if {$x > $x0} {
        lappend pieces [list $x0 $x]
    }
    if {$x + $width < $x1} {
        lappend pieces [list [expr {$x + $width}] $x1]
    }
    dict set free $y [lreplace $runs $index $index {*}$pieces]
}

# A group is packed on a copy of the free sites and kept only if every cell
# fits within the tolerance of its point.
proc pack_group {ax ay kinds} {
    global free tolerance
    set saved $free
    set cells {}
    set order [lsort -decreasing -integer -index 2 [lmap kind $kinds {list {*}$kind [cell_width [lindex $kind 1]]}]]
    foreach kind $order {
        lassign $kind name master width
        set spot [fit_cell [[ord::get_db] findMaster $master] $ax $ay $tolerance $tolerance]
        if {$spot eq ""} {
            set free $saved
            return {}
        }
        lassign $spot y index x
        take_sites $y $index $x $width
        lappend cells [list $name $master $x $y $width]
    }
    return $cells
}

proc group_box {cells} {
    global row_height
    set x0 ""
    foreach cell $cells {
        lassign $cell kind master x y width
        if {$x0 eq ""} {
            lassign [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x + $width)}]
        set y1 [expr {max($y1, $y + $row_height)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Lattice points near the plan's point are tried in turn, nearest first.
set groups [dict create]
# A group's domain is that of most registers within 30 um of its point, or
# its area's where it has none. A group with any core register that near
# gets a clock gate.
set register_bins [dict create]
foreach register $registers {
    lassign $register x y domain
    dict lappend register_bins "[expr {$x / $bin}],[expr {$y / $bin}]" $register
}

set vote_reach [um 30.0]
proc group_domain {x y area_domain} {
    global register_bins bin vote_reach
    set votes [dict create]
    set reach [expr {$vote_reach / $bin + 1}]
    for {set i [expr {$x / $bin - $reach}]} {$i <= $x / $bin + $reach} {incr i} {
        for {set j [expr {$y / $bin - $reach}]} {$j <= $y / $bin + $reach} {incr j} {
            if {![dict exists $register_bins "$i,$j"]} {
                continue
            }
            foreach register [dict get $register_bins "$i,$j"] {
                lassign $register rx ry domain
                if {abs($rx - $x) + abs($ry - $y) <= $vote_reach && $domain ne ""} {
                    dict incr votes $domain
                }
            }
        }
    }
    set best $area_domain
    set most 0
    dict for {domain count} $votes {
        if {$count > $most} {
            set best $domain
            set most $count
        }
    }
    return [list $best [dict exists $votes clk_core]]
}

proc place_group {x y area area_domain source} {
    global groups group_kinds gate_master tie_master lattice core_x0 core_y0
    lassign [group_domain $x $y $area_domain] domain near_core
    set kinds $group_kinds
    if {$domain eq "clk_core" || $near_core} {
        lappend kinds [list icg $gate_master]
    }
    lappend kinds [list tielo $tie_master]
    set tries {}
    foreach di {0 -1 1 -2 2} {
        foreach dj {0 -1 1 -2 2} {
            lappend tries [list [expr {abs($di) + abs($dj)}] $di $dj]
        }
    }
    # Where no site near the point keeps the spares' own second-metal shapes
    # clear of the wires and their pins in reach, the group takes the nearest
    # sites all the same, and the wires over its cells are routed again with
    # the tie nets.
    set ::strict 1
    set tries [lsort -integer -index 0 $tries]
    set tries [concat [lmap try $tries {list {*}$try 1}] [lmap try [lrange $tries 0 8] {list {*}$try 0}]]
    foreach try $tries {
        lassign $try steps di dj ::strict
        set ax [expr {[snap $x $core_x0] + $di * $lattice}]
        set ay [expr {[snap $y $core_y0] + $dj * $lattice}]
        set column [expr {($ax - $core_x0) / $lattice}]
        set line [expr {($ay - $core_y0) / $lattice}]
        set name [format c%03dr%03d $column $line]
        if {[dict exists $groups $name]} {
            continue
        }
        set cells [pack_group $ax $ay $kinds]
        if {$cells ne ""} {
            dict set groups $name [dict create area $area domain $domain source $source point [list $ax $ay] \
                                       cells $cells box [group_box $cells] strict $::strict]
            set ::strict 1
            return $name
        }
    }
    set ::strict 1
    puts "spares: no room for a group near ([microns $x], [microns $y]) in $area"
    return ""
}

puts "spares: [llength $plan] points in the plan"
foreach point $plan {
    place_group {*}$point
}

# Distance from a logic cell to the far corner of a group
proc far_distance {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
}

proc nearest_group {x y} {
    global groups
    set best ""
    dict for {name group} $groups {
        set distance [far_distance $x $y [dict get $group box]]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Cells still beyond the plan's limit get a group of their own, farthest
# first, in the area that holds them.
proc area_of {x y} {
    global areas
    foreach area $areas {
        foreach box [lindex $area 2] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return [lrange $area 0 1]
            }
        }
    }
    return {trunk_band clk_core}
}

set far {}
foreach cell $logic {
    lassign $cell x y name
    set distance [nearest_group $x $y]
    if {$distance > $limit} {
        lappend far [list $x $y $name $distance]
    }
}
puts "spares: [dict size $groups] groups from the plan, [llength $far] logic cells beyond [microns $limit] um"
set added 0
while {[llength $far] > 0} {
    set far [lsort -decreasing -integer -index 3 $far]
    lassign [lindex $far 0] x y name distance
    set placed [place_group $x $y {*}[area_of $x $y] cover]
    if {$placed eq ""} {
        fail "no group can be placed near $name, [microns $distance] um from the nearest group"
    }
    incr added
    set box [dict get $groups $placed box]
    set rest {}
    foreach cell $far {
        lassign $cell x y name distance
        set distance [expr {min($distance, [far_distance $x $y $box])}]
        if {$distance > $limit} {
            lappend rest [list $x $y $name $distance]
        }
    }
    if {[llength $rest] >= [llength $far]} {
        fail "the group near $name does not bring it within [microns $limit] um"
    }
    set far $rest
}
puts "spares: $added groups added for the limit"

# Instances
# Fill under a spare is removed, and the remaining gaps are filled again
# after every group is in.
proc remove_fill {x0 x1 y} {
    global fills
    if {![dict exists $fills $y]} {
        return 0
    }
    set kept {}
    set removed 0
    foreach fill [dict get $fills $y] {
        lassign $fill from to inst
        if {$from < $x1 && $to > $x0} {
            odb::dbInst_destroy $inst
            incr removed
        } else {
            lappend kept $fill
        }
    }
    dict set fills $y $kept
    return $removed
}

proc region_group {x y} {
    global regions_by_box
    foreach entry $regions_by_box {
        lassign $entry x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $group
        }
    }
    return ""
}

set removed 0
set spare_count 0
set tie_count 0
set lines [list "group,area,domain,source,point_x_um,point_y_um,box_x0_um,box_y0_um,box_x1_um,box_y1_um,cells,clear"]
set released [list "net,spare"]
dict for {name group} $groups {
    set net [odb::dbNet_create $block spare_${name}_tie]
    $net setSigType SIGNAL
    set counts [dict create]
    set tie_iterm ""
    set inputs {}
    set members {}
    foreach cell [dict get $group cells] {
        lassign $cell kind master x y width
        set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$n + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$n]
        incr removed [remove_fill $x [expr {$x + $width}] $y]
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend members $inst
        if {![dict get $group strict]} {
            set crossed [dict create]
            m2_clear [$inst getMaster] $x $y $row_orient($y) crossed
            foreach wire [dict keys $crossed] {
                if {[[$block findNet $wire] getSigType] eq "CLOCK"} {
                    fail "spare [$inst getName] crosses the clock net $wire"
                }
                lappend released "$wire,[$inst getName]"
            }
        }
        set region [region_group [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
        if {$region ne ""} {
            $region addInst $inst
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "SIGNAL" && $type ne "CLOCK"} {
                continue
            }
            if {$kind eq "tielo" && [$iterm isOutputSignal]} {
                set tie_iterm $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {$kind eq "tielo"} {
            incr tie_count
        } else {
            incr spare_count
        }
    }
    if {$tie_iterm eq ""} {
        fail "group $name has no tie output"
    }
    $tie_iterm connect $net
    foreach iterm $inputs {
        $iterm connect $net
    }
    $net setDoNotTouch 1
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    lassign [dict get $group point] px py
    lassign [dict get $group box] bx0 by0 bx1 by1
    lappend lines [join [list $name [dict get $group area] [dict get $group domain] [dict get $group source] \
                             [microns $px] [microns $py] [microns $bx0] [microns $by0] [microns $bx1] [microns $by1] \
                             [llength [dict get $group cells]] [dict get $group strict]] ,]
}
global_connect

set refill_prefix SPARE_FILL_
filler_placement -prefix $refill_prefix $::env(FILL_CELLS)
set refilled 0
foreach inst [$block getInsts] {
    if {[string match ${refill_prefix}* [$inst getName]]} {
        incr refilled
    }
}

# Around a group that crosses wires, the signal wires within two microns
# are routed again too, so that the router has room to move them.
set margin [um 2.0]
dict for {name group} $groups {
    if {[dict get $group strict]} {
        continue
    }
    lassign [dict get $group box] x0 y0 x1 y1
    set near [dict create]
    foreach key [bins [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        foreach shape [dict get $m2_shapes $key] {
            set net [lindex $shape 4]
            if {[$net getSigType] ne "CLOCK"} {
                dict set near [$net getName] 1
            }
        }
    }
    foreach wire [dict keys $near] {
        lappend released "$wire,spare_${name}_tielo_0"
    }
}

# Plan, wires to route again, and checks
set released_file [open $report_dir/spare_released.csv w]
puts $released_file [join $released \n]
close $released_file

set plan_file [open $report_dir/spare_plan.csv w]
puts $plan_file [join $lines \n]
close $plan_file

set open_power 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_power
        }
    }
}
if {$open_power > 0} {
    fail "$open_power supply pins of spare cells are on no net"
}
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}

foreach domain {clk_core clk_dsp clk_reg} {
    set count 0
    foreach register $registers {
        if {[lindex $register 2] eq $domain} {
            incr count
        }
    }
    puts "spares: $count registers on $domain"
}
puts "spares: [dict size $groups] groups, $spare_count spare cells and $tie_count tie cells, $removed fill cells removed, $refilled fill cells added"
set again [dict create]
foreach line [lrange $released 1 end] {
    dict set again [lindex [split $line ,] 0] 1
}
puts "spares: [dict size $again] signal nets are routed again, under or beside groups that cross wires"

write_db $::env(RESULTS_DIR)/6_0_spares.odb
write_def $::env(RESULTS_DIR)/6_0_spares.def
