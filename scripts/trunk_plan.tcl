# Clock trunk, taps, regional gates and their figures at one corner, as records for the trunk plan

source [file join [file dirname [info script]] report_common.tcl]

proc record {args} {
    say [join $args \t]
}

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Design, corner and parasitics
set corner_label [read_corner [env_or TRUNK_CORNER slow]]
read_cell_kinds
set source [read_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
    give_up "constraints/func.sdc: $message"
}

set spef [env_or TRUNK_SPEF ""]
if {$spef eq "" || ![file readable $spef]} {
    give_up "no parasitics for $corner_label ('$spef')"
}
if {[catch {read_spef $spef} message]} {
    give_up "$spef: $message"
}

record corner $corner_label
record database $source
record parasitics $spef

# Net helpers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[info exists ::cell_kind($master)]} {
        return $::cell_kind($master)
    }
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return "[microns [$box xMin]] [microns [$box yMin]]"
}

# Routed length of a net by layer, in um, from the wire's path points
proc wire_layers {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set layer [[$decoder getLayer] getName]
            lassign [$decoder getPoint] x y
            if {$last ne "" && [lindex $last 0] eq $layer} {
                set step [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
                dict incr lengths $layer $step
            }
            set last [list $layer $x $y]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            if {$last ne ""} {
                set last [lreplace $last 0 0 [[$decoder getLayer] getName]]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $lengths
}

proc layer_text {lengths} {
    set parts {}
    set total 0
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        set length [dict get $lengths $layer]
        lappend parts "$layer [microns $length]"
        incr total $length
    }
    return [list [join $parts ", "] [microns $total]]
}

# Trunks
# Each clock is followed down from its port through buffers and inverters to
# the roots of the leaf trees: the regional gates' outputs and the free
# branches on clk_core, the two foot buffers' nets on clk_dsp, and the port
# net itself on clk_reg. Everything above the roots is the trunk.
proc is_root {clock inst} {
    set name [plain [$inst getName]]
    switch $clock {
        clk_core {return [string match clk_core_free_* $name]}
        clk_dsp {return [regexp {^clk_dsp_(north|south)$} $name]}
        default {return 1}
    }
}

set trunk_records {}
set tap_records {}
array set root_of_net {}
set roots {}
proc walk_trunk {clock net depth} {
    global trunk_records tap_records roots root_of_net
    set root_of_net([$net getId]) trunk
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set driver_fields [list [plain [$inst getName]] [[$inst getMaster] getName] {*}[location $inst]]
    } else {
        set box [[lindex [[[ord::get_db_block] findBTerm $clock] getBPins] 0] getBBox]
        set driver_fields [list "port $clock" - [microns [$box xMin]] [microns [$box yMin]]]
    }
    set loads {}
    set onward {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [kind_of $inst]
        set name [plain [$inst getName]]
        if {$kind eq "gate"} {
            set region [gate_region $name]
            lappend tap_records [list gate $clock $region $name [[$inst getMaster] getName] {*}[location $inst] [plain [$net getName]] $inst]
            lappend roots [list $clock [output_net $inst] $region]
            lappend loads "$name (gate)"
        } elseif {$kind in {buffer inverter}} {
            set out [output_net $inst]
            if {$out eq ""} {
                continue
            }
            if {[is_root $clock $inst]} {
                set label [string map {clk_core_free_ free clk_dsp_ ""} $name]
                lappend tap_records [list branch $clock $label $name [[$inst getMaster] getName] {*}[location $inst] [plain [$net getName]] $inst]
                lappend roots [list $clock $out $label]
                lappend loads "$name (branch)"
            } else {
                lappend loads $name
                lappend onward $out
            }
        } else {
            lappend loads "$name (sink)"
        }
    }
    lassign [layer_text [wire_layers $net]] layers length
    lappend trunk_records [list trunk $clock $depth [plain [$net getName]] {*}$driver_fields [llength $loads] [join $loads ", "] $layers $length]
    foreach out $onward {
        walk_trunk $clock $out [expr {$depth + 1}]
    }
}

foreach clock {clk_core clk_dsp clk_reg} {
    set port_net [[$block findBTerm $clock] getNet]
    if {$clock eq "clk_reg"} {
        lappend roots [list $clock $port_net west]
        continue
    }
    walk_trunk $clock $port_net 0
}
foreach entry $trunk_records {
    record {*}$entry
}
foreach entry $tap_records {
    record tap {*}[lrange $entry 0 end-1]
}

# Leaf trees
# The buffers, nets and wire below each root, and the root of every net in
# the tree for the sinks' regions.
proc walk_tree {net root} {
    global root_of_net
    set root_of_net([$net getId]) $root
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [kind_of $inst] in {buffer inverter}} {
            set out [output_net $inst]
            if {$out ne ""} {
                lappend nets {*}[walk_tree $out $root]
            }
        }
    }
    return $nets
}

foreach entry $roots {
    lassign $entry clock net label
    set nets [walk_tree $net $label]
    set total [dict create]
    foreach tree_net $nets {
        dict for {layer length} [wire_layers $tree_net] {
            dict incr total $layer $length
        }
    }
    lassign [layer_text $total] layers length
    record tree $clock $label [plain [$net getName]] [expr {[llength $nets] - 1}] $layers $length
}

# Parasitics of the clock nets
# Every trunk and tree net must be in the SPEF. Other nets that it leaves out
# are counted only.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "no annotation count from the timer"
}
set unannotated_clock {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [info exists root_of_net([$net getId])]} {
        lappend unannotated_clock [plain [$net getName]]
    }
}
record annotation $unannotated [llength $unannotated_clock] [join $unannotated_clock ", "]

# Clock edges at the ports
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    foreach edge {rise fall} {
        set port_arrival($name,$edge) [get_property $port arrival_max_$edge]
    }
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        set falling([get_full_name $pin]) 1
    }
}

# Arrival at every sink
# The midpoint of the early and late arrival, from the port's clock edge, as
# the clock report takes it. A sink's region is the root of its leaf tree.
# A spare flop's clock pin is on its group's tie net until an ECO uses it.
set unclocked 0
set unrooted 0
set tied 0
foreach sink [clock_sinks] {
    lassign $sink pin iterm instance kind
    if {[string match spare_*_tie [[$iterm getNet] getName]]} {
        incr tied
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    lassign [clock_source [$iterm getNet]] port gates inversions
    set edge [expr {[info exists falling([get_full_name $pin])] ? "fall" : "rise"}]
    set transition [expr {($edge eq "rise") == ($inversions % 2 == 0) ? "rise" : "fall"}]
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        give_up "no arrival of $clock at [get_full_name $pin]"
    }
    set middle [expr {($early + $late) / 2.0 - $port_arrival($clock,$edge)}]

    set net_id [[$iterm getNet] getId]
    if {![info exists root_of_net($net_id)]} {
        incr unrooted
        set region unrooted
    } else {
        set region $root_of_net($net_id)
    }
    set gated [expr {$clock eq "clk_core" && [llength $gates] > 0 && [gate_region [plain [lindex $gates 0]]] ne ""}]
    record sink $clock $region $kind [ps $middle] $gated $instance
}
record unclocked $unclocked
record unrooted $unrooted
record tied $tied

# Regional gates
# The enable comes from the retiming flop beside the gate, through buffers or
# inverters if repair added any, and is checked at the gate's ENA pin.
foreach entry $tap_records {
    lassign $entry type clock region name master x y trunk_net inst
    if {$type ne "gate"} {
        continue
    }
    set enable_name -
    set driver_name -
    set driver_cell -
    set decision -
    set enable_net [[$inst findITerm ENA] getNet]
    if {$enable_net ne "NULL"} {
        set enable_name [plain [$enable_net getName]]
        set driver [driver_of $enable_net]
        while {$driver ne "" && [kind_of [$driver getInst]] in {buffer inverter}} {
            set next ""
            foreach term [[$driver getInst] getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set next [driver_of [$term getNet]]
                }
            }
            set driver $next
        }
        if {$driver ne ""} {
            set driver_inst [$driver getInst]
            set driver_name [plain [$driver_inst getName]]
            set driver_cell [[$driver_inst getMaster] getName]

            # The sequencer's decision flops that the retiming flop takes up
            set starts {}
            foreach pin [get_fanin -to [get_pins -of_objects [get_cells [$driver_inst getName]] -filter "name == D"] \
                             -flat -startpoints_only] {
                set start [plain [get_full_name $pin]]
                if {[string match u_seq.* $start]} {
                    lappend starts [regsub {/[^/]*$} $start ""]
                }
            }
            if {[llength $starts]} {
                set decision [join [lsort -unique $starts] ", "]
            }
        }
    }
    set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == ENA"]
    set setup -
    set hold -
    if {$pin ne ""} {
        foreach side {setup hold} property {slack_max slack_min} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                set $side [ps $value]
            }
        }
    }
    record gate $region $name $enable_name $driver_name $driver_cell $decision $setup $hold
}

finish "$source at $corner_label"
