# Scan insertion by odb: flop swap to SDFH and chain stitching by location

namespace eval ins {}

# The net that an input port drives, after the buffer that buffer_ports put behind it
proc ins::net_of {block term_name} {
  set term [$block findBTerm $term_name]
  if {$term eq "NULL"} {
    error "no port $term_name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $term_name]
    $term connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc ins::is_scan {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan scripts swap the flops before placement and stitch the chains after it.
proc ins::flops_placed {block} {
  foreach inst [$block getInsts] {
    if {[ins::is_scan $inst] || [string match DFFHQN* [[$inst getMaster] getName]]} {
      return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    }
  }
  return 0
}

# DFFHQNxN becomes SDFHxN of the same Vt, with SE on scan_en and SI open until stitching.
# OpenROAD's own scan_replace crashes on ASAP7 and swapMaster refuses a master with more pins,
# so each flop is made again under its own name.
proc ins::scan_swap {block scan_enable} {
  set db [ord::get_db]
  set enable_net [ins::net_of $block $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])(_ASAP7_75t_.*)$} $master_name -> drive suffix]} {
      continue
    }
    set master [$db findMaster SDFH$drive$suffix]
    if {$master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    incr count
  }
  puts "Scan swap: $count flops to SDFH"
  return $count
}

# Order of a stripe of flops: up its west half and down its east half, so that a chain starts
# and ends at the south edge.
proc ins::stripe_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Chains over vertical stripes, west to east, each holding flops of one clock net only, so that
# no shift path crosses between clock domains. The domains share the chains by their flop
# counts, one at least each. A chain starts on the net of its scan_in port or, given as
# {instance pin}, on the net of that pin, which then leads into the chain. It ends on its
# scan_out port or, given as {instance pin}, on that pin, which then continues the chain.
# keep_off_end lists patterns of flops that must not end a chain (synchronizer first stages).
proc ins::scan_stitch {block chains scan_in scan_out {keep_off_end {}}} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[ins::is_scan $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lassign [$inst getLocation] x y
      dict lappend domains [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
  }
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }
  if {!$total} {
    error "no flop left to stitch"
  }
  if {[dict size $domains] > $chains} {
    error "[dict size $domains] clock domains for $chains chains"
  }

  # chains per domain, largest remainders last
  set shares {}
  set given 0
  dict for {clock flops} $domains {
    set share [expr {max(1, int([llength $flops] * $chains / $total))}]
    lappend shares $clock $share
    incr given $share
  }
  set shares [dict create {*}$shares]
  while {$given < $chains} {
    set best ""
    dict for {clock share} $shares {
      set load [expr {double([llength [dict get $domains $clock]]) / $share}]
      if {$best eq "" || $load > $best_load} {
        set best $clock
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }
  while {$given > $chains} {
    set best ""
    dict for {clock share} $shares {
      set load [expr {double([llength [dict get $domains $clock]]) / $share}]
      if {$share > 1 && ($best eq "" || $load < $best_load)} {
        set best $clock
        set best_load $load
      }
    }
    dict incr shares $best -1
    incr given -1
  }

  set chain 0
  foreach clock [lsort [dict keys $domains]] {
    set by_x [lsort -integer -index 1 [dict get $domains $clock]]
    set count [llength $by_x]
    set share [dict get $shares $clock]
    for {set part 0} {$part < $share} {incr part} {
      set first [expr {$part * $count / $share}]
      set last [expr {($part + 1) * $count / $share - 1}]
      ins::stitch_chain $block [ins::stripe_order [lrange $by_x $first $last]] \
        [lindex $scan_in $chain] [lindex $scan_out $chain] $keep_off_end
      puts "Scan chain $chain: [expr {$last - $first + 1}] flops on $clock"
      incr chain
    }
  }
}

proc ins::stitch_chain {block order scan_in scan_out keep_off_end} {
  # A synchronizer's first stage never ends a chain: the last flop that is not one takes the
  # end place.
  set index [llength $order]
  while {[incr index -1] > 0 && [ins::matches [[lindex $order $index 0] getName] $keep_off_end]} {}
  set tail [lindex $order end]
  lset order end [lindex $order $index]
  lset order $index $tail

  if {[llength $scan_in] == 2} {
    set previous [[[$block findInst [lindex $scan_in 0]] findITerm [lindex $scan_in 1]] getNet]
    if {$previous eq "NULL"} {
      error "[join $scan_in .] has no net"
    }
  } else {
    set previous [ins::net_of $block $scan_in]
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  if {[llength $scan_out] == 2} {
    set iterm [[$block findInst [lindex $scan_out 0]] findITerm [lindex $scan_out 1]]
    $iterm disconnect
    $iterm connect $previous
  } else {
    ins::drive_port $block $scan_out $previous
  }
}

proc ins::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Moves an output port onto a net, removing the tie cell that held it.
proc ins::drive_port {block term_name net} {
  set term [$block findBTerm $term_name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}
