# Post-route repair in shift mode, where clk and cfg_clk run in phase. The
# flow's constraints keep the two clocks asynchronous, so they never show the
# hold of the paths into the synchronizers' first stages that shift mode
# times. Slew is repaired here too, on extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

proc eco_figures {label} {
    set slews [sta::max_slew_violation_count]
    puts "eco: $label setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1] slew violations $slews"
}
eco_figures before

# placement of every instance before the repair, to find what it changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -verbose

# The one setup miss of functional mode after routing, 4 ps between two tag
# registers, is not timed at speed here: its gates take the SLVT flavor of the
# same footprint.
set path_cells {}
set path [find_timing_paths -from [get_pins {u_tile_tags.compare_chroma_set[27]$_SDFFCE_PN0P_/QN}] -to [get_pins {u_tile_tags.chroma_pending[4]$_SDFF_PP0_/D}] -path_delay max]
foreach point [get_property $path points] {
    lappend path_cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
}
foreach name [lsort -unique $path_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|ICG)} $master]} continue
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    puts "eco: $name $master to [$faster getName]"
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# wires of every net on a new, moved or resized instance are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_figures after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
