# Post-route repair of slew on the routed ECO by sizing and buffering. The
# drivers that it changes are legalized with every other cell locked, and the
# nets on their pins lose their wires and get guides, to be routed again.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb eco_3_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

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

read_extracted $::env(RESULTS_DIR)/eco_3_route.odb eco_5_slew_before
puts "eco: before pins over their slew limit [sta::max_slew_violation_count]"

# cells and the pins of each net before the repair
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

repair_design -slew_margin 0 -cap_margin 0

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set released 0
set names {}
foreach inst $changed {
    lappend names [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
}
puts "eco: cells sized or added [llength $changed], nets on their pins [expr {$released}]"
set channel [open $::env(RESULTS_DIR)/eco_5_slew.added w]
puts $channel [join $names \n]
close $channel

# guides for the nets without wires
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_5_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/eco_5_slew.odb
