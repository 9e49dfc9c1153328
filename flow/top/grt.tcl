# Top after global routing: slew and setup repair on the routed estimates, with the routes of
# the changed nets brought up to date. Hold is left to the sessions of one corner each
# (grt_hold.tcl), since with both corners loaded the divided clocks mix their latencies.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

source $::env(FLOW_LIB)/supplies.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
# Hold is repaired on the global routes in a session for each corner and mode (grt_hold.tcl),
# which start from this copy; the last of them writes 5_1_grt.odb again.
write_db $::env(RESULTS_DIR)/5_1_grt_raw.odb
