# Parasitics of the routed block at one corner, extracted from its DEF

source [file join [file dirname [info script]] common.tcl]

set corner [need VIEWS_CORNER]
set def [need_file VIEWS_DEF]
set rules [need_file RCX_RULES]
set output [need VIEWS_OUT]

foreach lef [concat [need TECH_LEF] [need SC_LEF] [need ADDITIONAL_LEFS]] {
    read_lef $lef
}
if {[catch {read_def $def} message] || [ord::get_db_block] eq "NULL"} {
    fail "$def: $message"
}

# Via resistances
# The technology LEF gives the cuts none. The platform's RC settings do, in
# the Liberty's units, so the corner's Liberty is read first.
read_corners [list $corner]
source [file join [need PLATFORM_DIR] setRC.tcl]

# The kit has one set of rules, with one process corner in it, which
# sign-off uses at SS and at FF alike.
define_process_corner -ext_model_index 0 $corner
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    fail "extraction: $message"
}
set raw [file join [need VIEWS_WORK] [file tail $output].raw]
write_spef $raw

# The header's date is left empty, so that a rebuild gives the same file.
set input [open $raw]
file mkdir [file dirname $output]
set spef [open $output w]
while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
    }
    puts $spef $line
    if {[string match {\*NAME_MAP*} $line]} {
        break
    }
}
fcopy $input $spef
close $input
close $spef
file delete $raw

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "views: $output written at $corner from $routed routed nets"
