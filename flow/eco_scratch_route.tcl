# Detailed routing of the nets without wires in a scratch design read from
# DEF ($ECO_HELD), in which every other net is special wiring that the router
# cannot move. The result is written as $ECO_ROUTED even where violations
# remain: their nets are routed again in the next round (eco.mk).
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_HELD).def
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_HELD)_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTED)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/$::env(ECO_ROUTED)_maze.log \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: router violations $violations"
write_def $::env(RESULTS_DIR)/$::env(ECO_ROUTED).def
set file [open $::env(RESULTS_DIR)/$::env(ECO_ROUTED).violations w]
puts $file $violations
close $file
