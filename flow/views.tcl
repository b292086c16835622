# hand-off views at one corner, in a session of its own so that no other
# corner's delays reach the timing model
source $::env(FLOW_VARS)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/glenboro_tex_$corner.spef
read_spef $views/glenboro_tex_$corner.spef

# timing model of functional mode
# The constraints are read without the outside driving cell, which the
# integrator's own drivers replace, and the clock source latency is left out.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name glenboro_tex_$corner $views/glenboro_tex_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/glenboro_tex.lef
    write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] $views/glenboro_tex.v
}
