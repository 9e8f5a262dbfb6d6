# Setup paths of one layout at SS in the functional mode, on a SPEF file
# given (sign-off's parasitics of that layout), for comparing two releases
# path by path

proc fail {text} {
    puts "FAIL path_compare: $text"
    exit 1
}

set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]

foreach name {PATH_DB PATH_SPEF} {
    if {![file exists $::env($name)]} {
        fail "$name: no file $::env($name)"
    }
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(PATH_SPEF)

# Each pair is a launching clock pin and a data pin
foreach {from to} $::env(PATH_PAIRS) {
    set path [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
    if {[llength $path] != 1} {
        fail "no path from $from to $to"
    }
    puts [format "path_compare: %s -> %s slack %.4f ps" $from $to [get_property [lindex $path 0] slack]]
    report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max -fields {cap slew} -digits 4
}
puts [format "path_compare: worst setup slack %.4f ps" [sta::worst_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end -digits 4
