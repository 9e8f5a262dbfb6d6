# Layout with the spare groups' tie nets routed, as the flow's fill result

proc fail {text} {
    puts "FAIL spares: $text"
    exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SPARES_SPLICED_DEF)
set block [ord::get_db_block]

# Spares and their tie nets stay as they are in later repair.
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
set ties 0
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        if {[$net getWire] eq "NULL"} {
            fail "[$net getName] has no wires"
        }
        $net setDoNotTouch 1
        incr ties
    }
}
if {$spares == 0 || $ties == 0} {
    fail "no spare cells or tie nets in $::env(SPARES_SPLICED_DEF)"
}
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}
puts "spares: $spares spare and tie cells and $ties tie nets kept dont_touch"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
