# Clock tree walks shared by the tree steps and the ECO

proc clock_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Nets of a tap's tree below its root, and the register and SRAM clock pins
# at its leaves
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [clock_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets {*}[tree_nets [$output getNet]]
                }
            }
        }
    }
    return $nets
}

proc tree_sinks {net} {
    set sinks {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && ![clock_cell $inst]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
