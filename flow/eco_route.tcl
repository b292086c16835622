# detailed routing of the nets that the ECO left without wires, in a scratch
# design read from DEF in which every other net is special wiring
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_3_held.def
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/eco_3_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_3_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_3_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1
puts "eco: router violations [detailed_route_num_drvs]"
if {[detailed_route_num_drvs] != 0} {
    error "eco: routing ended with [detailed_route_num_drvs] violations"
}
write_def $::env(RESULTS_DIR)/eco_3_routed.def
