# The session and the threshold-voltage steps of the top's ECO sessions (eco_slew.tcl, eco.tcl):
# the kit draws a cell alike in each threshold voltage but for the implant, so a swap moves no
# route.
source $::env(FLOW_LIB)/session.tcl

# The routed database (ECO_SOURCE) at one corner (CORNERS) with the extracted parasitics
# (ECO_SPEF) and the SDC files (ECO_SDC). The SDC places the port delays at the clocks' mean
# register arrival, so the parasitics are read before it, as sign-off reads them; with the SDC
# first, a port path read +2.7 ps here and -7.4 ps in sign-off (top-10, shift at FF).
proc ins::open_eco_session {} {
  ins::open_session $::env(ECO_SOURCE) {}
  read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  foreach sdc $::env(ECO_SDC) {
    uplevel #0 [list source $sdc]
  }
}

# The same cell one threshold voltage step on, or "": steps maps each voltage to the next
proc ins::vt_step {master steps} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt] ||
      ![dict exists $steps $vt]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $steps $vt]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] ||
      [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc ins::slower {master} {
  return [ins::vt_step $master {SL L L R}]
}

proc ins::faster {master} {
  return [ins::vt_step $master {R L L SL}]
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

# A cell that the slew ECO made faster; the hold sessions leave it alone.
proc ins::slew_fixed {inst} {
  return [expr {[odb::dbStringProperty_find $inst ins_slew_eco] ne "NULL"}]
}
