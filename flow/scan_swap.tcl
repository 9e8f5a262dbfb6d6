# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# A master cannot be swapped for one with more pins, so each flop is rebuilt
# under its own name with the same connections, and the scan enable joined.
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])Q(N?)(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge negated drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "No scan flop for [$master getName]."
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect [dict get $connections CLK]
    [$flop findITerm D] connect [dict get $connections D]
    [$flop findITerm SE] connect $scan_enable

    # The scan flops have only QN. A flop with Q gets an inverter on its old
    # output net.
    if {$negated eq "N"} {
        if {[dict exists $connections QN]} {
            [$flop findITerm QN] connect [dict get $connections QN]
        }
    } elseif {[dict exists $connections Q]} {
        set inverted_net [odb::dbNet_create $block "${name}_qn"]
        [$flop findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${vt}] "${name}_q"]
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect [dict get $connections Q]
        incr inverted
    }
    incr swapped
}

global_connect
utl::info FLW 902 "Scan flops: $swapped swapped, $inverted behind an inverter, [llength $kept] sequential cells without a scan twin."
foreach entry $kept {
    utl::warn FLW 903 "No scan twin: $entry"
}
