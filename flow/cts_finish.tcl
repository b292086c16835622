set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock tree nets, from the root through the tree's buffers and inverters
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next ne "NULL" && $next ni $found} {
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            return [list [$box xCenter] [$box yCenter] [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter] NULL [$bterm getName]]
    }
    error "cts_finish: [$net getName] has no driver"
}

# rising clock arrival at a pin at the slow corner, in ps
proc slow_arrival {pin clock} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# macro clock taps
# Each macro gets a clock buffer of its own beside it, since its clock pins
# load 25 fF each and would slow a shared tree net. The buffer's input joins
# the tree net near the macro whose arrival, plus about 25 ps for the buffer,
# is closest to 50 ps before the registers' mean. The macros' input hold then
# comes from clock arrival rather than from buffers on the address and data.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - 50.0}]
set buffer_delay 25.0
set candidates {}
foreach net [tree_nets [$block findNet clk]] {
    lassign [driver_point $net] x y inst pin
    set name [expr {$inst eq "NULL" ? $pin : "[$inst getName]/$pin"}]
    if {$inst eq "NULL"} {
        set arrival 0.0
    } else {
        set arrival [slow_arrival $name clk]
    }
    lappend candidates [list $net $x $y $arrival $name]
}
puts "cts_finish: register mean arrival [format %.1f $register_mean] ps, macro target [format %.1f $target] ps, [llength $candidates] tree nets"

# a point beside the macro's clock pin, clear of the macros and inside the core
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {3 * $units}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc clear_point {x y core boxes gap} {
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
    foreach box $boxes {
        if {$x > [$box xMin] - $gap && $x < [$box xMax] + $gap && $y > [$box yMin] - $gap && $y < [$box yMax] + $gap} { return 0 }
    }
    return 1
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
set buffers {}
set macro_names [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]]
foreach inst_name $macro_names {
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set pins {}
    foreach entry $::macro_clock_pins {
        if {[lindex $entry 0] eq $inst_name} { lappend pins [$inst findITerm [lindex $entry 1]] }
    }
    set pin_box [[lindex $pins 0] getBBox]
    set px [$pin_box xCenter]
    set py [$pin_box yCenter]

    set spot {}
    foreach point [list \
        [list [expr {[$box xMin] - 2 * $gap}] $py] \
        [list $px [expr {[$box yMax] + 2 * $gap}]] \
        [list $px [expr {[$box yMin] - 2 * $gap}]] \
        [list [expr {[$box xMax] + 2 * $gap}] $py]] {
        lassign $point x y
        if {![clear_point $x $y $core $macro_boxes $gap]} continue
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$spot eq "" || $distance < [lindex $spot 0]} { set spot [list $distance $x $y] }
    }
    if {$spot eq ""} { error "cts_finish: no clear point beside $inst_name" }
    lassign $spot distance bx by

    set best {}
    foreach radius {40000 80000 1000000} {
        foreach candidate $candidates {
            lassign $candidate net x y arrival name
            if {abs($x - $bx) + abs($y - $by) > $radius} continue
            set miss [expr {abs($arrival + $buffer_delay - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $name] }
        }
        if {$best ne ""} break
    }
    lassign $best miss tap tap_name

    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {int($bx)}] [expr {int($by)}]
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer [lindex $pins 0] $bx $by]
    incr index
}

# The buffer and its wire take more than the first guess: each buffer moves
# once more to the tap that its own measured delay calls for.
estimate_parasitics -placement
foreach entry $buffers {
    lassign $entry buffer pin bx by
    set input [$buffer findITerm A]
    set tap_pin [lindex [driver_point [$input getNet]] 3]
    set tap_inst [lindex [driver_point [$input getNet]] 2]
    set tap_arrival [expr {$tap_inst eq "NULL" ? 0.0 : [slow_arrival "[$tap_inst getName]/$tap_pin" clk]}]
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set delay [expr {[slow_arrival $pin_name clk] - $tap_arrival}]
    set best {}
    foreach radius {40000 80000 1000000} {
        foreach candidate $candidates {
            lassign $candidate net x y arrival name
            if {abs($x - $bx) + abs($y - $by) > $radius} continue
            set miss [expr {abs($arrival + $delay - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $name] }
        }
        if {$best ne ""} break
    }
    $input disconnect
    $input connect [lindex $best 1]
    puts "cts_finish: [$buffer getName] delay [format %.1f $delay] ps, tap [lindex $best 2]"
}

# A tap far from the buffer adds wire that the guess leaves out. Where the
# macro clock still misses the target by over 10 ps, the nearby taps are
# tried in order of their guessed miss and the best measured one is kept.
estimate_parasitics -placement
foreach entry $buffers {
    lassign $entry buffer pin bx by
    set input [$buffer findITerm A]
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set measured [slow_arrival $pin_name clk]
    if {abs($measured - $target) <= 10.0} continue
    set tap_inst [lindex [driver_point [$input getNet]] 2]
    set tap_arrival [expr {$tap_inst eq "NULL" ? 0.0 : [slow_arrival "[$tap_inst getName]/[lindex [driver_point [$input getNet]] 3]" clk]}]
    set delay [expr {$measured - $tap_arrival}]
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net x y arrival name
        if {abs($x - $bx) + abs($y - $by) > 80000} continue
        lappend ranked [list [expr {abs($arrival + $delay - $target)}] $net $name]
    }
    set best [list [expr {abs($measured - $target)}] [$input getNet] "kept"]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
        $input disconnect
        $input connect [lindex $candidate 1]
        estimate_parasitics -placement
        set miss [expr {abs([slow_arrival $pin_name clk] - $target)}]
        if {$miss < [lindex $best 0]} { set best [list $miss [lindex $candidate 1] [lindex $candidate 2]] }
    }
    $input disconnect
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    puts "cts_finish: [$buffer getName] measured [format %.1f $measured] ps, now [format %.1f [slow_arrival $pin_name clk]] ps, tap [lindex $best 2]"
}
set_dont_touch [get_nets macro_clock_*]
# Port budgets follow the built tree: the constraints are read again with
# propagated clocks, so that at_mean_arrival names a register near the mean.
estimate_parasitics -placement
source $::env(FLOW_SDC)
estimate_parasitics -placement
puts "cts_finish: before repair setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"

repair_timing_helper
unset_dont_touch [get_nets macro_clock_*]
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# timing after the tree
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set channel [open $report w]
puts $channel "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $channel "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $channel
puts "cts_finish: after repair [exec head -2 $report]"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_clock_skew -digits 1 >> $report

set taps_report [open $::env(REPORTS_DIR)/4_macro_clock_taps.rpt w]
puts $taps_report "register mean arrival [format %.1f [mean_clock_arrival clk slow]] ps at the slow corner"
foreach entry $::macro_clock_pins {
    set pin [join [lrange $entry 0 1] /]
    set driver [[[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet] getName]
    puts $taps_report "$pin $driver [format %.1f [slow_arrival $pin clk]] ps"
}
close $taps_report
