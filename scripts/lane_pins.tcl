# Slew and load at the lanes' pins of the top, against the lane views' pin limits, at one corner (CORNERS)
source $::env(FLOW_LIB)/session.tcl
ins::open_session 6_final.odb $::env(CHECK_SDC)
read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/views_$::env(CORNERS).spef
puts "lane view: $::env(LANE_VIEWS)/ins_lane_$::env(CORNERS).lib"
report_check_types -max_slew -max_capacitance -violators -digits 1 -no_line_splits
puts "== lane pins over 280 ps"
foreach pin [get_pins -hierarchical u_lane*/*] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 280} { puts [format "%-28s %6.1f" [get_full_name $pin] $slew] }
}
puts "== lane clock pins"
foreach lane {0 1 2 3} {
  set pin [get_pins u_lane$lane/clk_car]
  puts [format "%-28s %6.1f" [get_full_name $pin] [get_property $pin slew_max]]
}
puts "== lane outputs: tightest loads"
set rows {}
foreach pin [get_pins u_lane*/*] {
  if {[get_property $pin direction] ne "output"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  sta::redirect_string_begin
  report_check_types -max_capacitance -net $net -max_count 10 -digits 2 -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(u_lane\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit cap slack]} {
      lappend rows [list $name $limit $cap $slack]
    }
  }
}
puts "[llength $rows] lane outputs checked"
foreach row [lrange [lsort -real -index 3 $rows] 0 4] { puts [format "%-28s limit %6.2f load %6.2f slack %6.2f" {*}$row] }
puts "== lane inputs: tightest slews"
set rows {}
foreach pin [get_pins u_lane*/*] {
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 100 -digits 1 -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(u_lane\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      lappend rows [list $name $limit $slew $slack]
    }
  }
}
puts "[llength $rows] lane inputs checked"
foreach row [lrange [lsort -real -index 3 $rows] 0 9] { puts [format "%-28s limit %6.1f slew %6.1f slack %6.1f" {*}$row] }
