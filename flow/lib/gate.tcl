# Flow gate on a placed database, against the functional SDC: every SDC name matches something,
# every endpoint is constrained, macros are legal and every supply pin is connected.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_SOURCE).odb
set block [ord::get_db_block]
set failures {}

# SDC names
# Each object query of the SDC must find something, so a renamed port or cell stops the flow.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [gate_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "sdc: COMMAND $args matches nothing"
    }
    return $found
  }]
}
source $::env(GATE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# endpoints
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: [string trim $line]"
  }
}

# macros
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "GATE FAIL $failure"
}
if {[llength $failures]} {
  puts "GATE FAIL: [llength $failures] problems"
  exit 1
}
puts "GATE PASS"
