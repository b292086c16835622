# floorplan
# The die is 1.4 times wider than tall and the core sits 8 rows (2.16 um) in
# from it, so macro pins land on M4 tracks. The core holds the routed cells
# with taps (14,903 um2 in run flow_first) and the macros (4,722 um2) at 53%.
export DIE_AREA = 0 0 232.848 166.32
export CORE_AREA = 2.16 2.16 230.688 164.16
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/power.tcl
