# Top slew ECO on the routed layout, at the slow corner, before the hold ECO sessions
# (CORNERS, ECO_SDC, ECO_SLEW_TARGET in ps). Long nets read slower routed than on the global
# routes that their repair saw: in top-17 nets of 48 to 61 um between the lanes' rows reached
# 320.7 to 326.0 ps at SS after routing (limit 320 ps) where the repair on the global routes
# had kept every net under 256 ps. The driver of each net whose worst load reads above the
# target is swapped to a faster threshold voltage of the same footprint (RVT to LVT to SLVT),
# which moves no route, until the net meets the target or no faster cell is left. A swapped
# cell is marked so that the hold sessions after this one leave it as it is; they repair any
# hold that its speed costs on the cells around it. Clock nets and nets driven by a port or a
# macro are left out and, if over, listed.
source $::env(FLOW_DIR)/eco_vt.tcl
ins::open_eco_session
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set target $::env(ECO_SLEW_TARGET)
set block [ord::get_db_block]

# worst slew at a net's loads in ps, and the load that has it
proc ins::worst_load {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# whether a net carries a clock, by the timer's clocks at its driver
proc ins::in_clock_network {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [expr {$pin ne "" && $pin ne "NULL" && [llength [get_property $pin clocks]] > 0}]
    }
  }
  return 0
}

# Nets over the target: net -> {slew load driver}, where driver is the driving instance or ""
proc ins::slew_misses {block target} {
  set misses [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    lassign [ins::worst_load $net] slew load
    if {$slew <= $target} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && ([[$driver getMaster] isBlock] || [ins::in_clock_network $net])} {
      set driver ""
    }
    dict set misses $net [list $slew $load $driver]
  }
  return $misses
}

set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set misses [ins::slew_misses $block $target]
  set changed 0
  dict for {net value} $misses {
    lassign $value slew load driver
    set line [format "%s: %.1f ps at %s" [$net getName] $slew $load]
    if {$driver eq ""} {
      puts "ECO slew pass $pass, no driver to swap: $line"
      continue
    }
    set faster [ins::faster [$driver getMaster]]
    if {$faster eq ""} {
      puts "ECO slew pass $pass, no faster cell for [$driver getName]: $line"
      continue
    }
    puts "ECO slew pass $pass: [$driver getName] [[$driver getMaster] getName] to [$faster getName], $line"
    $driver swapMaster $faster
    if {![ins::slew_fixed $driver]} {
      odb::dbStringProperty_create $driver ins_slew_eco [$net getName]
    }
    incr changed
  }
  puts "ECO slew pass $pass: [dict size $misses] nets over $target ps, $changed drivers swapped"
  if {!$changed} {
    break
  }
  incr swapped $changed
  # swapped cells' pins are new to the timer, so the parasitics are read again onto them
  read_spef -corner $corner $spef
}

set left [ins::slew_misses $block $target]
puts "after the slew ECO at $corner: $swapped drivers swapped to a faster threshold voltage,\
  [dict size $left] nets over $target ps"
report_check_types -max_slew -violators -digits 1
report_worst_slack -max -digits 1
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
