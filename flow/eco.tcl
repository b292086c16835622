# The constraints' port budgets are measured from the built tree when read.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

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

proc report_figures {label} {
    foreach corner $::env(CORNERS) {
        set figures {}
        foreach check {max min} {
            set worst 1e30
            foreach path [find_timing_paths -path_delay $check -scenes $corner] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            lappend figures [format %.1f $worst]
        }
        puts "eco: $label $corner setup [lindex $figures 0] hold [lindex $figures 1]"
    }
    puts "eco: $label pins over their slew limit [sta::max_slew_violation_count]"
}

# A cell needs its nets routed again when it is new, moved or given another
# footprint. A change of threshold flavor keeps every pin shape.
proc footprint {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [footprint $inst] [[$inst getMaster] getName]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

proc cell_changes {before} {
    set cells [lindex $before 0]
    set changes [dict create added 0 swapped 0 removed 0 moved {}]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            dict incr changes added
            dict set changes moved $name 1
            continue
        }
        lassign [dict get $cells $name] location orient base master
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $base ne [footprint $inst]} {
            dict set changes moved $name 1
        } elseif {$master ne [[$inst getMaster] getName]} {
            dict incr changes swapped
        }
    }
    dict for {name record} $cells {
        if {[$::block findInst $name] eq "NULL"} { dict incr changes removed }
    }
    return $changes
}

proc report_cell_changes {before label} {
    set changes [cell_changes $before]
    set added [dict get $changes added]
    puts "eco: $label cells added $added, moved or resized [expr {[dict size [dict get $changes moved]] - $added}], flavor swapped [dict get $changes swapped], removed [dict get $changes removed]"
}

# Destroys the wires of every net whose pins changed or moved since the
# snapshot.
proc release_changed_nets {before label} {
    set nets [lindex $before 1]
    set moved [dict get [cell_changes $before] moved]
    set changed {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        set touched 0
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            lappend pins "$inst/[[$iterm getMTerm] getName]"
            if {[dict exists $moved $inst]} { set touched 1 }
        }
        set name [$net getName]
        if {$touched || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
            lappend changed $net
        }
    }
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $label nets with changed pins [llength $changed]"
}

# The routed database keeps the global route guides of every net, and the
# detailed router assigns tracks to each net that has guides, wired or not.
# The guides of every net that keeps its wires are dropped, so that only the
# nets without wires are routed. The global router also drops the wires of
# the nets that it routes again.
proc route_unwired_nets {label} {
    set unwired 0
    set unguided 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unwired
            if {![llength [$net getGuides]]} { incr unguided }
        }
    }
    puts "eco: $label nets to route $unwired"
    if {$unwired == 0} {
        puts "eco: $label routing skipped"
        return
    }
    if {$unguided} {
        error "eco: $unguided nets without wires have no route guides"
    }

    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -drc_report_iter_step 5 -verbose 1
    puts "eco: $label router violations [detailed_route_num_drvs]"
}

# Cells that keep their place and footprint are locked while the new and
# resized ones are legalized around them.
proc legalize_changed_cells {before} {
    set cells [lindex $before 0]
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
        lassign [dict get $cells $name] location orient base
        if {$location eq [$inst getLocation] && $base eq [footprint $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

read_extracted $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before
report_figures before

# repair
remove_fillers
set before [snapshot]
global_route -start_incremental
repair_design -slew_margin 20
# hold to zero margin only, on the parasitics that sign-off reads too
repair_timing -hold -hold_margin 0 -verbose
legalize_changed_cells $before
release_changed_nets $before repair
global_route -end_incremental

# Setup is repaired by threshold flavor alone, and after the incremental
# global route: the global router drops the wires of every net on a cell
# whose master changes, though a flavor swap keeps all its pin shapes.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap -repair_tns 0 -skip_crit_vt_swap -skip_last_gasp -verbose
report_cell_changes $before repair
report_figures repaired
route_unwired_nets repair

# antennas of the nets routed again; repair_antennas updates the global
# routes of the nets that it gives diodes
for {set round 1} {[check_antennas] && $round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    set before [snapshot]
    repair_antennas
    legalize_changed_cells $before
    report_cell_changes $before "antenna $round"
    release_changed_nets $before "antenna $round"
    route_unwired_nets "antenna $round"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

read_extracted $::env(RESULTS_DIR)/5_4_eco.odb 5_4_eco_after
report_figures after
