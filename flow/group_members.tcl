# Cells added since the last legalization join the fences
source [file join [file dirname [info script]] bus_buffers.tcl]
source [file join [file dirname [info script]] engine_members.tcl]
