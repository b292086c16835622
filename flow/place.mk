# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# Slew rose past the limit on 13 long nets after detailed routing (run
# flow_first), so repair keeps a margin in placement and global routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
