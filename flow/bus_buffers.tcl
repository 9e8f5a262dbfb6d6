# Repair buffers on the bus join its fences
# Buffers that repair puts on a net of rx_data_pipe join no group, so the
# exclusive fences push them out of the column into the lane channels. Each
# buffer or inverter fed by a stage's cell, or by rx_data_in, joins that
# stage's group, repeated along chains of buffers.
set block [ord::get_db_block]
set stage_of [dict create]
foreach group [$block getGroups] {
    if {[string match bus_* [$group getName]]} {
        foreach inst [$group getInsts] {
            dict set stage_of $inst $group
        }
    }
}

set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $stage_of $inst] || [$inst getGroup] ne "NULL" || [$inst isFixed]
            || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set group ""
        foreach bterm [$net getBTerms] {
            if {[string match rx_data_in* [$bterm getName]]} {
                set group [$block findGroup bus_stage1]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $stage_of [$iterm getInst]]} {
                set group [dict get $stage_of [$iterm getInst]]
            }
        }
        if {$group ne ""} {
            $group addInst $inst
            dict set stage_of $inst $group
            incr joined
            set changed 1
        }
    }
}
utl::info FLW 950 "Buffers that joined the bus fences: $joined."
