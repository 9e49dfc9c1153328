# Slew and load limits on the pins of a block's timing view, which write_timing_model leaves out,
# from the cells behind each pin. Runs in the view's session after the view is written.
set corner $::env(CORNERS)
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
set table $::env(REPORTS_DIR)/view_limits_$corner.txt
set block [ord::get_db_block]

# The table and the checks below read ps and fF.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  error "view limits: the session's units are not ps and fF"
}

# report_check_types on one net: pin, limit and value of each checked pin
namespace eval view_limits {}
proc view_limits::checks {kind net} {
  sta::redirect_string_begin
  report_check_types -$kind -net $net -max_count 100000 -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
      lappend rows [list $pin $limit $value]
    }
  }
  return $rows
}

# The clock pin keeps what the view has, since its slew belongs to the parent's clock tree. Its
# figure is listed all the same.
set clock_ports {}
foreach source [get_property [all_clocks] sources] {
  lappend clock_ports [get_full_name $source]
}

# Slew at each cell pin behind an input with a step at the pin is the wire's own degradation.
# The outputs' own load is measured without the constraints' outside load.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

set inputs {}
set outputs {}
set supplies {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $port
    continue
  }
  set dbnet [$bterm getNet]
  if {$dbnet eq "NULL"} {
    error "view limits: pin $port has no net"
  }
  set net [get_nets -quiet [$dbnet getName]]
  if {$net eq ""} {
    error "view limits: net [$dbnet getName] of pin $port is not in the timing graph"
  }
  switch [$bterm getIoType] {
    INPUT {
      set sinks [view_limits::checks max_slew $net]
      set clock [expr {$port in $clock_ports}]
      if {![llength $sinks] && !$clock} {
        error "view limits: input $port reaches no cell pin with a slew limit"
      }
      lappend inputs [list $port $net $sinks $clock]
    }
    OUTPUT {
      set drivers [view_limits::checks max_capacitance $net]
      if {![llength $drivers]} {
        error "view limits: output $port has no driving cell with a load limit"
      }
      lappend outputs [list $port $net $drivers]
    }
    default {
      error "view limits: pin $port is [$bterm getIoType]"
    }
  }
}

# Input limit
# The timer adds the wire's degradation d to the slew at the pin (a step at the pin reads d at a
# sink), so every sink holds its own limit L while the pin stays within L - d. That is below the
# root-sum-square bound sqrt(L^2 - d^2), so it also holds where a delay model adds them that way.
set rows {}
set limits {}
foreach entry $inputs {
  lassign $entry port net sinks clock
  # An ideal clock, as before the tree, has no slew to check.
  if {![llength $sinks]} {
    lappend rows [format "%-24s input  none" $port]
    continue
  }
  set limit inf
  foreach sink $sinks {
    lassign $sink pin sink_limit degradation
    set margin [expr {$sink_limit - $degradation}]
    if {$limit eq "inf" || $margin < $limit} {
      set limit $margin
      set worst [list $pin $sink_limit $degradation]
    }
  }
  set limit [expr {floor($limit * 100.0) / 100.0}]
  if {$clock} {
    lappend rows [format "%-24s input  none           %9.2f  %s %.3f %.3f %d" $port $limit {*}$worst [llength $sinks]]
    continue
  }
  if {$limit <= 0} {
    error "view limits: input $port: the block's own wire takes the whole slew limit ([join $worst { }])"
  }
  dict set limits $port $limit
  set_input_transition $limit [get_ports $port]
  lappend rows [format "%-24s input  max_transition %9.2f  %s %.3f %.3f %d" $port $limit {*}$worst [llength $sinks]]
}

# Output limit: what the driving cell allows, less the block's own wire and pin load
foreach entry $outputs {
  lassign $entry port net drivers
  set limit inf
  foreach driver $drivers {
    lassign $driver pin driver_limit load
    set margin [expr {$driver_limit - $load}]
    if {$limit eq "inf" || $margin < $limit} {
      set limit $margin
      set worst [list $pin $driver_limit $load]
    }
  }
  set limit [expr {floor($limit * 100.0) / 100.0}]
  if {$limit <= 0} {
    error "view limits: output $port: the block's own load exceeds its driver's limit ([join $worst { }])"
  }
  lappend rows [format "%-24s output max_capacitance %8.2f  %s %.3f %.3f %d" $port $limit {*}$worst [llength $drivers]]
}

# Each input at its limit again: no sink over its own
foreach entry $inputs {
  lassign $entry port net sinks clock
  if {$clock} {
    continue
  }
  foreach sink [view_limits::checks max_slew $net] {
    lassign $sink pin sink_limit slew
    if {$slew > $sink_limit + 0.001} {
      error "view limits: input $port at [dict get $limits $port] ps gives $slew ps at $pin (limit $sink_limit)"
    }
  }
}

# Table and Liberty
foreach port $supplies {
  lappend rows [format "%-24s supply none" $port]
}
set channel [open $table w]
puts $channel "# $::env(DESIGN_NAME) $corner: pin, direction, attribute, limit (ps, fF), then the pin that sets it with its own limit and the wire's slew or load"
puts $channel [join $rows \n]
close $channel
puts "view limits: [llength $inputs] inputs and [llength $outputs] outputs of $::env(DESIGN_NAME) at $corner in $table"
exec python3 $::env(FLOW_ROOT)/scripts/lib_pin_limits.py $view $table >@ stdout 2>@ stderr
