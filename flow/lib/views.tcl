# Timing view of a block at one corner, and its abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The view's SDC has no driving cell: write_timing_model would count it into every arc.
# From the tree on, the clock is propagated and the arcs carry the lane's own insertion.
set ::ins_views 1
set corner $::env(CORNERS)
set source $::env(VIEW_SOURCE)
if {![string match {[123]_*} $source]} {
  set ::clock_tree_built 1
}
source $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string match {[1234]_*} $source]} {
  estimate_parasitics -placement
} else {
  source $::env(FLOW_LIB)/extract.tcl
  ins_extract $::env(RESULTS_DIR)/views_$corner.spef
}

file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
# The lane's abstract covers each used layer whole. The top's keeps its real shapes, since the
# chip routes M6 through the corridors over it.
if {$corner eq "slow" && $::env(DESIGN_NAME) eq "ins_lane"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
} elseif {$corner eq "slow"} {
  write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# The lane's pins get the slew and load limits of the cells behind them.
if {$::env(DESIGN_NAME) eq "ins_lane"} {
  source $::env(FLOW_LIB)/view_limits.tcl
}
