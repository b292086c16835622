# hand-off constraints of one mode, written so that they stand alone
source $::env(FLOW_VARS)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
set odb $::env(VIEW_ODB)
set root [file normalize [file join [file dirname [info script]] ..]]
set sources [list $root/constraints/$mode.sdc $root/constraints/glenboro_tex.sdc]

# corners
# One reference pin serves every corner of the chip's analysis, so the
# register is chosen with all three corners loaded.
define_corners slow typical fast
foreach {corner libraries} [list slow $::env(SLOW_LIB_FILES) typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)] {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $odb
read_spef $::env(VIEW_SPEF)

# project constraints with the sign-off's helper
set ::clock_tree_built 1
foreach path $sources {
    read_sdc $path
}

proc number {value} {
    regsub {\.?0+$} [format %.3f $value] {} text
    return $text
}

proc fail {text} {
    puts "handoff_sdc: $text"
    exit 1
}

# words of one command, each as written
proc command_words {command} {
    set words {}
    set length [string length $command]
    set start 0
    while {$start < $length} {
        if {[string is space [string index $command $start]]} {
            incr start
            continue
        }
        set end $start
        while {$end < $length} {
            incr end
            if {($end == $length || [string is space [string index $command $end]])
                && [info complete [string range $command $start [expr {$end - 1}]]]} break
        }
        lappend words [string range $command $start [expr {$end - 1}]]
        set start $end
    }
    return $words
}

proc unbrace {word} {
    if {[string index $word 0] eq "\{" && [string index $word end] eq "\}"} {
        return [string range $word 1 end-1]
    }
    return $word
}

# Comments and plain SDC lines are copied. The helper's source and the
# project's procedures are dropped, each branch is resolved, and the
# arrival registers and budgets are written as the session found them.
set arrivals {}
set references {}
set procedures {}
set lines {}

proc rewrite {text} {
    global arrivals references procedures lines odb
    set command ""
    foreach row [split [string trimright $text \n] \n] {
        append command $row \n
        if {![info complete $command]} continue
        set body [string trim $command]
        set command ""
        if {$body eq "" || [string index $body 0] eq "#"} {
            lappend lines $body
            continue
        }
        set words [command_words $body]
        set name [lindex $words 0]
        if {$name eq "source"} {
            if {[file tail [lindex $words 1]] ne "sdc.tcl"} { fail "sources [lindex $words 1], which the hand-off cannot carry" }
            continue
        }
        if {$name eq "proc"} {
            lappend procedures [lindex $words 1]
            continue
        }
        if {$name eq "if"} {
            set chosen ""
            set rest [lrange $words 1 end]
            while {[llength $rest]} {
                set rest [lassign $rest condition branch]
                if {[uplevel #0 [list expr [unbrace $condition]]]} {
                    set chosen $branch
                    break
                }
                set keyword [lindex $rest 0]
                set rest [lrange $rest 1 end]
                if {$keyword eq "else"} {
                    set chosen [lindex $rest 0]
                    break
                }
            }
            rewrite [string trim [unbrace $chosen]]
            continue
        }
        if {$name eq "set" && [regexp {^\[at_mean_arrival (\S+)\]$} [lindex $words 2] -> clock]} {
            set variable [lindex $words 1]
            set reference [lsearch -exact [set ::$variable] -reference_pin]
            if {$reference < 0} { fail "at_mean_arrival found no register of $clock on [file tail $odb]" }
            set pin [sta::get_full_name [lindex [set ::$variable] [expr {$reference + 1}]]]
            if {[llength [get_pins -quiet $pin]] != 1} { fail "the name $pin does not find its one pin" }
            if {![dict size $arrivals]} {
                lappend lines "# Port budgets count from the clock pin of the register nearest each clock's" \
                    "# mean arrival at SS, TT and FF, as at_mean_arrival found it on [file tail $odb]."
            }
            dict set arrivals $variable $clock
            dict set references $clock $pin
            lappend lines "set $variable \[get_pins {$pin}\]"
            continue
        }
        set written {}
        foreach word $words {
            if {[regexp {^\{\*\}\$(\w+)$} $word -> variable] && [dict exists $arrivals $variable]} {
                lappend written -clock [dict get $arrivals $variable] -reference_pin \$$variable
            } elseif {[regexp {^\[(\w+)[^\[\]]*\]$} $word -> called] && $called in $procedures} {
                lappend written [number [uplevel #0 [string range $word 1 end-1]]]
            } elseif {[string match "\{\*\}*" $word]} {
                fail "cannot expand $word in: $body"
            } else {
                lappend written $word
            }
        }
        lappend lines [join $written " "]
    }
}

set text ""
foreach path $sources {
    set channel [open $path]
    append text [string trimright [read $channel] \n] \n\n
    close $channel
}
rewrite $text

set hash [lindex [exec sha256sum $odb] 0]
set channel [open $views/glenboro_tex_$mode.sdc w]
puts $channel "# generated by flow/handoff_sdc.tcl from [file tail $odb] (sha256 $hash)"
puts $channel [string trimright [join $lines \n]]
close $channel
dict for {clock pin} $references {
    puts "handoff_sdc: $mode: $clock from $pin"
}
