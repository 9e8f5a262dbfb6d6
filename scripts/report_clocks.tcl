# Clock tree figures of the functional mode at one corner

# Targets
# Insertion delay and skew are judged at SS, the port window and the gate
# enables at both corners.
set target(insertion_ps) 380.0    ;# latest sink of clk_core and clk_dsp
set target(skew_ps) 60.0          ;# each domain
set target(port_window_ps) 25.0   ;# port registers from the domain mean
set target(gate_slack_ps) 0.0     ;# gate enable setup and hold
set signoff_port_window_ps 30.0   ;# sign-off's own bar, shown only
set insertion_clocks {clk_core clk_dsp}
set window_clocks {clk_dsp clk_reg}

source [file join [file dirname [info script]] report_common.tcl]

# Tightened targets
# A case may tighten a target to see its check fail, never loosen one.
set targets_file [env_or REPORT_TARGETS ""]
if {$targets_file ne ""} {
    if {[catch {source $targets_file} message]} {
        give_up "$targets_file: $message"
    }
    foreach {name sense} {insertion_ps max skew_ps max port_window_ps max gate_slack_ps min} {
        if {![info exists tight($name)]} {
            continue
        }
        if {($sense eq "max" && $tight($name) > $target($name)) || ($sense eq "min" && $tight($name) < $target($name))} {
            give_up "$targets_file loosens $name from $target($name) to $tight($name)"
        }
        set target($name) $tight($name)
    }
}

# Design and corner
set corner [env_or REPORT_CORNER slow]
set corner_label [read_corner $corner]
read_cell_kinds
set source [read_design]
set block [ord::get_db_block]

# Constraints
# Clocks are propagated, as the SDC does once the tree is built.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
    give_up "constraints/func.sdc: $message"
}

# Parasitics
# A routed database is extracted, anything else is estimated from placement.
# A SPEF named by REPORT_SPEF takes the place of extraction, or overrides the
# estimates on the nets that it holds.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [env_or REPORT_SPEF ""]
set routed [design_is_routed]
set parasitics "estimated from placement"
if {!$routed} {
    estimate_parasitics -placement
}
if {$spef ne ""} {
    if {![file readable $spef]} {
        give_up "$spef does not exist"
    }
    if {[catch {read_spef $spef} message]} {
        give_up "$spef: $message"
    }
    set parasitics [expr {$routed ? "from $spef" : "estimated, with $spef over them"}]
} elseif {$routed} {
    set extracted [file rootname $::env(REPORT_OUT)].spef
    if {[catch {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $extracted
        read_spef $extracted
    } message]} {
        give_up "extraction: $message"
    }
    set parasitics "extracted with rcx_patterns.rules"
}

# Clock edges at the ports
set clock_names {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_names $name
    set port [lindex [get_property $clock sources] 0]
    foreach edge {rise fall} {
        set port_arrival($name,$edge) [get_property $port arrival_max_$edge]
    }
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        set falling([get_full_name $pin]) 1
    }
}

# Arrival at every sink
# Each sink's arrival is the midpoint of its early and late arrivals (the
# SDC's derates included), counted from its port's clock edge. Sign-off
# measures latency the same way.
set unclocked 0
set sink_of_instance [dict create]
foreach sink [clock_sinks] {
    lassign $sink pin iterm instance kind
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
    set early [expr {$early - $port_arrival($clock,$edge)}]
    set late [expr {$late - $port_arrival($clock,$edge)}]
    set middle [expr {($early + $late) / 2.0}]

    if {[llength $gates] == 0} {
        set region ungated
    } else {
        set region [gate_region [lindex $gates 0]]
        if {$region eq ""} {
            set region [plain [lindex $gates 0]]
        }
    }
    dict lappend arrivals $clock $middle
    dict lappend lates $clock $late
    lappend region_arrivals($clock) $region
    lappend region_values($clock,$region) $middle
    dict incr sink_count "$clock $kind"
    if {$kind eq "flop"} {
        dict lappend flop_arrivals $clock $middle
    }
    dict set sink_of_instance $instance [list $clock $middle]
    if {![info exists earliest($clock)] || $middle < [lindex $earliest($clock) 0]} {
        set earliest($clock) [list $middle $instance]
    }
    if {![info exists latest($clock)] || $middle > [lindex $latest($clock) 0]} {
        set latest($clock) [list $middle $instance]
    }
}
foreach clock $insertion_clocks {
    if {![dict exists $arrivals $clock]} {
        give_up "$clock reaches no sink"
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

say "Clock tree at $corner_label, mode func"
say "Database $source, parasitics $parasitics"
say "Arrivals in ps: midpoint of early and late, from the port's clock edge"
say "Skew is over every sink, SRAM clock pins included, and flop skew over the flops alone"
say ""

# Domains
row "%-10s %7s %6s %8s %8s %8s %9s %7s %10s" clock flops srams min mean max "late max" skew "flop skew"
foreach clock $clock_names {
    if {![dict exists $arrivals $clock]} {
        row "%-10s %7s" $clock "no sink"
        continue
    }
    lassign [spread [dict get $arrivals $clock]] low average high
    set late_max [tcl::mathfunc::max {*}[dict get $lates $clock]]
    set skew($clock) [expr {$high - $low}]
    set insertion($clock) $high
    set flops [expr {[dict exists $sink_count "$clock flop"] ? [dict get $sink_count "$clock flop"] : 0}]
    set srams [expr {[dict exists $sink_count "$clock sram"] ? [dict get $sink_count "$clock sram"] : 0}]
    set flop_skew -
    if {[dict exists $flop_arrivals $clock]} {
        lassign [spread [dict get $flop_arrivals $clock]] first average_flop last
        set flop_skew [ps [expr {$last - $first}]]
    }
    row "%-10s %7d %6d %8s %8s %8s %9s %7s %10s" $clock $flops $srams [ps $low] [ps $average] [ps $high] [ps $late_max] \
        [ps $skew($clock)] $flop_skew
}
if {$unclocked} {
    say "$unclocked register clock pins are reached by no clock or by several"
}
foreach clock $clock_names {
    if {[info exists latest($clock)]} {
        say "$clock earliest [ps [lindex $earliest($clock) 0]] at [lindex $earliest($clock) 1], latest [ps [lindex $latest($clock) 0]] at [lindex $latest($clock) 1]"
    }
}
say ""

# Regions
# Every gated domain is split by the regional gate nearest its sinks.
proc region_order {name} {
    if {[regexp {^lane(\d+)$} $name -> index]} {
        return [format "0%03d" $index]
    }
    if {[regexp {^eng(\d+)$} $name -> index]} {
        return [format "3%03d" $index]
    }
    set order {corr 1 gen 2 trk 4 ungated 9}
    return [expr {[dict exists $order $name] ? [dict get $order $name] : 5}]
}

foreach clock $clock_names {
    if {![info exists region_arrivals($clock)]} {
        continue
    }
    set regions [lsort -unique $region_arrivals($clock)]
    if {$regions eq "ungated"} {
        continue
    }
    say "Regions of $clock"
    row "%-10s %7s %8s %8s %8s %7s" region sinks min mean max skew
    foreach entry [lsort -index 0 [lmap region $regions {list [region_order $region] $region}]] {
        set region [lindex $entry 1]
        set values $region_values($clock,$region)
        lassign [spread $values] low average high
        row "%-10s %7d %8s %8s %8s %7s" $region [llength $values] [ps $low] [ps $average] [ps $high] [ps [expr {$high - $low}]]
    }
    say ""
}

# Port registers
# Registers on the paths of data ports, whose budgets count from the mean
# arrival at the domain's flops. The resets are bounded without clock
# latency, so their first flops are left out.
set latency_free_ports {rst_*}
set inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {[lsearch -glob $latency_free_ports $name] < 0} {
        lappend inputs $port
    }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
        continue
    }
    set instance [plain [[$iterm getInst] getName]]
    if {[dict exists $sink_of_instance $instance]} {
        dict set port_registers $instance [dict get $sink_of_instance $instance]
    }
}

say "Port registers"
row "%-10s %9s %11s %11s %11s %13s" clock registers "domain mean" "their mean" "their range" "worst offset"
foreach clock $window_clocks {
    set values {}
    dict for {instance entry} $port_registers {
        if {[lindex $entry 0] eq $clock} {
            lappend values [lindex $entry 1]
        }
    }
    if {![llength $values] || ![dict exists $flop_arrivals $clock]} {
        give_up "no port registers of $clock"
    }
    set domain_mean [mean [dict get $flop_arrivals $clock]]
    lassign [spread $values] low average high
    set offset($clock) [expr {max($high - $domain_mean, $domain_mean - $low)}]
    row "%-10s %9d %11s %11s %11s %13s" $clock [llength $values] [ps $domain_mean] [ps $average] \
        "[ps [expr {$low - $average}]]/+[ps [expr {$high - $average}]]" [ps $offset($clock)]
}
say ""

# Regional gates
# The enable of each gate comes from its retiming flop on the ungated clock
# and is checked at the gate as a clock-gating check.
set enable_pin ENA
set gate_rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists cell_kind($master)] || $cell_kind($master) ne "gate"} {
        continue
    }
    set name [plain [$inst getName]]
    set region [gate_region $name]
    if {$region eq ""} {
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    set pin [get_pins -quiet -of_objects $cell -filter "name == $enable_pin"]
    if {$pin eq ""} {
        give_up "$name has no pin $enable_pin"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set start ""
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
        if {$path ne ""} {
            set from [plain [[[sta::sta_to_db_pin [get_property $path startpoint]] getInst] getName]]
            if {[string first "[gate_prefix $name]enable_retimed" $from] == 0} {
                set from "retiming flop"
            }
            lappend start $from
        }
    }

    set clock_pin [get_pins -of_objects $cell -filter "name == $gate_clock_pin($master)"]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set gate_arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0
                            - $port_arrival($clock,rise)}]
    set flop_arrival ""
    foreach flop [dict keys $sink_of_instance "[string map {\[ \\\[ \] \\\]} [gate_prefix $name]]enable_retimed*"] {
        set flop_arrival [ps [lindex [dict get $sink_of_instance $flop] 1]]
    }
    lappend gate_rows [list [region_order $region] $region $name [ps $gate_arrival] $flop_arrival $setup $hold [lsort -unique $start]]
}
if {![llength $gate_rows]} {
    give_up "no regional gate found"
}

say "Regional gate enables at $corner_label (clock arrivals at the gate and its retiming flop, and slack, in ps)"
row "%-7s %-32s %8s %8s %8s %8s  %s" region gate "gate clk" "flop clk" setup hold "worst paths from"
set setup_faults {}
set hold_faults {}
set worst_setup ""
set worst_hold ""
foreach entry [lsort -index 0 $gate_rows] {
    lassign $entry order region name gate_arrival flop_arrival setup hold start
    foreach side {setup hold} {
        set value [set $side]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend ${side}_faults "$region untimed"
            set $side untimed
            continue
        }
        if {$value < $target(gate_slack_ps)} {
            lappend ${side}_faults "$region [ps $value]"
        }
        if {[set worst_$side] eq "" || $value < [lindex [set worst_$side] 0]} {
            set worst_$side [list $value $region]
        }
        set $side [ps $value]
    }
    row "%-7s %-32s %8s %8s %8s %8s  %s" $region $name $gate_arrival $flop_arrival $setup $hold [join $start ", "]
}
say ""

# Results
foreach clock $insertion_clocks {
    if {$corner_label eq "SS"} {
        result insertion_$clock [expr {$insertion($clock) <= $target(insertion_ps)}] \
            "[ps $insertion($clock)] ps at the latest sink (at most $target(insertion_ps))"
    }
}
foreach clock $clock_names {
    if {$corner_label eq "SS" && [info exists skew($clock)]} {
        result skew_$clock [expr {$skew($clock) <= $target(skew_ps)}] \
            "[ps $skew($clock)] ps over every sink (at most $target(skew_ps))"
    }
}
if {$corner_label ne "SS"} {
    say "note: insertion delay and skew are judged at SS only"
}
foreach clock $window_clocks {
    result port_window_$clock [expr {$offset($clock) <= $target(port_window_ps)}] \
        "port registers within [ps $offset($clock)] ps of the domain mean (at most $target(port_window_ps), sign-off $signoff_port_window_ps)"
}
foreach side {setup hold} {
    set faults [set ${side}_faults]
    set worst [set worst_$side]
    result gate_enable_$side [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? "[llength $faults] of [llength $gate_rows] gates below $target(gate_slack_ps) ps: [join $faults {, }]" \
               : "worst [ps [lindex $worst 0]] ps at [lindex $worst 1], [llength $gate_rows] gates"}]
}

finish "$source at $corner_label"
