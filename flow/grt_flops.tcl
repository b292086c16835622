# A last setup repair after global routing, with the flops free to take a
# faster flavor or size. The flow keeps SDF* cells out of synthesis, since its
# flops become scan flops by database edits after it, and the platform hands
# the same list to every repair, so that no flop could otherwise change: the
# worst paths start and end at LVT flops whose flavor and size the repair
# never touched. The stock repair of this stage runs first; this one takes
# the paths that it left under the margin, and the moved cells are legalized
# and their nets routed again before the guides are written once more.
#
# Before it, a slew repair with a wider margin than the flow's SLEW_MARGIN.
# On nets of about a hundred loads, the extracted wiring after detailed
# routing gave up to 1.5 times the far-end slew that the global route's
# estimate gave (217 ps estimated and 327 ps extracted at FF on one net, in
# run release_1_3; most of it the wire's own delay, on 88 um of M2 to M4).
# Repairing to GRT_SLEW_MARGIN percent under the 320 ps limit keeps 1.5 times
# the estimate under it.
set margin $::env(SETUP_SLACK_MARGIN)
set flops [get_lib_cells {*/SDFH*}]
puts "grt_flops: before slew repair: [sta::max_slew_violation_count] pins over their slew limit"
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_flops: before setup wns [sta::format_time [sta::worst_slack_cmd max] 2] hold wns [sta::format_time [sta::worst_slack_cmd min] 2]"
global_route -start_incremental
unset_dont_use $flops
repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes 10000 -verbose
set_dont_use $flops
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_flops: after setup wns [sta::format_time [sta::worst_slack_cmd max] 2] hold wns [sta::format_time [sta::worst_slack_cmd min] 2]"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_flops: final setup wns [sta::format_time [sta::worst_slack_cmd max] 2] hold wns [sta::format_time [sta::worst_slack_cmd min] 2] pins over their slew limit [sta::max_slew_violation_count]"
write_guides $::env(RESULTS_DIR)/route.guide
