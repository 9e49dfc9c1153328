# Top hold repair on the global routes, one corner and one mode a session (CORNERS, HOLD_SDC)
# The sessions after the tree (hold.tcl) time the clock nets on the M5 wire of setup.tcl. The
# global router puts long branches of a tree on lower layers, and in top-09 that put 84 ps of
# wire between a clk_q branch buffer and its leaf: the u_apb.lock_shadow registers then missed
# shift hold by 57 ps at FF after global routing, where the tree's session had left 20 ps. So
# hold is repaired once more on the global routes, each changed net routed again by the global
# router in the same session. The routed layout is mended by the ECO (eco.tcl).
source $::env(FLOW_LIB)/session.tcl
ins::open_session $::env(HOLD_SOURCE) $::env(HOLD_SDC)
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing
namespace eval ins {}
source $::env(FLOW_LIB)/hold_classes.tcl
puts "before the repair at $::env(CORNERS):"
report_worst_slack -min -digits 1
ins::hold_classes [dict get $::env(HOLD_MARGINS) "scan input"]

global_route -start_incremental
ins::repair_hold_by_class $::env(HOLD_MARGINS)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Slew on the routes as they now stand, in the slow sessions: in top-15 the post-route step's
# slew repair left a port buffer's net with 17 loads over 70 um at 0.369 ns on a load pin at
# SS (limit 0.32; sign-off's electrical check failed), and a second pass on the same global
# routes mended it with one buffer.
if {$::env(CORNERS) eq "slow"} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}
source $::env(FLOW_LIB)/supplies.tcl

estimate_parasitics -global_routing
puts "after the repair at $::env(CORNERS):"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
ins::hold_classes [dict get $::env(HOLD_MARGINS) "scan input"]
write_db $::env(RESULTS_DIR)/$::env(HOLD_TARGET)
