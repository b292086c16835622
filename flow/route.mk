# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_flops.tcl
# slew repair of large nets at global route (flow/grt_flops.tcl)
export GRT_SLEW_FANOUT = 64
export GRT_SLEW_MARGIN = 40
