# Functional change of release 1.3 in spare cells of release 1.2's layout
#
# The tracker's update condition (open, taken_valid and better) gains the
# term !taken_invalid. Both source registers reach the changed registers
# only through one net, so the patch is an AND of that net with the
# qualifier's inverted output, in a spare AND2 that takes over the loads
# whose cones end at changed registers alone. Cells, places and every other
# connection stay as they are.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL eco: $text"
    exit 1
}

set start_dir [env_or ECO_START_DIR ""]
if {![file readable $start_dir/6_final.odb]} {
    fail "'$start_dir/6_final.odb' does not exist"
}
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Registers by their RTL name
proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc register_name {inst} {
    return [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
}

proc find_register {name} {
    foreach inst [$::block getInsts] {
        if {[is_register $inst] && [register_name $inst] eq $name} {
            return $inst
        }
    }
    fail "no register $name"
}

set changed_pattern [env_or ECO_CHANGED ""]
set changed [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp $changed_pattern [register_name $inst]]} {
        dict set changed [register_name $inst] 1
    }
}
if {[dict size $changed] == 0} {
    fail "no register matches '$changed_pattern'"
}
puts "eco: [dict size $changed] changed registers"

# Registers that a net reaches through logic alone. Scan and clock pins
# are no part of a register's next state.
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc load_reach {iterm} {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
            return {}
        }
        return [list [register_name $inst]]
    }
    set result {}
    foreach net [output_nets $inst] {
        lappend result {*}[net_reach $net]
    }
    return [lsort -unique $result]
}

proc net_reach {net} {
    global reach_memo
    set key [$net getName]
    if {[info exists reach_memo($key)]} {
        return $reach_memo($key)
    }
    set reach_memo($key) {}
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend result {*}[load_reach $iterm]
        }
    }
    set reach_memo($key) [lsort -unique $result]
    return $reach_memo($key)
}

proc split_reach {names} {
    set inside 0
    set outside 0
    foreach name $names {
        if {[dict exists $::changed $name]} {
            incr inside
        } else {
            incr outside
        }
    }
    return [list $inside $outside]
}

# Cut net
# From each source register, follow the only load that leads to changed
# registers until a net has more than one such load.
set cut ""
foreach name [env_or ECO_SOURCES ""] {
    set inst [find_register $name]
    set nets [output_nets $inst]
    if {[llength $nets] != 1} {
        fail "$name has [llength $nets] output nets"
    }
    set net [lindex $nets 0]
    while 1 {
        set leading {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [lindex [split_reach [load_reach $iterm]] 0] > 0} {
                lappend leading $iterm
            }
        }
        if {[llength $leading] != 1 || [is_register [[lindex $leading 0] getInst]]} {
            break
        }
        set next [output_nets [[lindex $leading 0] getInst]]
        if {[llength $next] != 1} {
            break
        }
        set net [lindex $next 0]
    }
    puts "eco: $name reaches the changed registers through [$net getName]"
    if {$cut eq ""} {
        set cut $net
    } elseif {$cut ne $net} {
        fail "the sources reach the changed registers through [$cut getName] and [$net getName]"
    }
}
if {$cut eq ""} {
    fail "no source registers in ECO_SOURCES"
}
lassign [split_reach [net_reach $cut]] inside outside
if {$inside != [dict size $changed]} {
    fail "[$cut getName] reaches $inside of [dict size $changed] changed registers"
}

# Loads to move
# A load whose cone ends at changed and unchanged registers alike would need
# a deeper cut.
set moved {}
set kept {}
foreach iterm [$cut getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    lassign [split_reach [load_reach $iterm]] inside outside
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$inside > 0 && $outside > 0} {
        fail "$label leads to $inside changed and $outside unchanged registers"
    }
    if {$inside > 0} {
        lappend moved $iterm
    } else {
        lappend kept $iterm
    }
}
puts "eco: [llength $moved] loads of [$cut getName] move to the qualified net, [llength $kept] stay"

# Qualifier
# The scan flops have only an inverted output, which is the term itself.
set qualifier [find_register [env_or ECO_QUALIFIER ""]]
set qualifier_pin [$qualifier findITerm QN]
if {$qualifier_pin eq "NULL" || [$qualifier_pin getNet] eq "NULL"} {
    fail "[$qualifier getName] has no connected QN"
}
set qualifier_net [$qualifier_pin getNet]

# Spare choice
# The gate goes to the nearest group with a free AND2 whose three pins have
# a free second-metal track over them, counted without the wires that the
# stage routes again.
set points [list [[$cut getFirstOutput] getInst] $qualifier]
foreach iterm $moved {
    lappend points [$iterm getInst]
}
set sum_x 0
set sum_y 0
foreach inst $points {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $points]}]
set centre_y [expr {$sum_y / [llength $points]}]

set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+r\d+)_and2_\d+$} [$inst getName] -> group]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getNet] getName] ne "spare_${group}_tie"} {
            set free 0
        }
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        lassign [$inst getLocation] x y
        lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst $group]
    }
}
if {[llength $candidates] == 0} {
    fail "no free spare AND2"
}
set candidates [lsort -integer -index 0 $candidates]

set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m2_tracks [lsort -integer [[$block findTrackGrid $m2] getGridY]]
set pad_x [expr {round(0.05 * $dbu)}]
set pad_y [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]

# Second-metal shapes and via pads around the patched cells, by net
set window [expr {round(40.0 * $dbu)}]
set m2_shapes {}
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $item begin $wire
    while {[$item next $shape]} {
        if {[$shape isVia]} {
            if {![regexp {^VIA(12|23)} [[$shape getTechVia] getName]]} {
                continue
            }
        } elseif {[$shape getTechLayer] ne $m2} {
            continue
        }
        if {abs([$shape xMin] - $centre_x) < $window && abs([$shape yMin] - $centre_y) < $window} {
            lappend m2_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        }
    }
}

proc free_tracks {iterm rerouted} {
    set count 0
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach ty $::m2_tracks {
        if {$ty <= [$box yMin] || $ty >= [$box yMax]} {
            continue
        }
        set clear 1
        foreach shape $::m2_shapes {
            lassign $shape x0 y0 x1 y1 net
            if {$x0 < $cx + $::pad_x && $x1 > $cx - $::pad_x && $y0 < $ty + $::pad_y && $y1 > $ty - $::pad_y
                && $net ni $rerouted} {
                set clear 0
                break
            }
        }
        incr count $clear
    }
    return $count
}

set spare ""
set tried 0
foreach candidate $candidates {
    lassign $candidate distance inst group
    incr tried
    if {$tried > 20} {
        break
    }
    set rerouted [list [$cut getName] [$qualifier_net getName] spare_${group}_tie]
    set access {}
    set reachable 1
    foreach pin {A B Y} {
        set tracks [free_tracks [$inst findITerm $pin] $rerouted]
        lappend access "$pin $tracks"
        if {$tracks == 0} {
            set reachable 0
        }
    }
    puts "eco: [$inst getName] at [microns $distance] um from the centre, free tracks [join $access {, }]"
    if {$reachable} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    fail "none of the $tried nearest free AND2 spares has a free track over every pin"
}
set group [lindex [regexp -inline {^spare_(c\d+r\d+)_} [$spare getName]] 1]

# Connections
set qualified_name [env_or ECO_NET_NAME eco_update]
if {[$block findNet $qualified_name] ne "NULL"} {
    fail "net $qualified_name exists already"
}
set qualified [odb::dbNet_create $block $qualified_name]
$qualified setSigType SIGNAL
# Spares and tie nets are dont_touch from the spare stage on, and stay so.
set tie [$block findNet spare_${group}_tie]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $cut
[$spare findITerm B] disconnect
[$spare findITerm B] connect $qualifier_net
[$spare findITerm Y] connect $qualified
$spare setDoNotTouch 1
$tie setDoNotTouch 1
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $qualified
}

# Plan
set report_dir [env_or REPORTS_DIR .]
file mkdir $report_dir
set plan [open $report_dir/eco_plan.csv w]
puts $plan "item,name,detail"
puts $plan "changed,[dict size $changed],$changed_pattern"
puts $plan "cut,[$cut getName],[llength $moved] loads moved"
foreach iterm $moved {
    puts $plan "moved,[[$iterm getInst] getName]/[[$iterm getMTerm] getName],[[[$iterm getInst] getMaster] getName]"
}
foreach iterm $kept {
    puts $plan "kept,[[$iterm getInst] getName]/[[$iterm getMTerm] getName],[[[$iterm getInst] getMaster] getName]"
}
lassign [$spare getLocation] x y
puts $plan "spare,[$spare getName],[[$spare getMaster] getName] at [microns $x] [microns $y] um"
puts $plan "group,$group,[microns [lindex [lindex $candidates [expr {$tried - 1}]] 0]] um from the centre of the patched cells"
puts $plan "qualifier,[$qualifier_net getName],[$qualifier getName]/QN"
close $plan

# Nets to route again, with their causes
set causes [open $report_dir/eco_causes.csv w]
puts $causes "net,cause"
puts $causes "[$cut getName],ECO net: [llength $moved] loads moved to [$spare getName]/Y, its A input added"
puts $causes "[$qualifier_net getName],ECO net: [$spare getName]/B added"
puts $causes "$qualified_name,ECO net: new, from [$spare getName]/Y"
puts $causes "spare_${group}_tie,moved tie net: [$spare getName]/A and B taken off"
close $causes
set nets [open $report_dir/eco_nets.txt w]
puts $nets [join [list [$cut getName] [$qualifier_net getName] $qualified_name spare_${group}_tie] \n]
close $nets
puts "eco: [$spare getName] joins [$cut getName] and [$qualifier_net getName] into $qualified_name"

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_def $::env(RESULTS_DIR)/6_0_eco.def
