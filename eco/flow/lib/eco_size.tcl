# Timing of an ECO'd database on its extracted parasitics, at the session's corners (CORNERS).
# Setup is repaired by sizing alone, within each cell's footprint, so that no cell moves and no
# route changes. The session stops on a slew or load over its limit, or on setup still missed;
# hold is reported here and judged by sign-off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/liberty.tcl
ins::read_corners
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  source $sdc
}

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -match_cell_footprint
  report_worst_slack -max -digits 2
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 2 -no_line_splits
set violators [sta::redirect_string_end]
puts $violators
set over [regexp -all -line {\(VIOLATED\)|\s-[0-9.]+\s*$} $violators]
if {$over} {
  error "$over slew or load checks over their limits"
}
if {[sta::worst_slack_cmd max] < 0} {
  error "setup still missed after sizing"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
