# ins_lane, clock tree, routing and finishing, on top of the earlier stages' settings
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# clock tree
# One LVT buffer type keeps the lane's insertion near its 200 ps budget; clusters are kept
# small so that the leaf nets stay short on the wide outline.
export CTS_BUF_LIST      = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE  = 20
export CTS_CLUSTER_DIAMETER = 25

# routing
export FASTROUTE_TCL     = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/supplies.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/band.tcl

# fill
# Fillers only: the decaps' M1 shapes would land beside wires that are already routed.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
