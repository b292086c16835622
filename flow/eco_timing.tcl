# Post-route repair of setup and slew on the routed ECO, by threshold flavor
# alone, so that every wire stays as routed.
#
# The nets that the ECO routes again are no longer those of the release, and
# some run longer or on lower layers. A pin over its slew limit gets a faster
# flavor of its driver (RVT to LVT, LVT to SLVT), and a path under the setup
# margin at the slow corner gets a faster flavor of its cells in turn. A swap
# stands only if no signal pin's hold slack at the fast corner falls below the
# smaller of its value before and the hold margin. Timing comes from the
# flow's own extraction of the routed wiring, in a session of its own.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_5_route.odb eco_5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# setup slack sought at the slow corner and hold slack kept at the fast one, in ps
set setup_margin 5.0
set hold_margin 3.0
set max_rounds 6

proc read_extracted {odb name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    set script $::env(OBJECTS_DIR)/$name.tcl
    set file [open $script w]
    puts $file "read_db $odb"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $spef"
    close $file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc worst_slack {corner check} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $check -scenes $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc report_figures {label} {
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s %s setup %.2f hold %.2f" $label $corner \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
    puts "eco: $label pins over their slew limit [sta::max_slew_violation_count]"
}

# the next faster flavor of a master, or "" when it has none
proc faster_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavor]} { return "" }
    set next [dict get {R L L SL SL {}} $flavor]
    if {$next eq ""} { return "" }
    set master [$::db findMaster ${base}_ASAP7_75t_$next]
    if {$master eq "NULL"} { return "" }
    return $master
}

proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}

proc worst_hold {cell} {
    set hold 1e30
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ne "input" && $direction ne "output"} continue
        set h [get_property $pin slack_min]
        if {$h ne "" && $h < 1e29} { set hold [expr {min($hold, $h)}] }
    }
    return $hold
}

# Gives a cell its next faster flavor; keeps it only if hold holds. Returns 1
# for a swap that stands.
proc try_faster {cell} {
    global hold_margin
    set inst [sta::sta_to_db_inst $cell]
    set old [$inst getMaster]
    set new [faster_master [$old getName]]
    if {$new eq "" || [pin_shapes $old] ne [pin_shapes $new]} { return 0 }
    set hold_before [worst_hold $cell]
    $inst swapMaster $new
    set hold_after [worst_hold $cell]
    if {$hold_after < min($hold_before, $hold_margin)} {
        $inst swapMaster $old
        return 0
    }
    puts [format "eco: %s %s to %s, hold %.2f to %.2f" [$inst getName] [$old getName] [$new getName] $hold_before $hold_after]
    return 1
}

read_extracted $::env(RESULTS_DIR)/eco_5_route.odb eco_4_timing_before
report_figures before

set swaps 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set changed 0

    # slew: the driver of each pin over its limit
    sta::with_output_to_variable report {
        report_check_types -max_slew -violators -scene slow
    }
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    dict for {name cell} $drivers {
        incr changed [try_faster $cell]
    }

    # setup: the cells of each path under the margin, endpoint first; a path
    # object does not outlive a swap, so every path's cells are taken first
    set paths {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
            if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
        }
        lappend paths [lreverse $cells]
    }
    foreach cells $paths {
        foreach cell $cells {
            if {[try_faster $cell]} {
                incr changed
                break
            }
        }
    }
    puts "eco: round $round slew drivers [dict size $drivers], setup paths [llength $paths], swaps $changed"
    incr swaps $changed
    if {$changed == 0} break
}
report_figures repaired
puts "eco: flavor swaps for setup and slew $swaps"

orfs_write_db $::env(RESULTS_DIR)/eco_4_timing.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_4_timing.sdc
