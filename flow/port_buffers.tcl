# Input port buffers kept
# Timing repair may remove the buffer that placement put on an input port, or
# rebuild it into an inverter pair, and every port must meet a buffer. The
# output ports' buffers stay free for repair to size.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^input\d+$} [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr kept
        }
    }
}
utl::info FLW 952 "Input port buffers kept from repair: $kept."
