# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
