# Top hold ECO on the routed layout, one corner and one mode a session (CORNERS, ECO_SDC)
# Parasitics are those that eco_extract.tcl extracted from the routes. The cells on the data
# path of each hold miss are swapped to a slower threshold voltage of the same footprint (SLVT
# to LVT to RVT), which the kit draws alike but for the implant, so that every route stands;
# a driver that the slew ECO before these sessions made faster (eco_slew.tcl) keeps its cell.
# A hold buffer would need the detailed router, and in a session of its own that router routes
# the whole top again (66 minutes; probe on top-08's routed database).
source $::env(FLOW_DIR)/eco_vt.tcl
ins::open_eco_session
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

namespace eval ins {}
source $::env(FLOW_LIB)/hold_classes.tcl
set margin $::env(ECO_HOLD_MARGIN)
# A cell is swapped only while the setup slack through it stays above this, in ps.
set setup_floor 50.0

puts "before the ECO at $corner:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
ins::hold_classes $margin

# Paths that leave a lane keep more: the lane is timed here by its Liberty view, and the
# project's flat timing of the lanes' netlists read such a path 4 to 6 ps worse (top-10:
# u_lane1 to u_apb.u_status_sync, -3.8 ps flat at FF in shift where this session saw +2 ps).
set lane_margin [expr {$margin + $::env(ECO_LANE_MARGIN)}]
set lane_outputs [get_pins -of_objects [get_cells -filter "ref_name == ins_lane"] \
  -filter "direction == output"]
# The data path of a miss, from its endpoint back to the launching register or port; the
# endpoint's own cell and the clock tree keep theirs.
proc ins::path_cells {end} {
  set pins [[$end path] pins]
  set last_inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  set cells {}
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    if {$inst ne $last_inst && $inst ni $cells} {
      lappend cells $inst
    }
    if {$inst ne $last_inst && [[$inst getMaster] isSequential]} {
      break
    }
  }
  return $cells
}

# Each miss as its endpoint and the cells of its data path. A query releases the paths of the
# one before, so each path is read before the next query.
proc ins::hold_ends {margin lane_margin lane_outputs} {
  set misses [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    dict set misses [get_full_name [$end pin]] [ins::path_cells $end]
  }
  foreach end [find_timing_paths -path_delay min -through $lane_outputs -slack_max $lane_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {![dict exists $misses $name]} {
      dict set misses $name [ins::path_cells $end]
    }
  }
  return $misses
}

# Passes of swaps until no miss has a slower cell left; the number of cells swapped
proc ins::swap_passes {label margin lane_margin lane_outputs corner spef setup_floor} {
  set swapped 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set misses [ins::hold_ends $margin $lane_margin $lane_outputs]
    if {![dict size $misses]} {
      break
    }
    set changed {}
    dict for {name candidates} $misses {
      foreach inst $candidates {
        set slower [ins::slower [$inst getMaster]]
        if {$slower eq "" || $inst in $changed || [ins::slew_fixed $inst] ||
            [ins::worst_setup $inst] < $setup_floor} {
          continue
        }
        $inst swapMaster $slower
        lappend changed $inst
        break
      }
    }
    puts "ECO $label pass $pass: [dict size $misses] hold endpoints under $margin ps\
      ($lane_margin ps from a lane), [llength $changed] cells swapped"
    # A swapped cell's pins are new to the timer, so the parasitics are read again onto them;
    # without that the setup slack of the session read -432 ps against +3193 ps in a new
    # session on the same database (probe on top-08).
    read_spef -corner $corner $spef
    if {![llength $changed]} {
      break
    }
    incr swapped [llength $changed]
  }
  return $swapped
}

set swapped [ins::swap_passes swap $margin $lane_margin $lane_outputs $corner $spef $setup_floor]

# Clock leaves: an endpoint whose data path has no slower cell left takes its clock from its
# leaf buffer in a faster threshold voltage (same footprint), and then, if it still misses,
# from the buffer that drives that leaf; then the register that launches its worst path takes
# its clock from a slower leaf buffer, and then from a slower buffer above that. In top-21 a
# pclk scan link into u_apb.lock_word[16] kept 1.3 ps of its miss at FF after both capture
# moves (-17.6 ps before the ECO), with every data cell already RVT. Misses here are those of the swaps above, with paths
# that leave a lane judged against the lane margin: in top-10 the one miss that flat timing
# found (-3.8 ps, u_lane1 into u_apb.u_status_sync.meta[1], shift at FF) had no slower data
# cell left. A move is kept when the worst shortfall is no worse, the sum of shortfalls falls
# and no endpoint that met its check newly fails it; the swaps then run again on the paths
# that the earlier clock now leaves under a margin. In top-10 one such move mended a pwdata
# port into a pclk register at a far leaf (-1.4 ps at FF in shift).
# Each miss as endpoint and {shortfall slack} (shortfall: slack less its margin, in ps); each
# query's slacks are read before the next.
proc ins::hold_shortfalls {margin lane_margin lane_outputs} {
  set short [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    dict set short [get_full_name [$end pin]] [list [expr {$slack - $margin}] $slack]
  }
  foreach end [find_timing_paths -path_delay min -through $lane_outputs -slack_max $lane_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    set value [expr {$slack - $lane_margin}]
    if {![dict exists $short $name] || $value < [lindex [dict get $short $name] 0]} {
      dict set short $name [list $value $slack]
    }
  }
  return $short
}

# count, worst and sum of the shortfalls
proc ins::shortfall_summary {short} {
  set worst 0.0
  set total 0.0
  dict for {name value} $short {
    set value [lindex $value 0]
    set worst [expr {min($worst, $value)}]
    set total [expr {$total + $value}]
  }
  return [list [dict size $short] $worst $total]
}

# The buffer that drives a clock pin's net, or ""
proc ins::clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# The register that launches the worst hold path into a pin, or "" for a port or a lane: the
# path's pins run from the endpoint back to the launching register, as in ins::path_cells.
proc ins::launch_register {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set pins [[[lindex $ends 0] path] pins]
  set end_inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  foreach step [lrange $pins 1 end] {
    if {[$step is_top_level_port]} {
      return ""
    }
    set inst [sta::sta_to_db_inst [$step instance]]
    if {$inst eq $end_inst} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  return ""
}

set short [ins::hold_shortfalls $margin $lane_margin $lane_outputs]
set leaves_swapped 0
set tried {}
dict for {name value} $short {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq "" || ![[$inst getMaster] isSequential] ||
      [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set moves {}
  set leaf [ins::clock_driver [$inst findITerm CLK]]
  if {$leaf ne ""} {
    lappend moves $leaf faster [ins::clock_driver [$leaf findITerm A]] faster
  }
  set launch [ins::launch_register $pin]
  if {$launch ne ""} {
    set launch_leaf [ins::clock_driver [$launch findITerm CLK]]
    if {$launch_leaf ne ""} {
      lappend moves $launch_leaf slower [ins::clock_driver [$launch_leaf findITerm A]] slower
    }
  }
  foreach {buffer direction} $moves {
    if {$buffer eq "" || $buffer in $tried} {
      continue
    }
    lappend tried $buffer
    set old [$buffer getMaster]
    set other [ins::$direction $old]
    if {$other eq ""} {
      continue
    }
    set before [ins::hold_shortfalls $margin $lane_margin $lane_outputs]
    if {![dict exists $before $name]} {
      break
    }
    lassign [ins::shortfall_summary $before] count worst total
    set setup_before [sta::worst_slack -max]
    $buffer swapMaster $other
    read_spef -corner $corner $spef
    set after [ins::hold_shortfalls $margin $lane_margin $lane_outputs]
    lassign [ins::shortfall_summary $after] new_count new_worst new_total
    # endpoints that met their check before and fail it now
    set new_misses 0
    dict for {miss value} $after {
      if {[lindex $value 1] < 0 &&
          (![dict exists $before $miss] || [lindex [dict get $before $miss] 1] >= 0)} {
        incr new_misses
      }
    }
    set line [format "%s to %s for %s: misses %d to %d (%d newly failing), worst %.1f to %.1f ps,\
      sum %.1f to %.1f ps" [$buffer getName] [$other getName] $name $count $new_count \
      $new_misses $worst $new_worst $total $new_total]
    # A later launch takes setup from the paths that the buffer launches, an earlier capture
    # from those that start on the capturing register: the worst setup slack may not fall
    # under the floor of the data swaps unless it stood there before.
    set setup_after [sta::worst_slack -max]
    append line [format ", setup %.1f to %.1f ps" $setup_before $setup_after]
    if {!$new_misses && $new_worst >= $worst && $new_total > $total + 0.1 &&
        $setup_after >= min($setup_before, $setup_floor)} {
      puts "clock buffer $line"
      incr leaves_swapped
    } else {
      $buffer swapMaster $old
      read_spef -corner $corner $spef
      puts "clock buffer kept, $line"
    }
  }
}

if {$leaves_swapped} {
  incr swapped [ins::swap_passes "after the clock" $margin $lane_margin $lane_outputs $corner \
    $spef $setup_floor]
}

puts "after the ECO at $corner: $swapped cells swapped to a slower threshold voltage"
puts "clock buffers swapped (capture to a faster, launch to a slower threshold voltage): $leaves_swapped"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
ins::hold_classes $margin
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
