# Flat timing of ins_top with its four lanes, or of the lane alone, at one corner and mode.
# scripts/flat_timing.sh sets the FLAT_ variables and reads back results.txt.

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0
file mkdir $out
set results [open [file join $out results.txt] w]

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc ps {value} {
  return [format %.1f $value]
}

# the report text of a command block, whose errors still stop the run
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    error $message
  }
  return $text
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The clocks that capture at an endpoint, from the cell's check arcs into it. An SRAM has one
# clock for its write pins and another for its read pins.
proc capture_clocks {pin} {
  set instance [instance_of $pin]
  set found {}
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[instance_of $from] eq $instance} {
      foreach clock [get_property $from clocks] {
        lappend found [get_name $clock]
      }
    }
  }
  return [lsort -unique $found]
}

# inputs
set liberty $::env(FLAT_LIBERTY)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set sdc $::env(FLAT_SDC)
set inputs [concat $liberty [list $lane_netlist $lane_spef] $sdc]
set top_spef ""
if {$level eq "top"} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  lappend inputs $top_netlist
  if {$development && ![file exists $top_spef]} {
    puts "NOTE no top parasitics ($top_spef is missing), development run"
    set top_spef ""
  } else {
    lappend inputs $top_spef
  }
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {$failures} {
  exit 1
}

# libraries
foreach file $liberty {
  read_liberty $file
}

# netlists
set design [expr {$level eq "top" ? "ins_top" : "ins_lane"}]
set messages [capture {
  read_verilog $lane_netlist
  if {$level eq "top"} {
    read_verilog $top_netlist
  }
  link_design $design
}]
puts $messages
foreach line [split $messages \n] {
  if {[string match "*black box*" $line] || [string match "Error*" $line]} {
    fail "link: $line"
  }
}
if {$level eq "top"} {
  foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {$cell eq "" || [get_property $cell ref_name] ne "ins_lane" || ![get_property $cell is_hierarchical]} {
      fail "$lane is not a linked copy of the lane netlist"
    }
  }
}
result cells [llength [get_cells -hierarchical *]]

# parasitics
# Each lane copy gets the lane's SPEF under its instance path. Nets that cross a lane's edge
# then join the top's network at the lane pin, so their delay runs from the top's driver to
# the loads inside the lane.
set messages [capture {
  if {$level eq "top"} {
    if {$top_spef ne ""} {
      read_spef $top_spef
    }
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  } else {
    read_spef $lane_spef
  }
}]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "parasitics: $line"
  }
}

# A driver that has loads but no parasitic network is timed as a bare pin, so it fails the
# run. Dummy loads from the tree and floating nets have no loads.
set report [capture {
  report_parasitic_annotation -report_unannotated
}]
set section ""
array set drivers {unannotated {} partial {}}
foreach line [split $report \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set found($section) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set found($section) $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend drivers($section) $name
  } else {
    fail "annotation report, unparsed line: $line"
  }
}
if {![info exists found(unannotated)] || ![info exists found(partial)]} {
  fail "annotation report has no driver counts"
} else {
  set loaded 0
  foreach name $drivers(unannotated) {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      fail "annotation report names $name, which is no pin or port"
      continue
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      incr loaded
      if {$loaded <= 5} {
        puts "unannotated driver with loads: $name"
      }
    }
  }
  result annotation $loaded $found(unannotated) $found(partial)
  if {$loaded || $found(partial)} {
    fail "parasitics: $loaded drivers with loads have no parasitics, $found(partial) partially"
  }
}

# constraints, with the clocks propagated as on the built tree
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The grade's periods must be the ones that the SDC applied.
sta::update_generated_clks
set grade $::env(FLAT_GRADE)
foreach {name period} $::env(FLAT_GRADE_CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    continue
  }
  set applied [get_property $clock period]
  result grade $grade $name [ps $applied]
  if {abs($applied - $period) > 0.05} {
    fail "$name has a period of [ps $applied] ps in $mode, not the $grade MHz grade's $period ps"
  }
}

# OpenSTA lets no rising edge through an ICG whose SE is held at 1, so in shift every register
# behind the three clock gates would be left unclocked. Their SE pins are set to 0 instead,
# which passes scan_clk as the open gate does.
set gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
if {$mode eq "shift" && [llength $gates]} {
  foreach gate $gates {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
  result note shift_gates_opened [llength $gates]
}

# worst paths
set fields {slew cap input_pins}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields $fields \
  -digits 1 > [file join $out setup_paths.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields $fields \
  -digits 1 > [file join $out hold_paths.rpt]

# worst slack of each path group
foreach {check side} {setup max hold min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    if {[sta::PathEnd_is_path_delay $end]} {
      set group path_delay
    } elseif {[sta::PathEnd_is_gated_clock $end]} {
      set group gated_clock
    } elseif {[sta::PathEnd_check_role $end] in {recovery removal}} {
      set group asynchronous
    }
    set slack [get_property $end slack]
    result slack $check $group [ps $slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no $check path in $mode at $corner"
    continue
  }
  result worst $check [ps $worst]
  if {$worst < 0} {
    fail "$check slack [ps $worst] ps in $mode at $corner"
  }
}

# unconstrained endpoints and clocks
set report [capture {
  check_setup -verbose
}]
array set counts {unconstrained 0 unclocked 0 multiclocked 0 loops 0 generated 0 inputs 0 outputs 0}
set key ""
set unconstrained {}
foreach line [split $report \n] {
  if {$line eq "" || [regexp {^Warning (1010|1521): } $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    switch -glob -- $what {
      "unconstrained endpoint*" { set key unconstrained }
      "*with no clock*" { set key unclocked }
      "*multiple clocks*" { set key multiclocked }
      "*loop*" { set key loops }
      "generated clock*" { set key generated }
      "*missing set_input_delay" { set key inputs }
      "*missing set_output_delay" { set key outputs }
      default {
        fail "check_setup, unparsed line: $line"
        set key ""
        continue
      }
    }
    set counts($key) $count
  } elseif {$key ne "" && [regexp {^  (\S.*)$} $line -> name]} {
    if {$key eq "unconstrained"} {
      lappend unconstrained $name
    }
  } else {
    fail "check_setup, unparsed line: $line"
  }
}
set handle [open [file join $out unconstrained.txt] w]
puts $handle [join $unconstrained \n]
close $handle
foreach key {unconstrained unclocked multiclocked loops generated inputs outputs} {
  result setup_check $key $counts($key)
}
foreach key {unconstrained unclocked multiclocked loops generated outputs} {
  if {$counts($key)} {
    fail "check_setup in $mode at $corner: $counts($key) $key"
  }
}

# slew at every leaf pin against its Liberty limit
# A net into a lane pin is judged at the cells inside the lane that it drives.
if {[info exists ::env(FLAT_SLEW_LIMITS)] && $::env(FLAT_SLEW_LIMITS) ne ""} {
  set handle [open $::env(FLAT_SLEW_LIMITS)]
  while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
      cell { set default_limit([lindex $line 1]) [lindex $line 2] }
      pin { set pin_limit([lindex $line 1],[lindex $line 2]) [lindex $line 3] }
      default { fail "slew limits, unparsed line: $line" }
    }
  }
  close $handle

  set checked 0
  set over {}
  set worst ""
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set ref [get_property $cell ref_name]
    if {![info exists default_limit($ref)]} {
      fail "slew: no Liberty limit for [get_full_name $cell] ($ref)"
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      regsub {\[[0-9]+\]$} $port "" bus
      if {[info exists pin_limit($ref,$port)]} {
        set limit $pin_limit($ref,$port)
      } elseif {[info exists pin_limit($ref,$bus)]} {
        set limit $pin_limit($ref,$bus)
      } else {
        set limit $default_limit($ref)
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew < 0 || ![string is double -strict $limit]} {
        fail "slew at [get_full_name $pin] can't be read (slew '$slew', limit '$limit')"
        continue
      }
      incr checked
      if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew $limit [get_full_name [get_nets -of_objects $pin]]]
      }
      if {$worst eq "" || $slew - $limit > [lindex $worst 1] - [lindex $worst 2]} {
        set worst [list [get_full_name $pin] $slew $limit]
      }
    }
  }
  if {$checked == 0} {
    fail "slew: no pin read in $mode at $corner"
  } else {
    result slew_checked $checked
    result slew_worst [lindex $worst 0] [ps [lindex $worst 1]] [ps [lindex $worst 2]]
  }
  foreach item [lsort -real -decreasing -index 1 $over] {
    lassign $item name slew limit net
    result slew_over $name [ps $slew] [ps $limit] $net
    fail "slew [ps $slew] ps over the limit of [ps $limit] ps at $name (net $net) in $mode at $corner"
  }
  result done slew_check
}

# crossing report and insertion, in the same session
if {[info exists ::env(FLAT_EXTRA)]} {
  foreach script $::env(FLAT_EXTRA) {
    source $script
  }
}

result done flat_timing
close $results
if {$development} {
  puts "DEVELOPMENT RUN: parasitics missing or estimated, NOT A SIGN-OFF RESULT"
  exit 3
}
exit [expr {$failures > 0}]
