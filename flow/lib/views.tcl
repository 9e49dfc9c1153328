# Timing view of a placed block at one corner, and its abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The view's SDC has no driving cell: write_timing_model would count it into every arc.
set ::ins_views 1
source $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

file mkdir $::env(VIEW_DIR)
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
