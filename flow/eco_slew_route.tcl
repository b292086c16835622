# the slew repair's nets routed as the ECO's are, with every other net held
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_5_held.def
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/eco_5_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_5_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1
puts "eco: router violations [detailed_route_num_drvs]"
if {[detailed_route_num_drvs] != 0} {
    error "eco: routing ended with [detailed_route_num_drvs] violations"
}
write_def $::env(RESULTS_DIR)/eco_5_routed.def
