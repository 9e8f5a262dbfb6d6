# Every port of the netlist must be a pin of the LEF abstract, with each of
# its shapes on the die edge

lassign $argv lef netlist top
set failed 0

proc result {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failed
    }
}

proc read_text {path} {
    if {[catch {open $path} channel]} {
        puts "FAIL read: $path does not exist"
        exit 1
    }
    set text [read $channel]
    close $channel
    return $text
}

# Ports of the netlist, one name a bit
set ports {}
set inside 0
foreach line [split [read_text $netlist] \n] {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
        break
    }
    if {!$inside || ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} {
        continue
    }
    if {$high eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
if {![dict size $ports]} {
    puts "FAIL read: $netlist has no ports of $top"
    exit 1
}

# Pins of the abstract
# A pin's shapes are RECT lines between PORT and END. Supply pins stand on the
# top straps, inside the die, and are not judged here.
set width ""
set height ""
set pins {}
set pin ""
set use ""
foreach line [split [read_text $lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set width [lindex $words 1]
            set height [lindex $words 3]
        }
        PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            dict set pins $pin {}
        }
        USE {
            if {$pin ne ""} {
                set use [string trimright [lindex $words 1] ";"]
                if {$use in {POWER GROUND}} {
                    dict unset pins $pin
                }
            }
        }
        RECT {
            if {$pin ne "" && $use ni {POWER GROUND}} {
                dict lappend pins $pin [lrange $words 1 4]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
        OBS {
            set pin ""
        }
    }
}
if {$width eq "" || ![dict size $pins]} {
    puts "FAIL read: $lef has no SIZE or no signal pins"
    exit 1
}

# Ports against pins
set missing {}
foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
        lappend extra $name
    }
}
result [expr {![llength $missing]}] missing_pins \
    "[llength $missing] of [dict size $ports] ports have no pin[expr {[llength $missing] ? ", first [join [lrange $missing 0 4] {, }]" : ""}]"
result [expr {![llength $extra]}] extra_pins \
    "[llength $extra] pins are no port of $top[expr {[llength $extra] ? ", first [join [lrange $extra 0 4] {, }]" : ""}]"

# Pins on the edge
# A shape is on the edge when it reaches the die boundary on some side, to
# within half a database unit.
set tolerance 0.0005
set off {}
set shapes 0
dict for {name rectangles} $pins {
    if {![llength $rectangles]} {
        lappend off $name
        continue
    }
    foreach rectangle $rectangles {
        incr shapes
        lassign $rectangle left bottom right top_edge
        if {!($left <= $tolerance || $bottom <= $tolerance || $right >= $width - $tolerance || $top_edge >= $height - $tolerance)} {
            lappend off $name
            break
        }
    }
}
result [expr {![llength $off]}] pins_on_edge \
    "[llength $off] of [dict size $pins] signal pins ($shapes shapes) leave the edge of the ${width} x ${height} um die[expr {[llength $off] ? ", first [join [lrange $off 0 4] {, }]" : ""}]"

exit [expr {$failed > 0}]
