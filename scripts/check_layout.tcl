# Holds the routed layout to its constraints, macros, supplies, wiring, router DRC and slack

# Session
# LAYOUT_SESSION is "design" for the database items, or MODE:CORNER for the
# constraints and slack of one mode at one corner.
set session $::env(LAYOUT_SESSION)
set top $::env(DESIGN_NAME)
set passed 0
set waived 0
set failed 0

proc result {state name detail} {
    puts "$state $name: $detail"
    switch $state {
        PASS {incr ::passed}
        WAIVED {incr ::waived}
        default {incr ::failed}
    }
}

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Open items
# Each row is a key and its reason. A bare NAME:CHECK row waives the whole
# check, and NAME:CHECK:ITEM waives the items that ITEM matches, with * in
# NAME and ITEM as sign-off reads them.
set pending {}
set row 0
foreach line [split [file_text $::env(LAYOUT_PENDING)] \n] {
    incr row
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+)\s+\S} $line -> key]} {
        error "$::env(LAYOUT_PENDING):$row has a key and no reason"
    }
    lappend pending $key
}

proc waiver {checks items} {
    foreach key $::pending {
        if {![regexp {^([^:]+):([^:]+)(?::(.+))?$} $key -> name check item]} {
            continue
        }
        if {![string match $name $::top] || $check ni $checks} {
            continue
        }
        if {$item eq ""} {
            return $key
        }
        foreach candidate $items {
            if {[string match $item $candidate]} {
                return $key
            }
        }
    }
    return ""
}

proc waivable {name ok detail checks items} {
    if {$ok} {
        result PASS $name $detail
        return
    }
    set key [waiver $checks $items]
    if {$key ne ""} {
        result WAIVED $name "$detail (pending $key)"
    } else {
        result FAIL $name $detail
    }
}

# Design
# The database of the flow, or a DEF named by LAYOUT_DEF for a case. The
# libraries of one corner come first in a timing session.
if {$session ne "design"} {
    lassign [split $session :] mode corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
}
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
    set source $::env(LAYOUT_DEF)
} else {
    set source $::env(LAYOUT_DB)
    if {![file exists $source]} {
        result FAIL database "$source is missing"
        exit 1
    }
    read_db $source
}
set block [ord::get_db_block]

# Signal nets with two or more pins, and those without routed wire
set nets 0
set unrouted {}
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} {
        lappend unrouted [$net getName]
        if {[llength [$net getGuides]]} {
            incr guided
        }
    }
}
set routed [expr {[llength $unrouted] < $nets}]

if {$session eq "design"} {
    set core [$block getCoreArea]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

    # Macros
    # Placed, inside the core, on the manufacturing grid, apart from each
    # other, and never turned by 90 degrees, which ASAP7 does not allow.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    set placed {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend faults "$name not placed"
            continue
        }
        lappend placed $inst
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        foreach value [list {*}[$inst getLocation] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} {
                lappend faults "$name off the grid"
                break
            }
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            lappend faults "$name [$inst getOrient]"
        }
    }
    for {set i 0} {$i < [llength $placed]} {incr i} {
        set a [[lindex $placed $i] getBBox]
        foreach other [lrange $placed $i+1 end] {
            set b [$other getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $placed $i] getName] overlaps [$other getName]"
            }
        }
    }
    result [expr {[llength $macros] && ![llength $faults] ? "PASS" : "FAIL"}] macros \
        "[llength $macros] macros, [llength $faults] faults[expr {[llength $faults] ? ", such as [join [lrange $faults 0 3] {; }]" : ""}]"

    # Supplies
    # Every power pin on VDD and every ground pin on VSS, macros and taps
    # included, both nets special and wired, and their shapes in one piece.
    set pins 0
    set faults {}
    foreach inst [$block getInsts] {
        set kinds {}
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            lappend kinds $type
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
            }
        }
        if {"POWER" ni $kinds || "GROUND" ni $kinds} {
            lappend faults "[$inst getName] ([[$inst getMaster] getName]) has no power or ground pin"
        }
    }
    set wiring {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend faults "no net $name"
            continue
        }
        set shapes 0
        foreach swire [$net getSWires] {
            incr shapes [llength [$swire getWires]]
        }
        lappend wiring "$name [expr {[$net isSpecial] ? "special" : "not special"}], $shapes shapes"
        if {![$net isSpecial] || $shapes == 0} {
            lappend faults "$name without special wiring"
        } elseif {[catch {check_power_grid -net $name} connected]} {
            lappend faults "$name grid check stopped ($connected)"
        } elseif {!$connected} {
            lappend faults "$name shapes not in one piece"
        }
    }
    result [expr {[llength $faults] ? "FAIL" : "PASS"}] supplies \
        "$pins supply pins, [join $wiring {; }], [llength $faults] faults[expr {[llength $faults] ? ", such as [join [lrange $faults 0 3] {; }]" : ""}]"

    # Routing
    result [expr {[llength $unrouted] || !$nets ? "FAIL" : "PASS"}] unrouted_nets \
        "[llength $unrouted] of $nets signal nets of two or more pins without routed wire ($guided with global-route guides only)[expr {[llength $unrouted] ? ", such as [join [lrange $unrouted 0 2] {, }]" : ""}]"

    # Router DRC
    # Every line of the report belongs to a violation, and an empty report
    # means none is left.
    set report $::env(LAYOUT_DRC_REPORT)
    set kinds [dict create]
    set violations 0
    set unread ""
    set row 0
    if {![file exists $report]} {
        set unread "[file tail $report] is missing"
    } else {
        foreach line [split [file_text $report] \n] {
            incr row
            if {[regexp {^violation type: (.+)$} $line -> kind]} {
                incr violations
                dict incr kinds $kind
            } elseif {![regexp {^\s+(srcs:|bbox = \(.*\) - \(.*\) on Layer \S+$)} $line] && [string trim $line] ne ""} {
                set unread "[file tail $report]:$row is no line of the router's report"
                break
            }
        }
    }
    set counts [lmap {kind count} $kinds {string cat "$count $kind"}]
    if {$unread ne ""} {
        result FAIL router_drc $unread
    } else {
        waivable router_drc [expr {$violations == 0}] \
            "$violations violations in [file tail $report][expr {$violations ? " ([join $counts {, }])" : ""}]" {routing drc} {}
    }

    # The report must hold as many violations as the router counted last.
    set log $::env(LAYOUT_ROUTE_LOG)
    set logged ""
    if {[file exists $log]} {
        foreach line [split [file_text $log] \n] {
            regexp {Number of violations = (\d+)} $line -> logged
        }
    }
    result [expr {$unread eq "" && $logged eq $violations ? "PASS" : "FAIL"}] route_log \
        "[file tail $log] [expr {![file exists $log] ? "is missing" : $logged eq "" ? "gives no violation count" : "counts $logged violations at the end"}]"
} else {

    # Parasitics
    # The flow's extraction where it wrote one for this database, else a
    # fresh one on the routed wires, else estimates from the placement. They
    # come before the constraints, which pick the registers for the port
    # budgets by their clock arrival.
    set spef [file rootname $source].spef
    if {$routed && [file exists $spef]} {
        read_spef $spef
        set parasitics [file tail $spef]
    } elseif {$routed} {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
        set parasitics "extracted"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement estimates, ideal clocks"
    }

    # Constraints
    # Clocks propagate through the tree of a routed database. A placed one
    # has no tree, so its clocks stay ideal.
    set ::clock_tree_built $routed
    tee -variable warnings [list read_sdc $::env(LAYOUT_SDC)]
    set missing {}
    foreach line [split $warnings \n] {
        if {[regexp {^\[WARNING \S+\] (.*(not found|does nothing).*)$} $line -> text]} {
            lappend missing $text
        }
    }
    result [expr {[llength $missing] ? "FAIL" : "PASS"}] "sdc_objects $mode/$corner" \
        "missing objects named in [file tail $::env(LAYOUT_SDC)]: [llength $missing][expr {[llength $missing] ? " ([join [lrange $missing 0 2] { }])" : ""}]"

    # Unconstrained endpoints
    tee -quiet -variable gaps {check_setup -verbose}
    set counts {}
    set total 0
    foreach line [split $gaps \n] {
        if {[regexp {^Warning: There (?:are|is) (\d+) (.+?)\.$} $line -> count what]} {
            lappend counts "$count $what"
            incr total $count
        } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
            error "check_setup printed a line that is not understood: $line"
        }
    }
    result [expr {$total ? "FAIL" : "PASS"}] "unconstrained $mode/$corner" \
        [expr {$total ? [join $counts {, }] : "check_setup finds nothing unconstrained or unclocked"}]

    # Slack
    # Worst slack by capture clock. A pending row such as
    # NAME:slack:setup/func/slow waives one check, mode and corner.
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {![llength $clocks]} {
        result FAIL "slack $mode/$corner" "no clock"
    }
    foreach clock $clocks {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set item $check/$mode/$corner/$clock
            if {$worst eq ""} {
                result FAIL "slack $item" "no timed path"
                continue
            }
            waivable "slack $item" [expr {$worst >= 0}] "[format %.1f $worst] ps ($parasitics)" \
                slack [list $item $check/$mode/$corner]
        }
    }
}

puts "$source ($session): $passed passed, $waived waived, $failed failed"
if {$failed} {
    exit 1
}
