# usage: FLOW_VARS=vars.tcl CHECK_ODB=4_cts.odb SCAN_CHAINS=scan_chains.json REPORT=layout_report.txt
#        [CHECK_SDC=4_cts.sdc] [SLOW_SPEF=slow.spef FAST_SPEF=fast.spef] [DAMAGE=case.tcl] openroad -exit scripts/layout_report.tcl
package require json
set failed {}
set findings {}
set lines {}

proc note {text} {
    global lines
    puts $text
    lappend lines $text
}

# the first ten findings of each item are shown
proc fail {item text} {
    global failed findings
    dict incr findings $item
    if {[dict get $findings $item] <= 10} { note "FAIL $item: $text" }
    if {$item ni $failed} { lappend failed $item }
}

proc judge {item text passed} {
    if {$passed} {
        note "  $text: pass"
    } else {
        fail $item $text
    }
}

# the verdict line, also in the report file when one is named
proc finish {} {
    global failed lines
    if {[llength $failed]} {
        note "layout_report: FAIL [join $failed { }]"
    } else {
        note "layout_report: PASS"
    }
    if {[info exists ::env(REPORT)]} {
        file mkdir [file dirname $::env(REPORT)]
        set channel [open $::env(REPORT) w]
        puts $channel [join $lines \n]
        close $channel
    }
    exit [expr {[llength $failed] ? 1 : 0}]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# inputs
# A missing input ends the run, since no figure can be trusted without it.
if {![info exists ::env(CHECK_SDC)] && [info exists ::env(CHECK_ODB)]} {
    set ::env(CHECK_SDC) [file rootname $::env(CHECK_ODB)].sdc
}
foreach name {REPORT FLOW_VARS CHECK_ODB CHECK_SDC SCAN_CHAINS} {
    if {![info exists ::env($name)]} {
        fail inputs "$name is not given"
        finish
    }
    if {$name ne "REPORT" && ![file exists $::env($name)]} {
        fail inputs "$name $::env($name) does not exist"
        finish
    }
}
set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
source $::env(FLOW_VARS)
note "layout_report on $odb_file"
note "constraints $sdc_file"

# The design and its timing are loaded under one catch, so that a file that
# does not read still ends the run with the verdict line.
if {[catch {
    define_corners slow fast
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }
    read_db $odb_file
    if {[info exists ::env(DAMAGE)]} {
        note "damaged in memory by $::env(DAMAGE)"
        apply {{path} { source $path }} $::env(DAMAGE)
    }
    set block [ord::get_db_block]
    read_sdc $sdc_file

    # parasitics
    if {[info exists ::env(SLOW_SPEF)] && [info exists ::env(FAST_SPEF)]} {
        read_spef -corner slow $::env(SLOW_SPEF)
        read_spef -corner fast $::env(FAST_SPEF)
        note "parasitics from $::env(SLOW_SPEF) (slow) and $::env(FAST_SPEF) (fast)"
    } elseif {[info exists ::env(SLOW_SPEF)] || [info exists ::env(FAST_SPEF)]} {
        error "a SPEF is given for one corner only"
    } else {
        # clock nets on M5 as the flow's clock tree step estimates them
        source $::env(SET_RC_TCL)
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        note "parasitics estimated from placement, since no SPEF is given"
    }
    set_propagated_clock [all_clocks]
} message]} {
    fail inputs $message
    finish
}

# floorplan
note ""
note "floorplan"
if {[catch {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    judge die_ratio [format "die %.3f x %.3f um, ratio %.4f (the specification's 1.4, within 0.002)" \
        [microns [$die dx]] [microns [$die dy]] $ratio] [expr {abs($ratio - 1.4) <= 0.002}]

    # Standard cells with taps, without fill and decap, plus macros, over the core.
    set cell_area 0.0
    set macro_area 0.0
    set logic_cells 0
    set vt_count [dict create L 0 R 0 SL 0]
    set vt_area [dict create L 0.0 R 0.0 SL 0.0]
    set hold_count 0
    set hold_area 0.0
    set hold_masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        set area [master_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $master_name]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^TAPCELL} $master_name]} continue
        incr logic_cells
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
            error "cell [$inst getName] has the master $master_name of no known threshold"
        }
        dict incr vt_count $flavour
        dict set vt_area $flavour [expr {[dict get $vt_area $flavour] + $area}]
        if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} $master_name]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters $master_name
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    judge utilization [format "cells %.1f um2 with taps, macros %.1f um2, core %.1f um2, utilization %.2f%% (the specification's 53%%, within 2 points)" \
        $cell_area $macro_area $core_area $utilization] [expr {abs($utilization - 53.0) <= 2.0}]
} message]} {
    fail floorplan "could not be measured: $message"
}

# threshold flavours and hold buffers
# Hold buffers are the instances that repair_timing inserts for hold, which
# it names hold<N>, whatever master they were resized to since.
note ""
note "cells"
if {[catch {
    foreach flavour {L R SL} {
        note [format "  %-3s %7d cells (%5.2f%%)  %9.1f um2 (%5.2f%%)" $flavour [dict get $vt_count $flavour] \
            [expr {100.0 * [dict get $vt_count $flavour] / $logic_cells}] [dict get $vt_area $flavour] \
            [expr {100.0 * [dict get $vt_area $flavour] / $cell_area}]]
    }
    set slvt_share [expr {100.0 * [dict get $vt_count SL] / $logic_cells}]
    judge slvt_share [format "SLVT %d of %d cells without taps, fill or decap, %.2f%% (the specification's limit 28%%)" \
        [dict get $vt_count SL] $logic_cells $slvt_share] [expr {$slvt_share <= 28.0}]
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    note "  hold buffers by master: [expr {[dict size $hold_masters] ? $hold_masters : {none}}]"
    judge hold_buffer_area [format "hold buffers (repair_timing's instances hold<N>) %d, %.1f um2, %.2f%% of the cell area (the specification's limit under 8%%)" \
        $hold_count $hold_area $hold_share] [expr {$hold_share < 8.0}]
} message]} {
    fail cells "could not be measured: $message"
}

# clock arrivals
# The arrival of the rising edge at each clock pin is read from OpenSTA's
# arrival paths for each clock and corner, midway between the early and the
# late arrival, which takes out the constraints' derates. report_clock_skew
# compares launch and capture pairs and can mislead behind clock gates.
note ""
note "clocks (rising arrival at the clock pins in ps, midway between early and late, from OpenSTA's path arrivals)"
if {[catch {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    set unclocked 0
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![string match fake* [get_property [$pin instance] ref_name]]} { lappend pins [list registers $pin] }
    }
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
        lappend pins [list gates [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    }
    foreach macro [get_cells -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend pins [list macros $pin] }
        }
    }
    foreach entry $pins {
        lassign $entry kind pin
        set found 0
        set times [dict create]
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\d+ (\S+) \S+ (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> corner clock edge propagation]} {
                    $paths finish
                    error "unparsed arrival tag [$path tag] at [get_full_name $pin]"
                }
                if {$propagation ne "prop"} { error "$clock is not propagated at [get_full_name $pin]" }
                set source_edge [expr {$edge eq "^" ? "rise" : "fall"}]
                set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
                set key [list $clock $corner $side]
                if {![dict exists $times $key]} {
                    dict set times $key $time
                } else {
                    dict set times $key [tcl::mathfunc::$side $time [dict get $times $key]]
                }
                set found 1
            }
            $paths finish
        }
        dict for {key time} $times {
            lassign $key clock corner side
            if {$side eq "max"} continue
            if {![dict exists $times [list $clock $corner max]]} { error "$clock has no late arrival at [get_full_name $pin]" }
            set late [dict get $times [list $clock $corner max]]
            dict set arrivals $kind $clock $corner [string map {\\ ""} [get_full_name $pin]] [expr {($time + $late) / 2}]
        }
        if {!$found} {
            incr unclocked
            if {$unclocked <= 10} { note "  no clock arrival at [get_full_name $pin]" }
        }
    }
    if {$unclocked} { fail clocks "$unclocked clock pins of registers, gates or macros have no clock arrival" }

    note [format "  %-9s %-8s %-6s %6s %8s %8s %8s %8s" kind clock corner pins min max mean skew]
    foreach kind {registers gates} {
        foreach clock {clk cfg_clk tap_tck} {
            foreach corner {slow fast} {
                if {![dict exists $arrivals $kind $clock $corner]} {
                    if {$kind eq "registers"} { fail clocks "$clock reaches no register at the $corner corner" }
                    continue
                }
                set times [dict values [dict get $arrivals $kind $clock $corner]]
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                note [format "  %-9s %-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $kind $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
            }
        }
    }
    note "  macro clock pins, arrival and offset from the registers' mean:"
    foreach clock {clk cfg_clk tap_tck} {
        foreach corner {slow fast} {
            if {![dict exists $arrivals macros $clock $corner]} continue
            set mean [dict get $arrivals registers $clock $corner]
            set mean [expr {[tcl::mathop::+ {*}[dict values $mean]] / [dict size $mean]}]
            dict for {name time} [dict get $arrivals macros $clock $corner] {
                note [format "    %-8s %-6s %-45s %8.1f %+8.1f" $clock $corner $name $time [expr {$time - $mean}]]
            }
        }
    }
    note "  the specification sets no bar on skew or insertion delay, so these figures are measured only"
} message]} {
    fail clocks "could not be measured: $message"
}

# scan chains
# Each chain is traced in the database from scan_out back through buffers,
# inverters, scan flops (SI to QN) and lockup latches (D to Q) to scan_in,
# and compared with the chain description.
note ""
note "scan chains (traced in the database from each scan_out to its scan_in)"
if {[catch {
    set channel [open $::env(SCAN_CHAINS)]
    set description [json::json2dict [read $channel]]
    close $channel
    set chain_count [llength [dict get $description chains]]
    if {$chain_count != 16} { fail scan_lengths "$chain_count chains described, not 16" }

    # clock of each register, from the arrivals above
    set clock_of [dict create]
    dict for {clock corners} [dict get $arrivals registers] {
        foreach name [dict keys [dict get $corners slow]] {
            dict lappend clock_of [string range $name 0 [string last / $name]-1] $clock
        }
    }

    set lengths {}
    set chain_clocks [dict create]
    note [format "  %-5s %6s %8s %8s  %s" chain flops lockups inverted clocks]
    foreach chain [dict get $description chains] {
        set index [dict get $chain chain]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set elements {}
        set inverted 0
        set visited [dict create]
        dict set chain_clocks $index {}
        while {1} {
            if {[llength [$net getBTerms]] && [lindex [$net getBTerms] 0] eq $scan_in} break
            if {[dict exists $visited [$net getName]]} { error "chain $index runs in a loop at [$net getName]" }
            dict set visited [$net getName] 1
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} { error "chain $index: [$net getName] has no driver" }
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master_name]} {
                set elements [linsert $elements 0 [list flop $inst]]
                set net [[$inst findITerm SI] getNet]
                incr inverted
            } elseif {[regexp {^DLLx1} $master_name]} {
                set elements [linsert $elements 0 [list lockup $inst]]
                set net [[$inst findITerm D] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
                if {[regexp {^INV} $master_name]} { incr inverted }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { set net [$iterm getNet] }
                }
            } else {
                set elements [linsert $elements 0 [list other $inst]]
                break
            }
            if {$net eq "NULL"} { error "chain $index: [$inst getName] has an open scan input" }
        }

        # links, lockups and synchronizer stages
        set flops {}
        set lockups {}
        set previous ""
        set latch ""
        foreach element $elements {
            lassign $element kind inst
            set name [$inst getName]
            if {$kind eq "other"} {
                fail scan_lockups "chain $index reaches $name, which is neither a scan flop nor a lockup latch"
                continue
            }
            if {[regexp {_sync\.(stage\\?\[0\\?\]|first_stage)} $name]} {
                fail scan_synchronizers "chain $index holds the synchronizer first stage $name"
            }
            set plain_name [string map {\\ ""} $name]
            set clocks [expr {[dict exists $clock_of $plain_name] ? [dict get $clock_of $plain_name] : {}}]
            if {[llength $clocks] != 1} {
                fail scan_lockups "chain $index: $name is clocked by [llength $clocks] clocks"
                continue
            }
            if {$kind eq "lockup"} {
                if {$latch ne ""} { fail scan_lockups "chain $index has two lockup latches in a row at $name" }
                if {$previous eq "" || $clocks ne [lindex $previous 1]} {
                    fail scan_lockups "chain $index: lockup $name is not clocked by the flop that feeds it"
                }
                set latch $name
                lappend lockups $name
                continue
            }
            if {$previous ne ""} {
                set changed [expr {$clocks ne [lindex $previous 1]}]
                if {$changed && $latch eq ""} {
                    fail scan_lockups "chain $index passes from [lindex $previous 1] to $clocks at $name without a lockup latch"
                }
                if {!$changed && $latch ne ""} {
                    fail scan_lockups "chain $index has the lockup $latch inside one clock at $name"
                }
            }
            set latch ""
            set previous [list $name $clocks]
            lappend flops $plain_name
            dict set chain_clocks $index $clocks 1
        }
        if {$latch ne ""} { fail scan_lockups "chain $index ends on the lockup $latch" }
        lappend lengths [llength $flops]
        note [format "  %-5d %6d %8d %8d  %s" $index [llength $flops] [llength $lockups] [expr {$inverted % 2}] \
            [join [dict keys [dict get $chain_clocks $index]] ", "]]

        # against the description
        if {$flops ne [dict get $chain flops]} {
            fail scan_description "chain $index as traced differs from the description ([llength $flops] flops traced, [llength [dict get $chain flops]] described)"
        }
        if {[llength $lockups] != [llength [dict get $chain lockups]]} {
            fail scan_description "chain $index has [llength $lockups] lockups, the description [llength [dict get $chain lockups]]"
        }
        if {$inverted % 2 != [dict get $chain inverted]} {
            fail scan_description "chain $index shifts [expr {$inverted % 2 ? {inverted} : {upright}}], against the description"
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    judge scan_lengths [format "%d chains of %d to %d flops, %.2f%% apart (the specification's limit 2%%)" \
        [llength $lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]] \
        [expr {$longest <= 1.02 * $shortest}]
    foreach item {scan_lockups scan_synchronizers scan_description} {
        if {$item ni $failed} { note "  $item: pass" }
    }
} message]} {
    fail scan_chains "could not be traced: $message"
}

# pins as placed
# The north edge holds the four wide interfaces west to east, the west edge
# the register port, TAP, clock and reset north to south, each bus from bit 0,
# and the south edge the test pins with each chain's pair in its strip.
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# port names with bus bits from bit 0, as the plan lists them
proc planned_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} { lappend found [list $bit [$bterm getName]] }
        }
        if {[llength $found]} {
            lappend bits {*}[lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
        } else {
            lappend bits $name
        }
    }
    return $bits
}

# runs of bus bits written as name[first:last]
proc compact {names} {
    set runs {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit] && [llength $runs]} {
            lassign [lindex $runs end] last_bus first last
            if {$bus eq $last_bus && $bit == $last + 1} {
                lset runs end [list $bus $first $bit]
                continue
            }
        }
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            lappend runs [list $bus $bit $bit]
        } else {
            lappend runs [list $name "" ""]
        }
    }
    lmap run $runs {
        lassign $run name first last
        expr {$first eq "" ? $name : $first == $last ? "$name\[$first\]" : "$name\[$first:$last\]"}
    }
}

note ""
note "pins as placed"
if {[catch {
    set placed [dict create north {} west {} south {} east {} inside {}]
    set layers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            fail pin_order "[$bterm getName] is not placed"
            continue
        }
        set edge [edge_of $bterm]
        set box [$bterm getBBox]
        set position [expr {$edge in {west east} ? -[$box yMin] : [$box xMin]}]
        dict lappend placed $edge [list $position [$bterm getName]]
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] { dict set layers $edge [[$pin_box getTechLayer] getName] 1 }
        }
    }
    foreach edge {north west south east inside} {
        set order [lmap item [lsort -integer -index 0 [dict get $placed $edge]] { lindex $item 1 }]
        dict set placed $edge $order
        if {![llength $order]} continue
        set direction [expr {$edge in {west east} ? "north to south" : "west to east"}]
        note "  $edge ($direction, [join [dict keys [dict get $layers $edge]] ,], [llength $order] pins): [join [compact $order] { }]"
    }

    set plan [dict create north [planned_bits {
        req_valid req_ready req_data
        axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst
        axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast
        res_valid res_ready res_data
    }] west [planned_bits {
        cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
        tap_tck tap_tms tap_tdi tap_tdo tap_trst_n
        clk rst_n
    }]]
    foreach edge {north west} {
        set order [dict get $placed $edge]
        set expected [dict get $plan $edge]
        set missing {}
        set planned {}
        foreach name $expected {
            if {$name in $order} { lappend planned $name } else { lappend missing $name }
        }
        set extra {}
        set kept {}
        foreach name $order {
            if {$name in $expected} { lappend kept $name } else { lappend extra $name }
        }
        if {[llength $missing]} { fail pin_order "$edge edge lacks [join [compact $missing] { }]" }
        if {[llength $extra]} { fail pin_order "$edge edge also holds [join [compact $extra] { }]" }
        for {set position 0} {$position < [llength $kept]} {incr position} {
            if {[lindex $kept $position] ne [lindex $planned $position]} {
                fail pin_order "$edge edge holds [lindex $kept $position] where the plan has [lindex $planned $position] ([expr {$position + 1}]. pin)"
                break
            }
        }
    }
    foreach {edge layer} {north M5 west M4 south M5} {
        if {[dict keys [dict get $layers $edge]] ne $layer} {
            fail pin_order "$edge pins are on [join [dict keys [dict get $layers $edge]] ,], not $layer"
        }
    }
    set core [$block getCoreArea]
    set strip [expr {[$core dx] / 16.0}]
    set south [dict get $placed south]
    set test_pins {test_mode scan_en}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    foreach name $south {
        if {$name ni $test_pins} { fail pin_order "south edge also holds $name" }
    }
    foreach name {test_mode scan_en} {
        if {$name ni $south} { fail pin_order "$name is not on the south edge" }
    }
    for {set chain 0} {$chain < 16} {incr chain} {
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || $name ni $south} {
                fail pin_order "$name is not on the south edge"
                continue
            }
            set box [$bterm getBBox]
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {int(($middle - [$core xMin]) / $strip) != $chain} { fail pin_order "$name is not in strip $chain" }
        }
    }
    if {[llength [dict get $placed east]] || [llength [dict get $placed inside]]} {
        fail pin_order "pins off the planned edges: [join [compact [concat [dict get $placed east] [dict get $placed inside]]] { }]"
    }
    if {"pin_order" ni $failed} { note "  pin_order: pass, as the integration notes and the floorplan's pin plan give it" }
} message]} {
    fail pin_order "could not be read: $message"
}

note ""
dict for {item count} $findings {
    if {$count > 10} { note "FAIL $item: $count findings in all" }
}
finish
