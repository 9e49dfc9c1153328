# Top hold repair, one corner and one mode a session (CORNERS, HOLD_SDC). With several corners
# loaded the divided clocks took the slow corner's latency up to their gates at the fast corner
# too, and the repair chased hold misses of up to 137 ps that the fast corner alone puts at
# 45 ps. Sign-off judges hold in both modes at every corner, so each pair gets a session.
source $::env(FLOW_LIB)/session.tcl
ins::open_session $::env(HOLD_SOURCE) [list $::env(HOLD_SDC)]
estimate_parasitics -placement
report_worst_slack -min -digits 1
namespace eval ins {}
source $::env(FLOW_LIB)/hold_classes.tcl
ins::hold_classes [dict get $::env(HOLD_MARGINS) "scan input"]

# Each class is repaired to the ECO's margin and the hold it lost at the 95th percentile
# between this estimate and the routed layout (top-11; see the plan's hold margins).
ins::repair_hold_by_class $::env(HOLD_MARGINS)

detailed_placement
check_placement -verbose
source $::env(FLOW_LIB)/supplies.tcl

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
ins::hold_classes [dict get $::env(HOLD_MARGINS) "scan input"]
write_db $::env(RESULTS_DIR)/$::env(HOLD_TARGET)
