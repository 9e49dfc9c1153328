# Lock presence ECO on the routed lane of release 1.1. The patch's cells go into free sites beside
# the logic they join, every start cell stays where it is, and only the nets whose pins changed
# are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/liberty.tcl
ins::read_corners
read_db $::env(ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(ECO_SDC)

# The incremental global route starts ahead of the edits, so that it sees every net they touch.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [$block getInsts]]

source $::env(FLOW_LIB)/eco_route.tcl
set start_place [ins::start_placement]

# patch netlist
# A structural module as Yosys writes it: ports by bus, one instance per cell, pins by name.
set patch [read [open $::env(ECO_PATCH)]]
regsub -all {//[^\n]*} $patch {} patch
regsub -all {/\*.*?\*/} $patch {} patch
set cells {}
foreach statement [split $patch ";"] {
  if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
    continue
  }
  set connections {}
  foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cells [list $master $name $connections]
}
if {![llength $cells]} {
  error "no cells in $::env(ECO_PATCH)"
}

# The patch's ports name register pins of the start netlist: a flop found by its RTL name and
# the "$" that Yosys puts after it. The database keeps the netlist's escapes in the names.
proc flop {rtl_name} {
  set prefix "$rtl_name\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] flops named $rtl_name"
  }
  return [lindex $found 0]
}

proc flop_net {pattern pin} {
  set net [[[flop $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pattern/$pin has no net"
  }
  return $net
}

set port_net [dict create]
foreach rail {i q} {
  for {set bit 0} {$bit < 12} {incr bit} {
    dict set port_net "sym_${rail}_n\[$bit\]" [flop_net "u_gardner.sym_${rail}\[$bit\]" QN]
  }
}
dict set port_net e_valid_n [flop_net u_gardner.e_valid QN]
dict set port_net c_valid_n [flop_net c_valid QN]

# Each counter flop's D pin moves from its old next-state net to the patch's output.
set changed_nets {}
for {set bit 0} {$bit < 6} {incr bit} {
  set counter [flop "u_loop_filter.lock_count\[$bit\]"]
  dict set port_net "count_n\[$bit\]" [[$counter findITerm QN] getNet]
  set d_pin [$counter findITerm D]
  set old [$d_pin getNet]
  dict set port_net "count_next\[$bit\]" $old
  lappend changed_nets $old
  $d_pin disconnect
  set new [odb::dbNet_create $block "eco_lock_count_d\[$bit\]"]
  $d_pin connect $new
  dict set port_net "count_d\[$bit\]" $new
}
foreach {port net} $port_net {
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}

# cells and internal nets
set new_insts {}
foreach cell $cells {
  lassign $cell master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst_name "eco_lock[string map {_ {}} $name]"
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    if {[dict exists $port_net $net_name]} {
      set net [dict get $port_net $net_name]
    } else {
      set net_name "eco_lock_net[string map {_ {}} $net_name]"
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $changed_nets] start nets changed"

# supplies
global_connect

# placement targets
# A cell goes to the mean of the start cells it connects to; cells that meet only patch cells
# follow the placed ones, in passes.
set placed [dict create]
set pending $new_insts
for {set pass 0} {$pass < 10 && [llength $pending]} {incr pass} {
  set next {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $neighbour] < 0 || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend next $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set pending $next
}
if {[llength $pending]} {
  error "[llength $pending] patch cells have no placed neighbour"
}

# Fillers within a micron and a row of a target give way; every other start cell is locked.
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set fill_box [$inst getBBox]
  foreach patch_inst $new_insts {
    lassign [$patch_inst getLocation] px py
    set width [[$patch_inst getMaster] getWidth]
    if {[$fill_box xMax] > $px - $micron && [$fill_box xMin] < $px + $width + $micron &&
        [$fill_box yMax] > $py - $row_height && [$fill_box yMin] < $py + 2 * $row_height} {
      lappend removed_fill $inst
      break
    }
  }
}
foreach inst $removed_fill {
  dict unset start_place [$inst getName]
  odb::dbInst_destroy $inst
}
puts "ECO: [llength $removed_fill] fillers removed beside the targets"

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
ins::check_unmoved $start_place
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO: %-12s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

# routing, and no M6 shape in the reserved band
set rerouted [ins::route_again $changed_nets $new_insts $::env(REPORTS_DIR)/eco_route_drc.rpt]
source $::env(FLOW_DIR)/band.tcl

# Extraction would drop the router's patches from this database, so timing and any sizing are
# left to the sessions after it (eco_extract.tcl, eco_size.tcl).
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
puts "ECO: cells_added [llength $new_insts], nets_rerouted $rerouted, fillers removed [llength $removed_fill], start cells $start_cells"
