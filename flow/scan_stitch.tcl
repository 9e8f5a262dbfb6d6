# Scan chains by placement, after the first global placement

set block [ord::get_db_block]
source $::env(SCAN_CHAINS_FILE)

# Clock domain of each net, traced back through clock gates, buffers and
# inverters to a clock port
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Flops by domain
set flops [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $clock_net]
    }
    set clock [dict get $roots $clock_net]
    if {![dict exists $scan_chains $clock]} {
        utl::error FLW 930 "Flop [$inst getName] is clocked from '$clock', which has no scan chain."
    }
    dict lappend flops $clock $inst
}

# Order and cut
# The scan ports are on the west edge, so every chain runs out east and back.
# Each domain's flops are cut by height into runs of equal length, one a
# chain. A chain takes the lower half of its run from west to east and the
# upper half back, so that both of its ends lie at the west. A chain never
# ends on the first stage of a synchronizer, because that flop is timed into
# scan_out.
set report {}
dict for {clock chains} $scan_chains {
    set keyed {}
    foreach flop [dict get $flops $clock] {
        lassign [$flop getLocation] x y
        lappend keyed [list $x $y $flop]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]

    set count [llength $ordered]
    set start 0
    set position 0
    foreach chain $chains {
        set end [expr {[incr position] * $count / [llength $chains]}]
        set run [lrange $ordered $start [expr {$end - 1}]]
        set start $end
        set middle [expr {[llength $run] / 2}]
        set members {}
        foreach entry [lsort -integer -index 0 [lrange $run 0 [expr {$middle - 1}]]] {
            lappend members [lindex $entry 2]
        }
        foreach entry [lsort -integer -decreasing -index 0 [lrange $run $middle end]] {
            lappend members [lindex $entry 2]
        }

        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [regexp {[./]stage1(\$|$)} [[lindex $members $last] getName]]
               && ![regexp {^u_rx_pipe[./]} [[lindex $members $last] getName]]} {
            incr last -1
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set input [$block findBTerm "scan_in\[$chain\]"]
        if {[$input getNet] eq "NULL"} {
            $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
        }
        set previous [$input getNet]
        set length 0
        set last_location {}
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
            lassign [$flop getLocation] x y
            if {$last_location ne {}} {
                lassign $last_location last_x last_y
                incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_location [list $x $y]
        }

        # The RTL ties each scan output low. A tie cell left with nothing to
        # drive is removed with its net.
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tied [$output getNet]
        if {$tied ne "NULL"} {
            $output disconnect
            foreach iterm [$tied getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1
                    && [llength [$tied getBTerms]] == 0} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $output connect $previous
        lappend report [format "chain %2d %-8s %5d flops %8.0f um" $chain $clock [llength $members] \
                            [expr {double($length) / [$block getDbUnitsPerMicron]}]]
    }
}

utl::info FLW 931 "Scan chains stitched: [llength $report]."
foreach line $report {
    puts $line
}
