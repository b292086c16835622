export DESIGN_NAME = glenboro_tex
export DESIGN_NICKNAME = glenboro_tex
export PLATFORM = asap7

# own reports at each stage replace the stock metrics, which take minutes here
export SKIP_REPORT_METRICS = 1

# sources and run-time views, written by flow/setup.tcl from design.json
include $(FLOW_BUILD)/setup.mk

export SDC_FILE = $(FLOW_BUILD)/glenboro_tex.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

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

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
