# Lane after the clock tree: port budgets against the built tree, then timing repair
set ::clock_tree_built 1
source $::env(INS_SDC)
estimate_parasitics -placement

# tree as built
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_LIB)/supplies.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
