# Routing of the spare groups' tie nets, with every other wire held
#
# The router also moves neighbouring wires and clock trunks when it routes a
# few new nets, whatever their wire type or dont_touch says. This scratch
# session therefore turns every routed net into a special net whose shapes
# are special wires, so that they stand as fixed metal, and routes the rest,
# which is only the tie nets. The layout takes their wiring alone. The
# session starts from the DEF, since reading the database here has crashed.

proc fail {text} {
    puts "FAIL spares: $text"
    exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SPARES_ROUTE_DEF)
set block [ord::get_db_block]

# Wires that cross a spare's own second-metal shapes are routed again.
set released [dict create]
set lines [split [string trim [read [open $::env(SPARES_RELEASED)]]] \n]
foreach line [lrange $lines 1 end] {
    dict set released [lindex [split $line ,] 0] 1
}

# Held wires
set held 0
set shapes 0
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[string match spare_* [$net getName]]} {
        fail "[$net getName] is routed before the spare stage routes it"
    }
    if {[dict exists $released [$net getName]]} {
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
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "spares: $held nets held as special wiring ($shapes shapes), [dict size $released] routed again"

set ties 0
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        incr ties
    } elseif {[dict exists $released [$net getName]]} {
        continue
    } elseif {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "[$net getName] has pins and no wires in the final layout"
    }
}
if {$ties == 0} {
    fail "no tie nets of spare groups in $::env(SPARES_ROUTE_DEF)"
}

# Tie nets
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/6_0_spare_route_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted 0
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]] && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    fail "$unrouted of $ties tie nets have no wires"
}
set report [open $::env(REPORTS_DIR)/6_0_spare_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
    fail "$violations routing violations are left, see 6_0_spare_route_drc.rpt"
}
puts "spares: $ties tie nets routed"
write_def $::env(SPARES_ROUTED_DEF)
