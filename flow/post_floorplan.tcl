# Scan flops first, so that the fences are sized with them
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] floorplan.tcl]
