# Loading shared by the hand-off view scripts

# The constraints name their common part from the project's root.
cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]

proc fail {detail} {
    puts "FAIL views: $detail"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file readable $path]} {
        fail "$path ($name) does not exist"
    }
    return $path
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Liberty of one corner
# SS is the flow's slow corner and FF its fast one. The SRAMs have a typical
# view only, which the flow lists at both.
proc corner_libraries {corner} {
    set variable [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
    return [need $variable]
}

proc read_corners {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $library
            } else {
                read_liberty $library
            }
        }
    }
}

proc read_layout {} {
    set database [need_file VIEWS_DB]
    if {[catch {read_db $database} message]} {
        fail "$database: $message"
    }
}

# Parasitics of each corner, from VIEWS_SPEF_SS and VIEWS_SPEF_FF
proc read_parasitics {corners} {
    foreach corner $corners {
        set spef [need_file VIEWS_SPEF_$corner]
        if {[llength $corners] > 1} {
            set status [catch {read_spef -corner $corner $spef} message]
        } else {
            set status [catch {read_spef $spef} message]
        }
        if {$status} {
            fail "$spef: $message"
        }
    }
}

# Tool stamps name the program and its build, which differ between machines.
proc without_stamps {text} {
    set lines {}
    foreach line [split $text \n] {
        if {[string match -nocase "*generated-by*" $line]} {
            continue
        }
        lappend lines $line
    }
    return [join $lines \n]
}
