# The hand-off SDC of a mode must stand alone and give the constraints of the
# mode's own SDC, as the timer writes them back

source [file join [file dirname [info script]] common.tcl]

set sdc [need_file VIEWS_SDC]
set reference [need_file VIEWS_REFERENCE]
set label [file tail $sdc]

# Nothing sourced
set row 0
foreach line [split [read_text $sdc] \n] {
    incr row
    if {[string match "#*" [string trim $line]]} {
        continue
    }
    if {[regexp {(^|[\s\[])source(\s|$)} $line] || [string first /opt/ $line] >= 0} {
        fail "$label:$row reaches outside the file: [string trim $line]"
    }
}

# Same constraints
read_corners {SS FF}
read_layout
if {[catch {read_sdc $sdc} message]} {
    fail "$label: $message"
}
set written [file rootname $reference].check.sdc
write_sdc $written.raw
write_text $written [without_stamps [read_text $written.raw]]

set expected [split [read_text $reference] \n]
set found [split [read_text $written] \n]
set differing 0
set first ""
set count [expr {max([llength $expected], [llength $found])}]
for {set index 0} {$index < $count} {incr index} {
    if {[lindex $expected $index] ne [lindex $found $index]} {
        incr differing
        if {$first eq ""} {
            set first "line [expr {$index + 1}] is '[lindex $found $index]', expected '[lindex $expected $index]'"
        }
    }
}
if {$differing} {
    fail "$label gives other constraints than the mode's SDC: $differing lines differ, first $first"
}
puts "PASS views: $label gives the same [llength $found] lines of constraints as the mode's SDC"
