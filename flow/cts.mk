# clock tree
# The tree's repair runs in POST_CTS_TCL, after the constraints are read again
# with the tree built, so that port budgets follow its insertion delay.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Detailed routing took the last picoseconds of a repair without margin
# (run flow_first), so the tree and global routing repair to 20 ps.
export SETUP_SLACK_MARGIN = 20
