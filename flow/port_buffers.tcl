# Input port buffers kept
# Timing repair may remove the buffer that placement put on an input port, or
# rebuild it into an inverter pair, and every port must meet only buffers or
# inverters. Timing-driven global placement already left one lane port on a
# gate, so a port that meets logic gets a new buffer at its pin. The scan
# ports are left to the scan enable's tree and to hold repair, and the output
# ports' buffers stay free for repair to size.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept 0
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [regexp {^(clk|scan)_} [$bterm getName]]} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^input\d+$} [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr kept
        } elseif {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set box [$bterm getBBox]
        set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                          [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
                        -buffer_name input_port]
        set_dont_touch $buffer
        incr added
    }
}
utl::info FLW 952 "Input port buffers kept from repair: $kept, and $added put back on ports that met logic."
