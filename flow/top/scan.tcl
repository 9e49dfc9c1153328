# Top scan: flops swapped after the floorplan; after global placement sixteen chains of top flops
# are stitched, each behind one lane chain (lane L's scan_out[c] to scan_out[4 L + c]). The lanes'
# scan_in pins keep their own ports, as in the RTL.
source $::env(FLOW_LIB)/scan.tcl

proc ins::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

set block [ord::get_db_block]
if {![ins::flops_placed $block]} {
  ins::scan_swap $block scan_en
} else {
  # A port that already has its output buffer is reached through the buffer's input, since
  # moving the port itself would leave the buffer driving a net of the port's name.
  set lane_pins {}
  set outputs {}
  for {set chain 0} {$chain < $::env(INS_SCAN_CHAINS)} {incr chain} {
    lappend lane_pins [list u_lane[expr {$chain / 4}] "scan_out\[[expr {$chain % 4}]\]"]
    set port "scan_out\[$chain\]"
    set end $port
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set end [list [$inst getName] A]
      }
    }
    lappend outputs $end
  }
  # A chain ends on a flop that its reset clears, so that scan_out is known once the reset has
  # run (the four-state reset run of top-08 read it unknown behind a flop without reset); the
  # flops that synthesis left without reset carry $_DFF_ or $_DFFE_ in their names.
  set keep_off_end {*_sync.meta* {*$_DFF_*} {*$_DFFE_*}}
  ins::scan_stitch $block $::env(INS_SCAN_CHAINS) $lane_pins $outputs $keep_off_end
  # A stripe of pipeline flops may hold no flop with a reset; such a chain takes the nearest
  # flop with a reset of its clock from another chain as its last.
  set ends {}
  foreach end $outputs {
    if {[llength $end] == 2} {
      set iterm [[$block findInst [lindex $end 0]] findITerm [lindex $end 1]]
      set net [$iterm getNet]
    } else {
      set iterm [$block findBTerm $end]
      set net [$iterm getNet]
    }
    lappend ends [list $iterm [[ins::scan_driver $net] getInst]]
  }
  set lasts [lmap end $ends {[lindex $end 1] getName}]
  foreach end $ends {
    lassign $end end_term last
    if {![ins::matches [$last getName] $keep_off_end]} {
      continue
    }
    set clock [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    set best ""
    foreach iterm [$clock getITerms] {
      set inst [$iterm getInst]
      if {![ins::is_scan $inst] || [$inst getName] in $lasts ||
          [ins::matches [$inst getName] $keep_off_end]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "Scan chain ending on [$last getName] keeps it: its clock has no flop with a reset"
      continue
    }
    # out of its chain: its successor's SI goes onto its own SI net
    set previous [[$best findITerm SI] getNet]
    set output [[$best findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    # onto the end of this one
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$last findITerm QN] getNet]
    $end_term disconnect
    $end_term connect $output
    lappend lasts [$best getName]
    puts [format "Scan chain ending on %s now ends on %s, %.1f um away" [$last getName] \
      [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
