# Release 1.2's ECO on the routed top of release 1.1, at the slow corner (CORNERS). The lanes' new
# views carry each input pin's slew limit, which release 1.1's views lacked: the lane pin of a net
# over it gets a buffer of its own beside the net's driver. The arbiter patch (eco/) ties two pins
# high. Only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/liberty.tcl
ins::read_corners
read_db $::env(ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  source $sdc
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(FLOW_LIB)/eco_route.tcl
set start_place [ins::start_placement]

# lane input pins over their limit, on the start's extracted parasitics
# Extraction here would drop the router's patches from the database that this session writes.
read_spef -corner $::env(CORNERS) $::env(ECO_START_SPEF)

sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2 -no_line_splits
set report [sta::redirect_string_end]
set over {}
foreach line [split $report \n] {
  if {[regexp {^(u_lane[0-3]/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin limit slew slack]} {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    lappend over [list $pin $net $slack]
  }
}
foreach item $over {
  lassign $item pin net slack
  puts [format "ECO: %-24s over its limit by %.1f ps" $pin [expr {-$slack}]]
}
if {![llength $over]} {
  puts "ECO: no lane pin over its limit"
}

# A buffer beside each driver takes the lane pin off the driver's net, so that the long wire to
# the pin is driven by a strong cell. It goes into a run of fillers next to the driver, so that no
# start cell moves; the fillers it replaces are removed, and the gap left beside it is filled again.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $fillers] {
  dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}

proc ins::driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "[$net getName] has no driver"
}

# the nearest run of abutting fillers at least the given width: {x y fillers}
proc ins::filler_run {fillers used x y width} {
  set best {}
  foreach row_y [dict keys $fillers] {
    set row [dict get $fillers $row_y]
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $row $i] run_x run_width inst
      if {[dict exists $used $inst]} {
        continue
      }
      set distance [expr {abs($run_x - $x) + abs($row_y - $y)}]
      if {[llength $best] && $distance >= [lindex $best 0]} {
        continue
      }
      set run [list $inst]
      set end [expr {$run_x + $run_width}]
      for {set j [expr {$i + 1}]} {$j < $count && $end - $run_x < $width} {incr j} {
        lassign [lindex $row $j] next_x next_width next_inst
        if {$next_x != $end || [dict exists $used $next_inst]} {
          break
        }
        lappend run $next_inst
        set end [expr {$next_x + $next_width}]
      }
      if {$end - $run_x >= $width} {
        set best [list $distance $run_x $row_y $run]
      }
    }
  }
  if {![llength $best]} {
    error "no run of fillers of width $width"
  }
  return [lrange $best 1 3]
}

set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
set new_insts {}
set removed_fill {}
set used [dict create]
set index 0
foreach item $over {
  lassign $item pin net slack
  lassign [ins::driver_location $net] x y
  lassign [ins::filler_run $fillers $used $x $y [$buffer_master getWidth]] run_x run_y run
  set orient [[lindex $run 0] getOrient]
  foreach filler $run {
    lappend removed_fill $filler
    dict set used $filler 1
    dict unset start_place [$filler getName]
    odb::dbInst_destroy $filler
  }
  set name eco_pin_buffer$index
  insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pin] -buffer_cell $::env(ECO_BUFFER) \
    -buffer_name $name -net_name eco_pin_net$index
  # insert_buffer may add a suffix to the name, so the new cell is found as the pin's driver.
  set inst ""
  foreach iterm [[[$block findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || [dict exists $start_place [$inst getName]]} {
    error "no new buffer drives $pin"
  }
  $inst setOrient $orient
  $inst setLocation $run_x $run_y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  incr index
}
puts "ECO: [llength $new_insts] buffers added, [llength $removed_fill] fillers removed"

# arbiter patch
# Each pin is checked on the net the patch was written for. New cells go into runs of fillers
# beside the cell of the patch's first edit.
set changed_nets {}
set anchor ""

proc ins::place_in_fill {inst x y} {
  upvar fillers fillers used used removed_fill removed_fill start_place start_place
  lassign [ins::filler_run $fillers $used $x $y [[$inst getMaster] getWidth]] run_x run_y run
  set orient [[lindex $run 0] getOrient]
  foreach filler $run {
    lappend removed_fill $filler
    dict set used $filler 1
    dict unset start_place [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $run_x $run_y
  $inst setPlacementStatus PLACED
}

proc ins::patch_pin {inst_name pin_name net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "the arbiter patch finds no $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    error "$inst_name/$pin_name is not on $net_name"
  }
  return $iterm
}

proc ins::patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set handle [open $::env(ECO_ARBITER_PATCH)]
set edits [split [read $handle] \n]
close $handle
foreach line $edits {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set line [regexp -all -inline {\S+} $line]
  set verb [lindex $line 0]
  if {$anchor eq "" && $verb ne "cell"} {
    set anchor [[$block findInst [lindex $line 1]] getLocation]
  }
  switch $verb {
    tie {
      lassign $line verb inst_name pin_name net_name
      set iterm [ins::patch_pin $inst_name $pin_name $net_name]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_TIE)] ${inst_name}_tie]
      ins::place_in_fill $tie {*}$anchor
      lappend new_insts $tie
      set tie_net [ins::patch_net ${inst_name}_one]
      foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          $tie_iterm connect $tie_net
        }
      }
      lappend changed_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $tie_net
    }
    cell {
      set master [[ord::get_db] findMaster [lindex $line 2]]
      if {$master eq "NULL"} {
        error "no cell [lindex $line 2]"
      }
      set inst [odb::dbInst_create $block $master [lindex $line 1]]
      foreach connection [lrange $line 3 end] {
        lassign [split $connection =] pin_name net_name
        set net [ins::patch_net $net_name]
        [$inst findITerm $pin_name] connect $net
        lappend changed_nets $net
      }
      ins::place_in_fill $inst {*}$anchor
      lappend new_insts $inst
    }
    move {
      lassign $line verb inst_name pin_name net_name new_name
      set iterm [ins::patch_pin $inst_name $pin_name $net_name]
      lappend changed_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [ins::patch_net $new_name]
    }
    default {
      error "unknown edit: $line"
    }
  }
}
global_connect
puts "ECO: arbiter patch, [llength [lsort -unique $changed_nets]] nets changed"

ins::check_unmoved $start_place
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO: %-20s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

# routing of the new cells' nets and of the nets that lost a pin
set rerouted [ins::route_again $changed_nets $new_insts $::env(REPORTS_DIR)/eco_pins_drc.rpt]

# Timing and the limits are judged on extracted parasitics after this session (eco_size.tcl).
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
puts "ECO: cells_added [llength $new_insts], nets_rerouted $rerouted, fillers removed [llength $removed_fill]"
