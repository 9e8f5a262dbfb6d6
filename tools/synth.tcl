# Synthesis of sarez_lto at the slow corner, with its inputs in the environment from tools.mk

set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Libraries and wires
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $env(SYNTH_WIRE_RC)
set_dont_use $env(SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# Registers as written
# Every register of the RTL keeps its name and polarity, so that the
# equivalence and rtl checks pair them one to one, and constant or equal
# registers stay for scan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# Design
set rtl_options [list -top $env(SYNTH_TOP)]
foreach folder $env(SYNTH_INCLUDES) {
    lappend rtl_options -include $folder
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# Each unit is built as its own module and written flat with its path in
# every cell name, so that cells can be counted per unit.
set_keep_hierarchy $env(SYNTH_UNITS)
link_design $env(SYNTH_TOP)

# Constraints of the functional mode
set sdc_options {}
foreach folder $env(SYNTH_SDC_DIRS) {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $env(SYNTH_SDC)

# The instantiated clock gates must reach layout as they are, so that the
# floorplan finds each region's gate by its name.
set_dont_touch [get_cells -hierarchical *u_icg.u_cell]

synthesize -stages $out/stages
write_netlist -flat -paths $out/$env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -from $clock -to $clock -path_count 5 > $out/paths_$name.txt
}

# Cells per unit and threshold mix
# The flat netlist keeps the instance path in every cell name, so the first
# one or two levels name the unit (lane[3].u_fifo counts under
# lane[*].u_fifo). Macros are counted apart from the standard cells.
set netlist [open $out/$env(SYNTH_TOP).v r]
set text [read $netlist]
close $netlist
set total 0
set macros 0
set unit_cells [dict create]
set unit_places [dict create]
set vt_cells [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach {line master name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} $text] {
    if {[string match fakeram* $master]} {
        incr macros
        continue
    }
    incr total
    set path [split $name "."]
    set head [lindex $path 0]
    if {[regsub {\[[0-9]+\]$} $head {[*]} unit] && [llength $path] > 2} {
        set place "$head.[lindex $path 1]"
        append unit ".[lindex $path 1]"
    } elseif {[llength $path] > 1} {
        set place $head
    } else {
        set place top
        set unit top
    }
    dict incr unit_cells $unit
    dict set unit_places $unit $place 1
    switch -glob -- $master {
        *_SL    { dict incr vt_cells SLVT }
        *_L     { dict incr vt_cells LVT }
        *_R     { dict incr vt_cells RVT }
        default { dict incr vt_cells other }
    }
}

set report [open $out/cells_per_unit.txt w]
puts $report [format "%-24s %9s %9s %12s" unit instances cells "per instance"]
foreach unit [lsort [dict keys $unit_cells]] {
    set cells [dict get $unit_cells $unit]
    set places [dict size [dict get $unit_places $unit]]
    puts $report [format "%-24s %9d %9d %12d" $unit $places $cells [expr {$cells / $places}]]
}
puts $report [format "%-24s %9s %9d" "standard cells" "" $total]
puts $report [format "%-24s %9s %9d" "macros" "" $macros]
puts $report ""
dict for {vt cells} $vt_cells {
    puts $report [format "%-6s %9d cells %6.1f%%" $vt $cells [expr {100.0 * $cells / max($total, 1)}]]
}
close $report

set report [open $out/cells_per_unit.txt r]
puts [read $report]
close $report
