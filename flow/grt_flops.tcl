# A last setup repair after global routing, with the flops free to take a
# faster flavor or size. The flow keeps SDF* cells out of synthesis, since its
# flops become scan flops by database edits after it, and the platform hands
# the same list to every repair, so that no flop could otherwise change: the
# worst paths start and end at LVT flops whose flavor and size the repair
# never touched. The stock repair of this stage runs first; this one takes
# the paths that it left under the margin, and the moved cells are legalized
# and their nets routed again before the guides are written once more.
#
# Before it, the nets of more than GRT_SLEW_FANOUT pins are repaired to
# GRT_SLEW_MARGIN percent under the slew limit. On such nets the extracted
# wiring read up to 1.6 times the far-end slew that the global route gives
# (run grt_slew_wide; in run release_1_3, 327 ps at FF against 217 ps
# estimated on a net of 101 loads). Smaller nets read up to 1.46 times, but
# the flow's own SLEW_MARGIN kept each of them under 272 ps in release_1_3,
# and the wide margin on every net added 576 buffers and too much area.
set margin $::env(SETUP_SLACK_MARGIN)
set flops [get_lib_cells {*/SDFH*}]
set block [ord::get_db_block]
set large {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > $::env(GRT_SLEW_FANOUT)} {
        lappend large [$net getName]
    }
}
puts "grt_flops: slew repair of [llength $large] nets of more than $::env(GRT_SLEW_FANOUT) loads"
set before [llength [$block getInsts]]
global_route -start_incremental
# the per-net repair crashes in its legalizer unless a full repair has run in
# the session, so the stage's own repair is repeated first (nothing is left
# for it to do)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach name $large {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
        error "grt_flops: no timing net for $name"
    }
    rsz::repair_net_cmd $net 0 $::env(GRT_SLEW_MARGIN) $::env(CAP_MARGIN)
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_flops: slew repair added [expr {[llength [$block getInsts]] - $before}] cells"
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
report_design_area
write_guides $::env(RESULTS_DIR)/route.guide
