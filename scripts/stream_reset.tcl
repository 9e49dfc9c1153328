# Clear path of the stream reset: rst_q_n to m_axis_tvalid through the synchronizer's
# asynchronous clear. Sourced by scripts/flat_timing.tcl in the top's func sessions, last.
#
# OpenSTA leaves preset and clear arcs out by default, so the port bound of the SDC's
# asynchronous resets section never reaches this path. The arcs are turned on for this one
# report only and off again, since they would add clear paths to every other report.

if {[info commands capture_clocks] eq "" || ![info exists corner]} {
  puts "FAIL stream_reset.tcl runs inside scripts/flat_timing.tcl (scripts/flat_timing.sh top)"
  exit 1
}

sta::set_preset_clr_arcs_enabled 1
set clear_paths [find_timing_paths -from [get_ports rst_q_n] -to [get_ports m_axis_tvalid] \
  -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $clear_paths] != 1} {
  fail "stream reset: [llength $clear_paths] clear paths from rst_q_n to m_axis_tvalid at $corner, not one"
} else {
  set clear_path [lindex $clear_paths 0]
  set arrival [sta::time_sta_ui [sta::PathEnd_data_arrival_time $clear_path]]
  set required [sta::time_sta_ui [sta::PathEnd_data_required_time $clear_path]]
  set slack [get_property $clear_path slack]
  if {![string is double -strict $slack] || ![sta::PathEnd_is_path_delay $clear_path]} {
    fail "stream reset: the clear path has no port bound at $corner (slack '$slack')"
  } elseif {abs($required - $arrival - $slack) > 0.1} {
    fail "stream reset: arrival [ps $arrival] and required [ps $required] ps disagree with slack [ps $slack] ps"
  } else {
    result clear_path rst_q_n m_axis_tvalid [ps $arrival] [ps $required] [ps $slack]
    if {$slack < 0} {
      fail "stream reset: clear path slack [ps $slack] ps from rst_q_n to m_axis_tvalid at $corner"
    }
  }
  report_checks -from [get_ports rst_q_n] -to [get_ports m_axis_tvalid] -path_delay max \
    -format full -fields {slew cap} -digits 1 > [file join $out stream_reset.rpt]
}
sta::set_preset_clr_arcs_enabled 0
result done stream_reset
