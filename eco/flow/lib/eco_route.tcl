# Placement record and incremental routing of an ECO on a routed database (flow/lane/eco.tcl,
# flow/top/eco_pins.tcl). The session starts the incremental global route before its edits.
namespace eval ins {}

# every cell's place, orientation and status at the start
proc ins::start_placement {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Stops if a start cell (one still in places) moved; gives back each one's status.
proc ins::check_unmoved {places} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] x y orient status
    $inst setPlacementStatus $status
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      puts "moved: $name"
    }
  }
  if {$moved} {
    error "$moved start cells moved"
  }
}

# Routes again the given nets and those of the new cells, and nothing else: their wires go, the
# incremental global route gives them guides, and the detailed router works around the rest. The
# stage stops on any router violation. Returns the count of nets routed again.
proc ins::route_again {nets new_insts drc} {
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $nets] nets routed again"
  global_route -end_incremental

  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  }
  set violations 0
  if {[file exists $drc]} {
    set violations [regexp -all -line {^\s*violation type} [read [open $drc]]]
  }
  if {$violations} {
    error "$violations detailed-router violations left, see $drc"
  }
  global_connect
  return [llength $nets]
}
