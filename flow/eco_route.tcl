# detailed routing of the nets that the ECO left without wires, antenna
# repair on them, and filler
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_release.odb eco_2_release.sdc
set block [ord::get_db_block]

proc route {label} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_3_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_3_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -drc_report_iter_step 5 -verbose 1
    puts "eco: $label router violations [detailed_route_num_drvs]"
}

# the guides of nets that are wired again are dropped before each round
proc drop_wired_guides {} {
    set routed 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        } elseif {[llength [$net getGuides]]} {
            incr routed
        }
    }
    return $routed
}

puts "eco: nets to route [drop_wired_guides]"
route first

# antennas on the rerouted nets, in rounds as in the flow's routing step
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    if {![check_antennas]} break
    repair_antennas
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    puts "eco: antenna round $round nets to route [drop_wired_guides]"
    route "antenna round $round"
}

if {[detailed_route_num_drvs] != 0} {
    error "eco: routing ended with [detailed_route_num_drvs] violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_3_route.sdc
