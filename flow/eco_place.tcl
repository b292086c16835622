# placement and global routing of a functional ECO on the routed block:
# the imported cells are legalized with every other cell locked, the block
# is routed globally again, and only nets that lose their wires keep guides
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_import.odb eco_1_import.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set channel [open $::env(ECO_ADDED)]
set added {}
foreach name [split [string trim [read $channel]] \n] {
    dict set added $name 1
}
close $channel

proc unescaped {name} {
    string map {"\\\[" "\[" "\\\]" "\]"} $name
}

# legalization of the new cells only
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [unescaped [$inst getName]]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $added [unescaped [$inst getName]]]} { incr moved }
}
puts "eco: cells legalized $moved, cells locked [llength $locked]"

# area against the core
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "eco: utilization %.2f%% of the core (cells and macros %.1f um2)" \
    [expr {100.0 * $cell_area / $core_area}] [expr {$cell_area / 1e6}]]

# global routing of every net; the wired nets keep their wires
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_2_place.sdc
