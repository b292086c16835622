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
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# macro clock taps
# Each macro clock pin joins the tree net near it whose arrival is closest to
# 50 ps before the registers' mean, the macros' input hold, so that the hold
# comes from clock arrival rather than from buffers on the address and data.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - 50.0}]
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
set taps_report [open $::env(REPORTS_DIR)/4_macro_clock_taps.rpt w]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set px [$box xCenter]
    set py [$box yCenter]
    set best {}
    foreach radius {60000 120000 1000000} {
        foreach candidate $candidates {
            lassign $candidate net x y arrival name
            if {abs($x - $px) + abs($y - $py) > $radius} continue
            set miss [expr {abs($arrival - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $arrival $name] }
        }
        if {$best ne ""} break
    }
    lassign $best miss net arrival name
    $iterm connect $net
    puts $taps_report "$inst_name/$pin_name [$net getName] driver $name arrival [format %.1f $arrival] ps"
}
close $taps_report

# Port budgets follow the built tree: the constraints are read again with
# propagated clocks, so that at_mean_arrival names a register near the mean.
estimate_parasitics -placement
source $::env(FLOW_SDC)
estimate_parasitics -placement
puts "cts_finish: before repair setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"

repair_timing_helper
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
