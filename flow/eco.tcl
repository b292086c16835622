# Post-route repair of the last hold misses at the fast corner and of pins
# over their slew limit, on the routed database and without new routing.
#
# A hold miss left after detailed routing is mended by giving a cell on its
# path a slower threshold flavor (SLVT to LVT, LVT to RVT): the launching
# flop first, then the cells of the data path in order. Every flavor of an
# ASAP7 cell has the same outline and the same pin shapes (checked below for
# each swap), so the wiring stays as routed and only the GDS changes. No cell
# is added, moved or resized, and no net is routed again.
#
# A swap stands only if every pin of the cell keeps at least
# setup_keep ps of setup slack at the slow corner and no pin's hold slack
# falls below the smaller of its value before and the margin. Timing comes
# from the flow's own extraction of the routed wiring, read for each corner.

# The constraints' port budgets are measured from the built tree when read.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# hold slack sought at each endpoint, and setup slack that a swapped cell
# keeps, in ps
set hold_margin 3.0
set setup_keep 20.0
set max_rounds 4

# Extraction reorders the wires that it reads, and the reordered wiring is
# not the routed one: it has shorts, spacing and minimum area errors all over
# the block. Each database is therefore extracted in a session of its own, and
# the wiring of this session is never extracted.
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

# A pin over its slew limit is mended by giving the driver of its net the
# next faster flavor (RVT to LVT, LVT to SLVT) under the same checks, the
# setup check turned into keeping the slack that the pins had.

# The next faster flavor of a master, or "" when it has none.
proc faster_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavor]} { return "" }
    set next [dict get {R L L SL SL {}} $flavor]
    if {$next eq ""} { return "" }
    set master [$::db findMaster ${base}_ASAP7_75t_$next]
    if {$master eq "NULL"} { return "" }
    return $master
}

# The next slower flavor of a master, or "" when it has none.
proc slower_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavor]} { return "" }
    set next [dict get {SL L L R R {}} $flavor]
    if {$next eq ""} { return "" }
    set master [$::db findMaster ${base}_ASAP7_75t_$next]
    if {$master eq "NULL"} { return "" }
    return $master
}

# Two masters are interchangeable in the routed layout when their outlines
# and every pin shape agree.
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

# The worst setup slack at the slow corner and hold slack at the fast corner
# over the signal pins of an instance.
proc pin_slacks {cell} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ne "input" && $direction ne "output"} continue
        if {[get_property $pin is_register_clock]} continue
        set s [get_property $pin slack_max]
        set h [get_property $pin slack_min]
        if {$s ne "" && $s < 1e29} { set setup [expr {min($setup, $s)}] }
        if {$h ne "" && $h < 1e29} { set hold [expr {min($hold, $h)}] }
    }
    return [list $setup $hold]
}

# The cells of a path, launching cell first. A path object does not outlive
# a change of the netlist, so the cells are taken before any swap.
proc path_cells {path} {
    set cells {}
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        set name [get_full_name $cell]
        if {[lsearch -exact $names $name] >= 0} continue
        lappend names $name
        lappend cells $cell
    }
    return $cells
}

# Tries the cells of one hold path in order; returns the instance swapped,
# or "" when none could be.
proc mend_path {cells} {
    global hold_margin setup_keep
    foreach cell $cells {
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        set old [$inst getMaster]
        set new [slower_master [$old getName]]
        if {$new eq ""} continue
        if {[pin_shapes $old] ne [pin_shapes $new]} {
            puts "eco: [$old getName] and [$new getName] differ in pin shapes, $name kept"
            continue
        }
        lassign [pin_slacks $cell] setup_before hold_before
        replace_cell $cell [$new getName]
        lassign [pin_slacks $cell] setup_after hold_after
        if {$setup_after < $setup_keep || $hold_after < min($hold_before, $hold_margin)} {
            replace_cell $cell [$old getName]
            puts [format "eco: %s to %s refused: setup %.2f, hold %.2f to %.2f" \
                $name [$new getName] $setup_after $hold_before $hold_after]
            continue
        }
        puts [format "eco: %s %s to %s, setup %.2f to %.2f, hold %.2f to %.2f" \
            $name [$old getName] [$new getName] $setup_before $setup_after $hold_before $hold_after]
        return $name
    }
    return ""
}

proc endpoint_object {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    return $object
}

read_extracted $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before
report_figures before

set swapped {}
set left {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set endpoints {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -scenes $corner \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
            lappend endpoints [list $corner [get_full_name [get_property $path endpoint]]]
        }
    }
    puts "eco: round $round hold endpoints under $hold_margin ps: [llength $endpoints]"
    if {![llength $endpoints]} break
    set left {}
    set changed 0
    foreach item $endpoints {
        lassign $item corner endpoint
        # the path is found again, since an earlier swap may have mended it
        set paths [find_timing_paths -to [endpoint_object $endpoint] -path_delay min \
            -scenes $corner -slack_max $hold_margin]
        if {![llength $paths]} continue
        set name [mend_path [path_cells [lindex $paths 0]]]
        if {$name eq ""} {
            lappend left $endpoint
        } else {
            lappend swapped $name
            incr changed
        }
    }
    if {!$changed} break
}
puts "eco: flavor swaps [llength $swapped]"
foreach name $left {
    puts "eco: no swap mends the hold of $name"
}
report_figures repaired

# pins over their slew limit at any corner, as the timer lists them
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin] && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    return $pins
}

set faster {}
foreach pin [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if {$driver eq ""} {
        puts "eco: the net of $pin has no driving cell"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[lsearch -exact $faster $name] >= 0} continue
    set inst [sta::sta_to_db_inst $cell]
    set old [$inst getMaster]
    set new [faster_master [$old getName]]
    if {$new eq "" || [pin_shapes $old] ne [pin_shapes $new]} {
        puts "eco: no faster flavor of [$old getName] for $name, driving $pin"
        continue
    }
    lassign [pin_slacks $cell] setup_before hold_before
    replace_cell $cell [$new getName]
    lassign [pin_slacks $cell] setup_after hold_after
    if {$setup_after < min($setup_before, $setup_keep) || $hold_after < min($hold_before, $hold_margin)} {
        replace_cell $cell [$old getName]
        puts [format "eco: %s to %s refused: setup %.2f to %.2f, hold %.2f to %.2f" \
            $name [$new getName] $setup_before $setup_after $hold_before $hold_after]
        continue
    }
    puts [format "eco: %s %s to %s for the slew at %s, setup %.2f to %.2f, hold %.2f to %.2f" \
        $name [$old getName] [$new getName] $pin $setup_before $setup_after $hold_before $hold_after]
    lappend faster $name
}
puts "eco: faster flavors for slew [llength $faster]"
report_figures "slew repaired"

if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

read_extracted $::env(RESULTS_DIR)/5_4_eco.odb 5_4_eco_after
report_figures after
