# Top hold ECO on the routed layout, one corner and one mode a session (CORNERS, ECO_SDC)
# Parasitics are extracted from the routes as sign-off extracts them. The cells on the data
# path of each hold miss are swapped to a slower threshold voltage of the same footprint (SLVT
# to LVT to RVT), which the kit draws alike but for the implant, so that every route stands.
# A hold buffer would need the detailed router, and in a session of its own that router routes
# the whole top again (66 minutes; probe on top-08's routed database).
source $::env(FLOW_LIB)/session.tcl
ins::open_session $::env(ECO_SOURCE) $::env(ECO_SDC)
set corner $::env(CORNERS)
# A swap moves no wire, so the first session's extraction serves every later one.
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
if {$::env(ECO_EXTRACT)} {
  source $::env(FLOW_LIB)/extract.tcl
  ins_extract $spef
} else {
  read_spef -corner $corner $spef
}

namespace eval ins {}
source $::env(FLOW_LIB)/hold_classes.tcl
set margin $::env(ECO_HOLD_MARGIN)
# A cell is swapped only while the setup slack through it stays above this, in ps.
set setup_floor 50.0

# The same cell one threshold voltage slower, or "" for RVT
proc ins::slower {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth] ||
      [$slower getHeight] != [$master getHeight]} {
    return ""
  }
  return $slower
}

proc ins::worst_setup {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts "before the ECO at $corner:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
ins::hold_classes $margin

set swapped 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  # The data path of each miss, from its endpoint back to the launching register or port; the
  # endpoint's own cell and the clock tree keep theirs. The paths are read in full before any
  # cell changes, since a change releases the timer's paths.
  set paths {}
  foreach end $ends {
    set pins [[$end path] pins]
    set last_inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    set candidates {}
    foreach pin [lrange $pins 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        break
      }
      if {$inst ne $last_inst && $inst ni $candidates} {
        lappend candidates $inst
      }
      if {$inst ne $last_inst && [[$inst getMaster] isSequential]} {
        break
      }
    }
    lappend paths $candidates
  }
  set changed {}
  foreach candidates $paths {
    foreach inst $candidates {
      set slower [ins::slower [$inst getMaster]]
      if {$slower eq "" || $inst in $changed || [ins::worst_setup $inst] < $setup_floor} {
        continue
      }
      $inst swapMaster $slower
      lappend changed $inst
      break
    }
  }
  puts "ECO pass $pass: [llength $ends] hold endpoints under $margin ps, [llength $changed] cells swapped"
  # A swapped cell's pins are new to the timer, so the parasitics are read again onto them;
  # without that the setup slack of the session read -432 ps against +3193 ps in a new session
  # on the same database (probe on top-08).
  read_spef -corner $corner $spef
  if {![llength $changed]} {
    break
  }
  incr swapped [llength $changed]
}

puts "after the ECO at $corner: $swapped cells swapped to a slower threshold voltage"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
ins::hold_classes $margin
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
