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

# stages, each a file of its own so that a change reruns only that stage and
# those after it
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
