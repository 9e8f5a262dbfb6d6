# Loading, results and clock tracing shared by the report scripts

# The constraints name their common part from the project's root.
cd [file dirname [file dirname [file normalize [info script]]]]

set passed 0
set failed 0

if {![info exists ::env(REPORT_OUT)] || $::env(REPORT_OUT) eq ""} {
    puts "FAIL read: REPORT_OUT names no output file"
    exit 1
}
file mkdir [file dirname $::env(REPORT_OUT)]
set report_channel [open $::env(REPORT_OUT) w]

proc say {text} {
    puts $text
    puts $::report_channel $text
}

proc result {name ok detail} {
    if {$ok} {
        say "PASS $name: $detail"
        incr ::passed
    } else {
        say "FAIL $name: $detail"
        incr ::failed
    }
}

proc give_up {detail} {
    say "FAIL read: $detail"
    close $::report_channel
    exit 1
}

proc finish {source} {
    say "$source: $::passed passed, $::failed failed"
    close $::report_channel
    if {$::failed} {
        exit 1
    }
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc ps {value} {
    return [format %.1f $value]
}

proc percent {part whole} {
    return [format %.2f [expr {100.0 * $part / $whole}]]
}

# Instance names as the timer prints them, without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc row {format args} {
    say [format $format {*}$args]
}

# Corner and its Liberty
# Only one corner's views are read, so every figure belongs to that corner.
proc read_corner {corner} {
    set names {slow SS fast FF}
    if {![dict exists $names $corner]} {
        give_up "corner '$corner' is neither slow nor fast"
    }
    set variable [string toupper $corner]_LIB_FILES
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
        give_up "$variable names no Liberty"
    }
    foreach lib $::env($variable) {
        if {[catch {read_liberty $lib} message]} {
            give_up "$lib: $message"
        }
    }
    return [dict get $names $corner]
}

# Design
# The flow's database, or a DEF with the kit's LEF views.
proc read_design {} {
    if {[env_or REPORT_DEF ""] ne ""} {
        set source $::env(REPORT_DEF)
        if {![file readable $source]} {
            give_up "$source does not exist"
        }
        if {[catch {
            read_lef $::env(TECH_LEF)
            foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
                read_lef $lef
            }
            read_def $source
        } message] || [ord::get_db_block] eq "NULL"} {
            give_up "$source: $message"
        }
    } else {
        set source [env_or REPORT_DB [env_or RESULTS_DIR .]/6_final.odb]
        if {![file readable $source]} {
            give_up "$source does not exist"
        }
        if {[catch {read_db $source} message]} {
            give_up "$source: $message"
        }
    }
    return $source
}

# Cell kinds from the Liberty
# A clock gate is a cell with setup checks and a combinational arc from its
# clock pin, which tells it apart from a flop without its Liberty group.
proc read_cell_kinds {} {
    global cell_kind gate_clock_pin
    foreach lib_cell [get_lib_cells */*] {
        set name [get_name $lib_cell]
        if {[get_property $lib_cell is_buffer]} {
            set cell_kind($name) buffer
            continue
        }
        if {[get_property $lib_cell is_inverter]} {
            set cell_kind($name) inverter
            continue
        }
        set clock_pins {}
        foreach port [get_lib_pins -of_objects $lib_cell] {
            if {[get_property $port is_clock] && [get_property $port direction] eq "input"} {
                lappend clock_pins [get_name $port]
            }
        }
        set checked 0
        set passing ""
        foreach arcs [$lib_cell timing_arc_sets] {
            regexp {(\S+) -> (\S+)$} [$arcs full_name] -> from to
            if {[$arcs role] eq "setup"} {
                set checked 1
            } elseif {[$arcs role] eq "combinational" && $from in $clock_pins} {
                set passing $from
            }
        }
        if {$checked && $passing ne ""} {
            set cell_kind($name) gate
            set gate_clock_pin($name) $passing
        }
    }
}

# Regional gates
# A gate's instance path names its region, as lane[3].u_gate.u_icg.u_cell
# does lane3. The flow writes '.' between levels, and '/' is taken too.
proc gate_region {name} {
    if {[regexp {^(lane|engine)\\?\[(\d+)\\?\][./]u_gate[./]u_icg[./]} $name -> group index]} {
        return [expr {$group eq "lane" ? "lane$index" : "eng$index"}]
    }
    if {[regexp {^u_gate_(\w+)[./]u_icg[./]} $name -> region]} {
        return $region
    }
    return ""
}

proc gate_prefix {name} {
    regexp {^(.*[./])u_icg[./]} $name -> prefix
    return $prefix
}

# Clock source of a net, as {port gates inversions}
# The walk goes up through buffers, inverters and clock gates. gates lists
# the clock gates met, the nearest to the net first. A net that no port
# drives through such cells gets an empty port.
proc clock_source {net} {
    global net_source cell_kind gate_clock_pin
    if {$net eq "NULL"} {
        return [list "" {} 0]
    }
    set id [$net getId]
    if {[info exists net_source($id)]} {
        return $net_source($id)
    }

    # Marked before the walk, so that a loop of buffers ends it
    set net_source($id) [list "" {} 0]
    set found [list "" {} 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [list [$bterm getName] {} 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {[lindex $found 0] ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![info exists cell_kind($master)] || $cell_kind($master) ni {buffer inverter gate}} {
            continue
        }
        set input ""
        foreach other [$inst getITerms] {
            if {![$other isInputSignal]} {
                continue
            }
            if {$cell_kind($master) ne "gate" || [[$other getMTerm] getName] eq $gate_clock_pin($master)} {
                set input $other
            }
        }
        if {$input eq ""} {
            continue
        }
        lassign [clock_source [$input getNet]] port gates inversions
        if {$cell_kind($master) eq "inverter"} {
            incr inversions
        } elseif {$cell_kind($master) eq "gate"} {
            set gates [linsert $gates 0 [$inst getName]]
        }
        set found [list $port $gates $inversions]
    }
    set net_source($id) $found
    return $found
}

# Register clock pins
# Every flop and SRAM clock pin, as {pin iterm instance kind}. Clock gates
# are not sinks of the tree.
proc clock_sinks {} {
    global cell_kind
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[info exists cell_kind([$master getName])] && $cell_kind([$master getName]) eq "gate"} {
            continue
        }
        set kind [expr {[$master isBlock] ? "sram" : "flop"}]
        lappend sinks [list $pin $iterm [plain [[$iterm getInst] getName]] $kind]
    }
    return $sinks
}
