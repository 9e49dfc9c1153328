# Top after the clock tree: port budgets against the built tree, then timing repair
set ::clock_tree_built 1
source $::env(INS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
