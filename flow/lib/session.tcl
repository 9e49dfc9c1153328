# A top session on one corner (CORNERS): liberty as sign-off reads it, the database, the flow's
# don't-use list and parasitics, and the given SDC files with the clock tree taken as built
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(FLOW_LIB)/liberty.tcl

proc ins::open_session {odb sdc_files} {
  ins::read_corners
  read_db $::env(RESULTS_DIR)/$odb
  # The session reads the database alone, so the flow's don't-use list is set here: without it
  # 1,140 of top-08's 1,245 hold buffers were HB4xp67, too weak for the wires that some of
  # them drove (0.34 ns of slew at SS against 0.32).
  set_dont_use $::env(DONT_USE_CELLS)
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    uplevel #0 [list source $sdc]
  }
}
