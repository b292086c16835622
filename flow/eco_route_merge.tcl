# the routed nets ($ECO_SPLICED) spliced into the ECO's database, read from
# DEF, then filler, written as $ECO_MERGED
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_SPLICED).def
# the layer resistances take their units from the libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set unwired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unwired }
}
if {$unwired} {
    error "eco: $unwired nets have no wires after the splice"
}
puts "eco: antenna violations [check_antennas]"

filler_placement $::env(FILL_CELLS)

# supply pins of the new cells and the filler, as the floorplan connects them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_MERGED).odb
