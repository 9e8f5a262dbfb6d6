# Routing of the nets that the ECO touches, with every other wire held
#
# As in the spare stage, every other routed net becomes a special net whose
# shapes are special wires, so that the router cannot move it, and the
# layout takes only the listed nets' new wiring. A guarded tie net is kept
# off the tracks beside its victims by blockages that exist only in this
# session.

proc fail {text} {
    puts "FAIL eco: $text"
    exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# Nets to route
set routed [dict create]
foreach name [read_lines $::env(ECO_NETS)] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name is not in $::env(ECO_ROUTE_DEF)"
    }
    dict set routed $name $net
}
if {[dict size $routed] == 0} {
    fail "no nets to route in $::env(ECO_NETS)"
}

# Victims of guarded nets, as tie net and victim pairs
set guards {}
if {[info exists ::env(ECO_GUARD)] && $::env(ECO_GUARD) ne ""} {
    foreach line [lrange [read_lines $::env(ECO_GUARD)] 1 end] {
        lassign [split $line ,] tie victim
        if {![dict exists $routed $tie]} {
            fail "guarded net $tie is not among the nets to route"
        }
        set net [$block findNet $victim]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            fail "victim $victim of $tie has no wires"
        }
        lappend guards [list [dict get $routed $tie] $net]
    }
}

# Blockages beside the victims
# Each victim shape on the first four metals near its tie net's pins gets
# a blockage ECO_GUARD_TRACKS tracks wider on each side, on its own layer,
# so that the tie net takes no track next to it.
#
# With ECO_GUARD_ACROSS set, shapes up to the ECO's top layer are guarded,
# and the layers above and below each shape are blocked over it too, since
# a crossing adds to the victim's ground capacitance where the SPEF shows
# no coupling. The first metal is left open for the spares' pins.
set tracks [expr {[info exists ::env(ECO_GUARD_TRACKS)] ? $::env(ECO_GUARD_TRACKS) : 2}]
set guard_across [expr {[info exists ::env(ECO_GUARD_ACROSS)] && $::env(ECO_GUARD_ACROSS) eq "1"}]
set guarded_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {!$guard_across && [$layer getName] ni {M1 M2 M3 M4}} {
        break
    }
    lappend guarded_layers $layer
    if {[$layer getName] eq $::env(ECO_TOP_LAYER)} {
        break
    }
}
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
set blockages 0
set across 0
foreach pair $guards {
    lassign $pair tie victim
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$tie getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set reach [expr {round(2.0 * $dbu)}]
    $item begin [$victim getWire]
    while {[$item next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set index [lsearch -exact $guarded_layers $layer]
        if {$index < 0} {
            continue
        }
        if {[$shape xMax] < $x0 - $reach || [$shape xMin] > $x1 + $reach
            || [$shape yMax] < $y0 - $reach || [$shape yMin] > $y1 + $reach} {
            continue
        }
        set pitch [expr {$tracks * [$layer getPitch]}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $layer [$shape xMin] [expr {[$shape yMin] - $pitch}] \
                [$shape xMax] [expr {[$shape yMax] + $pitch}]
        } else {
            odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $pitch}] [$shape yMin] \
                [expr {[$shape xMax] + $pitch}] [$shape yMax]
        }
        incr blockages
        if {!$guard_across} {
            continue
        }
        foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
            if {$neighbour < 1 || $neighbour >= [llength $guarded_layers]} {
                continue
            }
            odb::dbObstruction_create $block [lindex $guarded_layers $neighbour] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]
            incr across
        }
    }
}
puts "eco: [llength $guards] guarded pairs, $blockages blockages beside their victims, $across across them"

# Held wires
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $routed [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $item begin $wire
    while {[$item next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set offset [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$offset xMin]}] \
                [expr {[$shape yMin] - [$offset yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "eco: $held nets held as special wiring, [dict size $routed] routed again"

foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "[$net getName] has pins and no wires in $::env(ECO_ROUTE_DEF)"
    }
}

# Route
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_NAME)_drc.rpt -droute_end_iter 64 -verbose 1

dict for {name net} $routed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        fail "$name has no wires"
    }
}
# A held wire that runs into a blockage is reported too, though the blockage
# never reaches the layout. Only those are set apart.
set report [open $::env(REPORTS_DIR)/$::env(ECO_ROUTE_NAME)_drc.rpt]
set text [read $report]
close $report
set listed [regexp -all -line {^violation type} $text]
set all_sources [regexp -all -inline -line {^\s*srcs:.*$} $text]
if {[llength $all_sources] != $listed} {
    fail "$listed violations and [llength $all_sources] source lines in $::env(ECO_ROUTE_NAME)_drc.rpt"
}
# A routed net that crosses one has taken a track beside its victim after
# all, which costs coupling and no rule.
set violations 0
set violating {}
set beside_blockages 0
set crossings 0
foreach sources $all_sources {
    set nets [regexp -all -inline {net:\S+} $sources]
    set own 0
    foreach name $nets {
        if {[dict exists $routed [string map {\\ {}} [string range $name 4 end]]]} {
            incr own
        }
    }
    if {![string match *obstruction* $sources] || [llength $nets] != 1} {
        incr violations
        foreach name $nets {
            set name [string map {\\ {}} [string range $name 4 end]]
            if {[dict exists $routed $name]} {
                lappend violating $name
            }
        }
    } elseif {$own} {
        incr crossings
    } else {
        incr beside_blockages
    }
}
puts "eco: $beside_blockages reported violations are between held wires and this session's blockages"
puts "eco: $crossings times a routed net crosses a blockage"
if {$violations > 0} {
    set failed [open $::env(REPORTS_DIR)/$::env(ECO_ROUTE_NAME)_failed.txt w]
    puts $failed [join [lsort -unique $violating] \n]
    close $failed
    fail "$violations routing violations are left, see $::env(ECO_ROUTE_NAME)_drc.rpt"
}
puts "eco: [dict size $routed] nets routed up to $::env(ECO_TOP_LAYER)"
write_def $::env(ECO_ROUTED_DEF)
