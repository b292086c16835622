# floorplan
# The die is 1.4 times wider than tall and the core sits 8 rows (2.16 um) in
# from it, so macro pins land on M4 tracks. The core holds the placed cells
# with taps (14,704 um2 placed with two lanes) and the macros (4,722 um2) at
# 53%, which gives 36,653 um2. runs/place_outline.rst has the derivation.
export DIE_AREA = 0 0 231.714 165.51
export CORE_AREA = 2.16 2.16 229.554 163.35
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/power.tcl
