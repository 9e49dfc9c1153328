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
ins::hold_classes $::env(HOLD_SLACK_MARGIN)

# scan inputs first, then the rest
# A shift path from one flop's QN to the next one's SI gains nothing from routing, so it is
# repaired to 10 ps. The other paths keep the full margin, since the SRAM read enables lost
# 15 ps of a 10 ps margin between the tree and the routed layout (run top-05).
repair_timing -hold -hold_margin 10 -verbose
set scan_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
  }
}
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# SRAM pins
# Their clock comes from a buffer of its own beside the nearest leaf, and they lost up to 19 ps
# of hold between this estimate and global routing (run top-08), so they keep twice the margin.
set others [all_outputs]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_128x64"} {
    continue
  }
  if {[$master isBlock] || [$master isSequential]} {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ni {SI CLK clk_car}} {
        lappend others [sta::find_pin "[$inst getName]/$name"]
      }
    }
  }
}
set_false_path -hold -to $others
repair_timing -hold -hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}] -verbose

detailed_placement
check_placement -verbose
source $::env(FLOW_LIB)/supplies.tcl

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
ins::hold_classes $::env(HOLD_SLACK_MARGIN)
write_db $::env(RESULTS_DIR)/$::env(HOLD_TARGET)
