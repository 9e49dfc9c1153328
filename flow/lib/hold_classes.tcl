# Hold endpoints below the margin by class, for the run records: scan inputs, scan enables,
# register data, SRAM pins, lane pins and output ports
proc ins::hold_classes {margin_ps} {
  set counts [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set class [expr {$master_name eq "ins_lane" ? "lane pin" : "SRAM pin"}]
    } elseif {[$master isSequential]} {
      set class register
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin_name in {CLK clk_car wclk rclk}} {
        continue
      }
      set pin_class $class
      if {$class eq "register"} {
        switch $pin_name {
          SI { set pin_class "scan input" }
          SE { set pin_class "scan enable" }
          default { set pin_class "register data" }
        }
      }
      ins::count_hold counts $pin_class [sta::find_pin "[$inst getName]/$pin_name"] $margin_ps
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      ins::count_hold counts "output port" [sta::find_pin [$term getName]] $margin_ps
    }
  }
  puts [format "%-14s %9s %9s %10s" class "below 0" "0 to $margin_ps" "worst ps"]
  dict for {class entry} $counts {
    lassign $entry negative marginal worst
    puts [format "%-14s %9d %9d %10.1f" $class $negative $marginal $worst]
  }
}

proc ins::count_hold {counts_name class pin margin_ps} {
  upvar $counts_name counts
  if {$pin eq "" || $pin eq "NULL"} {
    return
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
    return
  }
  if {![dict exists $counts $class]} {
    dict set counts $class [list 0 0 1e9]
  }
  lassign [dict get $counts $class] negative marginal worst
  if {$slack < 0} {
    incr negative
  } elseif {$slack < $margin_ps} {
    incr marginal
  }
  dict set counts $class [list $negative $marginal [expr {min($worst, $slack)}]]
}

# The instance above a clock pin's buffers: a clock gate, a root mux or "" for a port
proc ins::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Register data pins reached from a lane's outputs, by name. The lanes are timed in the flow by
# their Liberty views, which read such a path up to 6 ps better than the project's flat timing
# of the lanes' netlists (top-10, and top-13: u_lane1 into u_bond.te1[10], -1.1 ps flat at FF
# where the ECO read at least +4 ps and had no cell left to swap).
proc ins::lane_output_ends {} {
  set ends [dict create]
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == ins_lane"] \
    -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    dict set ends [get_full_name $end] 1
  }
  return $ends
}

# Hold endpoints of one class: scan input, register data, pclk register data (the data pins of
# registers below the pclk root mux), lane output (register data reached from a lane's
# outputs), SRAM pin, lane pin or output port. The classes do not overlap.
proc ins::hold_pins {class} {
  if {$class eq "output port"} {
    return [all_outputs]
  }
  set lane_ends [ins::lane_output_ends]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[$master getName] eq "ins_lane" ? "lane pin" : "SRAM pin"}]
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      continue
    }
    unset -nocomplain root
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
          [[$iterm getMTerm] getSigType] eq "CLOCK" || $name in {CLK clk_car wclk rclk}} {
        continue
      }
      if {$kind eq "register" && $name eq "SI"} {
        set pin_class "scan input"
      } elseif {$kind eq "register"} {
        # The pclk class comes first: its 45 ps in shift are the larger margin, and a pclk
        # register that a lane's output reaches (u_apb.u_status_sync) missed shift hold by
        # 16.5 ps on the lane-output margin in top-16. The lane's ends go by the timer's name,
        # since the database escapes the brackets of a flat register's name.
        if {![info exists root]} {
          set root [ins::clock_root [$inst findITerm CLK]]
        }
        if {[string match *u_mux_p* $root]} {
          set pin_class "pclk register data"
        } elseif {[dict exists $lane_ends [get_full_name [sta::find_pin "[$inst getName]/$name"]]]} {
          set pin_class "lane output"
        } else {
          set pin_class "register data"
        }
      } else {
        set pin_class $kind
      }
      if {$pin_class eq $class} {
        lappend pins [sta::find_pin "[$inst getName]/$name"]
      }
    }
  }
  return $pins
}

# Hold repair with a margin for each class (a dict), smallest margin first: each round repairs
# every class still open to its margin, then leaves out the classes that stop there. The
# exceptions are taken back at the end, so that the reports that follow see every endpoint.
proc ins::repair_hold_by_class {margins} {
  set left_out {}
  foreach margin [lsort -real -unique [dict values $margins]] {
    repair_timing -hold -hold_margin $margin -verbose
    dict for {class class_margin} $margins {
      if {$class_margin == $margin} {
        set pins [ins::hold_pins $class]
        if {[llength $pins]} {
          set_false_path -hold -to $pins
          lappend left_out $pins
        }
      }
    }
  }
  foreach pins $left_out {
    unset_path_exceptions -hold -to $pins
  }
}
