# scan chain stitching after global placement
# The die is cut into 16 vertical strips of equal flop count. Each chain
# enters at scan_in[i], runs up the west half of its strip and down the east
# half to scan_out[i], both near the strip on the south edge. SDFH has only
# QN, so every stage inverts and the chain's parity is its length modulo 2.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count 16

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# the port at the root of a clock net, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength [input_iterms $driver]] == 1} {
            set net [[lindex [input_iterms $driver] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the flop behind a net through buffers and inverters, or NULL
proc driving_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return NULL }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return NULL }
        if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} { return $driver }
        if {[llength [input_iterms $driver]] != 1} { return NULL }
        set net [[lindex [input_iterms $driver] 0] getNet]
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chain flops
# Every SDFH goes on a chain except the TAP's, the second stage of each
# synchronizer (its D comes from a plain first stage through buffers or
# inverters only) and the fill engine's ARVALID register, which rst_n clears
# asynchronously. Reset synchronizers and first stages are plain flops.
set excluded {}
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {[string match u_jtag_tap.* $name]
        || [string match u_fill_engine.arvalid_register* $name]
        || ($source ne "NULL" && ![string match SDFH* [[$source getMaster] getName]])} {
        lappend excluded $inst
        continue
    }
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain($inst) eq ""} { error "no clock port found for [$inst getName]" }
    lassign [centre $inst] x($inst) y($inst)
    lappend chain_flops [list $inst $x($inst)]
}
puts "scan_stitch: [llength $chain_flops] chain flops, [llength $excluded] scan flops kept off the chains"
foreach inst $excluded {
    puts "scan_stitch: off chain [$inst getName]"
}

# strips of equal flop count
set chain_flops [lmap item [lsort -integer -index 1 $chain_flops] { lindex $item 0 }]
set total [llength $chain_flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $chain_flops $first $last]
}

# serpentine through one half of a strip
# The band height sqrt(3 W H / n) balances the x sweeps of the bands against
# the y steps inside them for n flops spread over W by H.
proc serpentine {flops upward} {
    upvar x x y y
    set xs [lmap inst $flops { set x($inst) }]
    set ys [lmap inst $flops { set y($inst) }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach inst $flops {
        set row [expr {int(($y($inst) - $bottom) / $band)}]
        if {!$upward} { set row [expr {-$row}] }
        set across [expr {$row % 2 ? -$x($inst) : $x($inst)}]
        lappend keyed [list $inst $row $across]
    }
    lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $item 0 }
}

set ordered {}
foreach flops $chains {
    set half [expr {[llength $flops] / 2}]
    set order [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $flops $half end] 0]]

    # one run for each clock
    # The flops of each clock but the strip's main one are gathered into one
    # run where the first of them falls, so a strip crosses clocks at most
    # twice per other clock.
    set members [dict create]
    foreach inst $order { dict lappend members $domain($inst) $inst }
    set main ""
    dict for {clock list} $members {
        if {$main eq "" || [llength $list] > [llength [dict get $members $main]]} { set main $clock }
    }
    set grouped {}
    set placed [dict create]
    foreach inst $order {
        set clock $domain($inst)
        if {$clock eq $main} {
            lappend grouped $inst
        } elseif {![dict exists $placed $clock]} {
            lappend grouped {*}[dict get $members $clock]
            dict set placed $clock 1
        }
    }
    lappend ordered $grouped
}

# stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# the SI's tie cell and net from scan replacement are dropped
proc connect_scan_input {inst net} {
    set iterm [$inst findITerm SI]
    set old [$iterm getNet]
    odb::dbITerm_disconnect $iterm
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set others [$old getITerms]
        if {[llength $others] == 1 && [string match TIE* [[[[lindex $others 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $others 0] getInst]
            set others {}
        }
        if {[llength $others] == 0} { odb::dbNet_destroy $old }
    }
    odb::dbITerm_connect $iterm $net
}

set link_length 0
set lockup_total 0
set chain_records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $ordered $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # scan_out's tie from the RTL
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
    }

    connect_scan_input [lindex $flops 0] [$scan_in getNet]
    set link_length [expr {$link_length + [distance [port_centre "scan_in\[$chain\]"] [centre [lindex $flops 0]]]}]
    set lockups {}
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [lindex $flops [expr {$index - 1}]]
        set inst [lindex $flops $index]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${chain}_$index"]
            odb::dbITerm_connect [$previous findITerm QN] $net
        }
        set length [distance [centre $previous] [centre $inst]]
        if {$domain($previous) ne $domain($inst)} {
            # The latch is transparent while the launching clock is low, so
            # the data reaches the other clock's flop half a cycle late and
            # that flop's clock may arrive later than the launch without a
            # hold race.
            set name "scan_lockup_${chain}_[llength $lockups]"
            set latch [odb::dbInst_create $block $latch_master $name]
            lassign [centre $previous] latch_x latch_y
            $latch setLocation [expr {$latch_x - [$latch_master getWidth] / 2}] [expr {$latch_y - [$latch_master getHeight] / 2}]
            $latch setPlacementStatus PLACED
            odb::dbITerm_connect [$latch findITerm D] $net
            odb::dbITerm_connect [$latch findITerm CLK] [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            odb::dbITerm_connect [$latch findITerm Q] $net
            lappend lockups [list $name $index $domain($previous) $domain($inst)]
        }
        connect_scan_input $inst $net
        set link_length [expr {$link_length + $length}]
    }

    # last flop to scan_out through a buffer, since the QN net has loads
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [centre $last] buffer_x buffer_y
    $buffer setLocation [expr {$buffer_x - [$buffer_master getWidth] / 2}] [expr {$buffer_y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set last_net [[$last findITerm QN] getNet]
    if {$last_net eq "NULL"} {
        set last_net [odb::dbNet_create $block "scan_link_${chain}_last"]
        odb::dbITerm_connect [$last findITerm QN] $last_net
    }
    odb::dbITerm_connect [$buffer findITerm A] $last_net
    odb::dbITerm_connect [$buffer findITerm Y] $out_net
    set link_length [expr {$link_length + [distance [centre $last] [port_centre "scan_out\[$chain\]"]]}]

    incr lockup_total [llength $lockups]
    lappend chain_records [list $chain $flops $lockups]
    set clocks [lsort -unique [lmap inst $flops { set domain($inst) }]]
    puts [format "scan_stitch: chain %2d  %d flops  %d lockups  clocks %s  from %s to %s" $chain [llength $flops] \
        [llength $lockups] [join $clocks ,] [[lindex $flops 0] getName] [$last getName]]
}

# checks on the result
set lengths [lmap record $chain_records { llength [lindex $record 1] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.02 * $shortest} { error "chain lengths $shortest to $longest differ by more than 2%" }
puts [format "scan_stitch: %d chains of %d to %d flops, %d lockup latches, %.1f um of links pin to pin" \
    $chain_count $shortest $longest $lockup_total [expr {double($link_length) / $units}]]

global_connect

# chain description
proc json_string {text} {
    return "\"[string map {\\ "" \" \\\"} $text]\""
}
set lines {}
foreach record $chain_records {
    lassign $record chain flops lockups
    set flop_names [lmap inst $flops { json_string [$inst getName] }]
    set lockup_items [lmap lockup $lockups {
        lassign $lockup name index from to
        format {{"instance": %s, "after": %s, "from_clock": %s, "to_clock": %s}} [json_string $name] \
            [json_string [[lindex $flops [expr {$index - 1}]] getName]] [json_string $from] [json_string $to]
    }]
    lappend lines [format {    {"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "inverted": %d,
     "lockups": [%s],
     "flops": [%s]}} $chain $chain $chain [llength $flops] [expr {[llength $flops] % 2}] \
        [join $lockup_items ", "] [join $flop_names ", "]]
}
set channel [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $channel "{\"generator\": \"flow/scan_stitch.tcl\", \"design\": \"[$block getName]\", \"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\","
puts $channel " \"shift\": \"each flop drives the next SI from QN, so scan_out carries scan_in inverted when inverted is 1\","
puts $channel " \"chains\": \["
puts $channel [join $lines ",\n"]
puts $channel "\]}"
close $channel
