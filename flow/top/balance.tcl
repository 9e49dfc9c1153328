# Clock tree of the top as built by the tree builder, set right by hand: its delay buffers
# ahead of the gates removed, the macro clock pins hung back on, the gated clocks and the
# lanes' trunk balanced.
set block [ord::get_db_block]

# Leaf nets of a clock: the nets below the root that drive flip-flops.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set drives_flops 1
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  return $pin
}

# Latest clock arrival at a pin over the loaded corners, in ps
proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean_register_arrival {root} {
  set sum 0.0
  set count 0
  foreach net [leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set sum [expr {$sum + [arrival $iterm]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "[$root getName] reaches no register"
  }
  return [expr {$sum / $count}]
}

proc recorded_net {inst pin} {
  set property [odb::dbStringProperty_find $inst ins_clock_$pin]
  if {$property eq "NULL"} {
    error "[$inst getName]/$pin: no clock net recorded before the tree"
  }
  return [[ord::get_db_block] findNet [$property getValue]]
}

proc add_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# A buffer at x y that takes over every load of a net but those in keep
proc buffer_loads {name master_name net keep x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $keep} {
      lappend loads $iterm
    }
  }
  set output [add_buffer $name $master_name $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 3} {
    error "expected three clock gates, found [llength $found]"
  }
  return $found
}

# A chain of delay buffers ahead of one input pin
proc delay_pin {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# registers on branch nets
# The tree builder hangs a register that no cluster takes straight on a branch net: two pclk
# registers in top-08, one of them 56 um from the net's nearest leaf buffer, with 299 ps of
# clock slew at TT. Each moves to the net of the nearest leaf buffer on its branch.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaf_buffers $inst
    }
  }
  if {![llength $leaf_buffers]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set target [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    puts [format "%s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [$net getName] [$target getName] [expr {$best_distance / 1000.0}]]
    incr moved
  }
}
puts "registers moved from branch nets to leaf nets: $moved"

# registers far from their leaf buffer
# The tree builder's clusters keep their registers within 39 um of the leaf buffer (top-21,
# release-1.3's first build) but for one: u_bond.valid[1] hung 60.8 um from
# clkbuf_leaf_0_clk_car, whose net then read 67.3 ps of clock slew at TT against 60. A
# register more than 45 um from its leaf buffer moves to the nearest leaf buffer below the
# same clock root.
proc leaf_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock root above [$net getName]"
}

set leaves_by_root [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict lappend leaves_by_root [leaf_root [[$inst findITerm A] getNet]] $inst
  }
}
set far_limit 45000
set far_moves {}
dict for {root buffers} $leaves_by_root {
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best $buffer
      set best_distance $distance
      foreach other $buffers {
        lassign [$other getLocation] ox oy
        set other_distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best ne $buffer} {
        lappend far_moves [list $iterm $buffer $distance $best $best_distance]
      }
    }
  }
}
foreach move $far_moves {
  lassign $move iterm buffer distance best best_distance
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
    [$buffer getName] [expr {$distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "registers moved to a nearer leaf buffer: [llength $far_moves]"

# pclk branches
# pclk's registers are spread over the die, and each of its two branch nets reached some 12
# leaf buffers over up to 83 um (0.33 ns of slew at the farthest at FF against 0.32, top-08).
# Each net that drives leaf buffers is split in two at the median of its loads along one side
# of their box, each half behind a buffer like the net's driver at the half's centre, so
# that every pclk register stays the same number of buffers from the root.

# extent of loads {iterm x y} along x (index 1) or y (index 2), in database units
proc box_side {loads index} {
  set values [lmap load $loads {lindex $load $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# centre {x y} of loads {iterm x y}, in database units
proc load_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# sum of Manhattan distances from the loads' centre to each load, in database units
proc star_length {loads} {
  lassign [load_centre $loads] x y
  set length 0
  foreach load $loads {
    incr length [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
  }
  return $length
}

proc split_branch {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    error "[$net getName] has [llength $loads] leaf buffers to split"
  }
  set width [box_side $loads 1]
  set height [box_side $loads 2]
  set half [expr {[llength $loads] / 2}]
  # Each half's buffer sits at its loads' centre, so the cut is the one with the smaller sum of
  # Manhattan distances from each half's centre to its loads, the longer side's on a tie. With
  # the cut along the longer side alone, top-21 put clkbuf_leaf_10_pclk_root 62 um above its
  # half's other leaves (x cut: 422 um in all, y cut: 336 um), and a scan link into it lost
  # 32 ps of hold between the global routes and the routed layout (that branch wire 60 ps at
  # FF, 40 ps estimated).
  set sorted {}
  set best 0
  foreach index [expr {$width >= $height ? {1 2} : {2 1}}] {
    set candidate [lsort -integer -index $index $loads]
    set spread [expr {[star_length [lrange $candidate 0 [expr {$half - 1}]]] + \
      [star_length [lrange $candidate $half end]]}]
    if {$sorted eq "" || $spread < $best} {
      set sorted $candidate
      set best $spread
    }
  }
  set master [[[driver_of $net] getInst] getMaster]
  set part 0
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lassign [load_centre $group] x y
    set output [add_buffer [$net getName]_split_$part [$master getName] $net $x $y]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "%s: %d loads behind a buffer at %.1f %.1f um (box %.1f x %.1f um)" \
      [$net getName] [llength $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
    incr part
  }
}

proc split_branches {root} {
  set pending [list $root]
  set split 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    set drives_leaves 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        set drives_leaves 1
      } else {
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    if {$drives_leaves} {
      split_branch $net
      incr split
    } else {
      lappend pending {*}$below
    }
  }
  if {!$split} {
    error "no branch net below [$root getName] drives leaf buffers"
  }
}

set pclk_mux [$block findInst u_clkgen.u_mux_p.u_mux]
if {$pclk_mux eq "NULL"} {
  error "no pclk root mux"
}
split_branches [[$pclk_mux findITerm Y] getNet]

# clk_car and clk_q branches
# Each of the two gated clocks has four branch nets, 36 to 101 um across. Behind the longest
# clk_q branch (42 x 62 um, eight leaf buffers) the u_apb shadow registers lost up to 56 ps of
# hold between the tree's estimate and the routed layout in shift mode (top-11), and that cost
# 326 hold buffers on the global routes. Their branches are split as pclk's are; clk_s's sixteen
# branches span 36 um at most and stay whole.
foreach gate [gates] {
  if {![string match *u_cg_s.* [$gate getName]]} {
    split_branches [[$gate findITerm GCLK] getNet]
  }
}
estimate_parasitics -placement

# delay buffers ahead of the gates
# The tree builder strings some 25 delay buffers ahead of the clk_car and clk_q gates (about
# 400 ps), which leaves those registers far behind the clk_s domain. All three gates go back
# onto the net of the clk_s gate, and the buffers left without a load are removed.
set shared ""
foreach gate [gates] {
  if {[string match *u_cg_s.* [$gate getName]]} {
    set shared [[$gate findITerm CLK] getNet]
  }
}
if {$shared eq ""} {
  error "no clk_s gate"
}
set removed 0
foreach gate [gates] {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq $shared} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $shared
  while {1} {
    set users 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr users
      }
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {$users || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "delay buffers removed ahead of the gates: $removed"
estimate_parasitics -placement

# SRAM clock pins
# Each gets a buffer of its own beside it, tapped from the tree above the nearest leaf buffer of
# its clock. The SRAMs hold their inputs 50 ps after the clock, and tapped at the leaves' level
# they took 1,572 hold buffers (top-11) while their inputs had 486 ps of setup slack at SS. So
# the tap moves up the tree, one net a step, until the SRAM pin sees its clock at least 80 ps (at
# the slow corner) before that leaf buffer's output, and the net that gave the earliest clock is
# kept. It stops two buffers below the gate: the wire to the SRAM loads the tap, and two SRAMs
# tapped at the clk_q gate slowed its whole tree, which then took fewer delay buffers ahead of
# the gate and left the gate's enable check 48 ps short of release 1.0's (a first try of top-12).
# The taps are made before the domains are aligned, so that the alignment sees their load; the
# nets tried are kept for the crossing bound at the end of this script.
set sram_advance 80.0
set sram_feeds [dict create]
set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {}
    ins_lane { lappend lanes $inst; continue }
    default { continue }
  }
  foreach pin {wclk rclk} {
    set root [recorded_net $inst $pin]
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
      lassign [[[driver_of $net] getInst] getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "[$root getName] has no leaf net for [$inst getName]/$pin"
    }
    set leaf_buffer [[driver_of $best] getInst]
    set leaf_arrival [arrival [$leaf_buffer findITerm Y]]
    set master_name [[$leaf_buffer getMaster] getName]
    set name [string map {. _} [$inst getName]]_${pin}_buffer
    set feed [[$leaf_buffer findITerm A] getNet]
    set best_feed ""
    set feeds {}
    set x [expr {[$pin_box xMin] - 2000}]
    set y [$pin_box yMin]
    while {1} {
      set net [add_buffer $name $master_name $feed $x $y]
      $iterm connect $net
      estimate_parasitics -placement
      set ahead [expr {$leaf_arrival - [arrival $iterm]}]
      lappend feeds $feed
      if {$best_feed eq "" || $ahead > $best_ahead} {
        set best_feed $feed
        set best_ahead $ahead
      }
      $iterm disconnect
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
      set above [[driver_of $feed] getInst]
      set next [[$above findITerm A] getNet]
      set next_driver [[driver_of $next] getInst]
      if {$ahead >= $sram_advance || ![string match BUF* [[$next_driver getMaster] getName]] ||
          ![string match BUF* [[[[driver_of [[$next_driver findITerm A] getNet]] getInst] getMaster] getName]]} {
        break
      }
      set feed $next
    }
    $iterm connect [add_buffer $name $master_name $best_feed $x $y]
    dict set sram_feeds $name [list $iterm [lrange $feeds 0 [lsearch -exact $feeds $best_feed]]]
    puts [format "%s/%s tapped from %s, %.1f ps ahead of %s" [$inst getName] $pin \
      [$best_feed getName] $best_ahead [$best getName]]
  }
}
estimate_parasitics -placement

# gated clocks
# The registers of the three gates are brought up to the latest of them, as it stands when
# the round starts, by delay buffers ahead of the earlier gates. A buffer adds about 25 ps,
# so a gate stops within 12 ps below the target or above it. The clk_q registers are counted
# 25 ps later than this estimate puts them when they are brought up, though not when the
# target is set, so that the other gates take no delay for it: against the clk_car registers
# they came out 24.9 ps later routed than estimated here in top-13 (+15.7 ps estimated, +40.6 ps
# routed at SS), and 39.7 ps later routed in top-11, which put the queues' crossings at 93 to
# 98 ps of skew. Counted in the target too (top-14), the offset made clk_s and clk_car a
# buffer later, and the clk_s registers' port and gate enable paths lost 37 ps of setup.
proc gate_offset {gate} {
  return [expr {[string match *u_cg_q.* [$gate getName]] ? 25.0 : 0.0}]
}

proc align_gates {round} {
  set target ""
  for {set step 1} {$step <= 30} {incr step} {
    set means {}
    foreach gate [gates] {
      lappend means [mean_register_arrival [[$gate findITerm GCLK] getNet]]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    }
    set changed 0
    foreach gate [gates] mean $means {
      set counted [expr {$mean + [gate_offset $gate]}]
      puts [format "%s: registers at %.1f ps on average, counted at %.1f ps" [$gate getName] \
        $mean $counted]
      if {$counted < $target - 12.0} {
        delay_pin [$gate findITerm CLK] gate_delay_${round}_${step}_[string map {. _} [$gate getName]]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  set latest [tcl::mathfunc::max {*}$means]
  if {$latest > 600.0} {
    puts [format "WARNING the gated registers reach %.1f ps, over the 600 ps of clk_s" $latest]
  }
}
align_gates 1

# lane trunk
# The lanes hang on a trunk of their own from the clk_car gate: a buffer at the middle of the
# lanes' west edges, one buffer beside each lane's clock pin, and delay buffers ahead of the
# trunk until the lanes' registers see clk_car with the top's clk_car registers. The lanes'
# own tree is the view's max_clock_tree_path.
set handle [open $::env(LANE_VIEWS)/ins_lane_slow.lib]
set view [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> lane_tree]} {
  error "the lane's slow view has no max_clock_tree_path"
}
set car_root [recorded_net [lindex $lanes 0] clk_car]
set car_gate [[driver_of $car_root] getInst]

set pin_boxes {}
foreach lane $lanes {
  lappend pin_boxes [[$lane findITerm clk_car] getBBox]
}
set trunk_x [expr {[[lindex $pin_boxes 0] xMin] - 3000}]
set ys [lmap box $pin_boxes {$box yMin}]
set trunk_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set trunk [add_buffer lane_clock_trunk BUFx12f_ASAP7_75t_L $car_root $trunk_x $trunk_y]
set trunk_pin [[[ord::get_db_block] findInst lane_clock_trunk] findITerm A]
set index 0
foreach lane $lanes box $pin_boxes {
  set net [add_buffer lane_clock_buffer_$index BUFx12f_ASAP7_75t_L $trunk $trunk_x [$box yMin]]
  [$lane findITerm clk_car] connect $net
  incr index
}

estimate_parasitics -placement

proc lane_offset {lanes car_root lane_tree} {
  set sum 0.0
  foreach lane $lanes {
    set sum [expr {$sum + [arrival [$lane findITerm clk_car]]}]
  }
  set lane_arrival [expr {$sum / [llength $lanes] + $lane_tree}]
  set register_arrival [mean_register_arrival $car_root]
  puts [format "lanes' registers at %.1f ps, top's clk_car registers at %.1f ps" \
    $lane_arrival $register_arrival]
  return [expr {$lane_arrival - $register_arrival}]
}

# Lanes late: one delay buffer more between the clk_car gate and its register tree
set car_delay ""
for {set step 1} {$step <= 20} {incr step} {
  if {[lane_offset $lanes $car_root $lane_tree] <= 15.0} {
    break
  }
  if {$car_delay eq ""} {
    lassign [$car_gate getLocation] x y
    set car_root [buffer_loads register_delay_car BUFx4_ASAP7_75t_L $car_root [list $trunk_pin] $x $y]
    set car_delay [$block findInst register_delay_car]
  } else {
    delay_pin [$car_delay findITerm A] register_delay_${step}_car
  }
  estimate_parasitics -placement
}

# Lanes early: delay buffers ahead of the trunk
for {set step 1} {$step <= 20} {incr step} {
  if {[lane_offset $lanes $car_root $lane_tree] >= -15.0} {
    break
  }
  delay_pin $trunk_pin lane_clock_delay_$step
  estimate_parasitics -placement
}
align_gates 2
set offset [lane_offset $lanes $car_root $lane_tree]
if {abs($offset) > 30.0} {
  puts [format "WARNING the lanes' registers are %.1f ps off the top's clk_car registers" $offset]
}

# pclk and the clk_s gate's enable register
# In shift mode scan_clk reaches the pclk registers through the pclk root mux and the rest
# through the clk_s root mux, from one buffer beside both. So the pclk tree below its mux is
# delayed to the clk_s registers' delay below theirs, which holds in both modes, as is the
# enable register on the clk_s root, which captures a port.
set clk_s_mean ""
foreach gate [gates] {
  if {[string match *u_cg_s.* [$gate getName]]} {
    set clk_s_mean [mean_register_arrival [[$gate findITerm GCLK] getNet]]
  }
}
set clk_s_mux [$block findInst u_clkgen.u_mux_s.u_mux]
set pclk_mux [$block findInst u_clkgen.u_mux_p.u_mux]
if {$clk_s_mux eq "NULL" || $pclk_mux eq "NULL"} {
  error "no clk_s or pclk root mux"
}
set clk_s_below [expr {$clk_s_mean - [arrival [$clk_s_mux findITerm Y]]}]
set pclk_root [[$pclk_mux findITerm Y] getNet]
lassign [$pclk_mux getLocation] x y
set pclk_tree [buffer_loads pclk_delay BUFx4_ASAP7_75t_L $pclk_root {} $x $y]
set pclk_delay [$block findInst pclk_delay]
estimate_parasitics -placement
for {set step 1} {$step <= 30} {incr step} {
  set pclk_below [expr {[mean_register_arrival $pclk_tree] - [arrival [$pclk_mux findITerm Y]]}]
  puts [format "pclk registers %.1f ps below their mux against %.1f ps for clk_s" \
    $pclk_below $clk_s_below]
  if {$pclk_below >= $clk_s_below - 12.0} {
    break
  }
  delay_pin [$pclk_delay findITerm A] pclk_delay_$step
  estimate_parasitics -placement
}

set enable_register [$block findInst u_clkgen.clk_s_on\$_DFF_P_]
if {$enable_register eq "NULL"} {
  error "no register u_clkgen.clk_s_on"
}
set enable [$enable_register findITerm CLK]
for {set step 1} {$step <= 30} {incr step} {
  set enable_arrival [arrival $enable]
  puts [format "clk_s gate enable register at %.1f ps against %.1f ps" $enable_arrival $clk_s_mean]
  if {$enable_arrival >= $clk_s_mean - 12.0} {
    break
  }
  delay_pin $enable clk_s_enable_delay_$step
  estimate_parasitics -placement
}

# SRAM taps against the crossings
# An SRAM clock pin and every register of another clock that it has a path with stay within
# the 100 ps of crossing skew less 35 ps. In top-13 the write clock of u_sram2, tapped 70 ps
# ahead of its leaf, and the clk_q read pointers were 108.6 ps apart in this estimate, 124.7 ps
# on the global routes and 132.6 ps routed at SS: 24 ps moved, and the ECO's faster clock
# buffers may move a leaf some 10 ps more. Where a tap leaves the bound, it moves down the nets
# that it was tried on, one a step, until it keeps the bound or reaches the lowest.
set sram_skew_bound 65.0

# Clock pins of the registers of other clocks than the SRAM pin's that have a path with the
# pins of its port
proc sram_partners {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin [[$iterm getMTerm] getName]
  set clock [get_name [lindex [get_property [sta_pin $iterm] clocks] 0]]
  if {$pin eq "wclk"} {
    set inputs {wen_in waddr_in* wdata_in* wmask_in*}
    set outputs {}
  } else {
    set inputs {ren_in raddr_in*}
    set outputs {rdata_out*}
  }
  set clock_pins {}
  set ins [get_pins -quiet [lmap pattern $inputs {string cat $name / $pattern}]]
  if {[llength $ins]} {
    foreach start [get_fanin -to $ins -startpoints_only -flat] {
      if {![get_property $start is_port]} {
        lappend clock_pins $start
      }
    }
  }
  set outs [get_pins -quiet [lmap pattern $outputs {string cat $name / $pattern}]]
  if {[llength $outs]} {
    foreach end [get_fanout -from $outs -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        continue
      }
      set end_name [get_full_name $end]
      set clock_pin [sta::find_pin "[string range $end_name 0 [expr {[string last / $end_name] - 1}]]/CLK"]
      if {$clock_pin ne "" && $clock_pin ne "NULL"} {
        lappend clock_pins $clock_pin
      }
    }
  }
  set partners {}
  foreach clock_pin $clock_pins {
    set clocks [lmap found [get_property $clock_pin clocks] {get_name $found}]
    if {[llength $clocks] && $clock ni $clocks} {
      lappend partners $clock_pin
    }
  }
  return [lsort -unique $partners]
}

# How far an SRAM pin's clock lies outside the bound of its partners, in ps (0 inside)
proc crossing_excess {iterm partners bound} {
  set arrival [arrival $iterm]
  set excess 0.0
  foreach partner $partners {
    set other [get_property $partner arrival_max_rise]
    set excess [expr {max($excess, abs($arrival - $other) - $bound)}]
  }
  return $excess
}

# A tap moved down unloads the nets above it, which moves the other taps below them; so the
# pins are gone over again until none moves.
set sram_taps [dict create]
dict for {name entry} $sram_feeds {
  lassign $entry iterm feeds
  dict set sram_taps $name [list $iterm $feeds [sram_partners $iterm] [expr {[llength $feeds] - 1}]]
}
for {set pass 1} {$pass <= 5} {incr pass} {
  set moved 0
  dict for {name entry} $sram_taps {
    lassign $entry iterm feeds partners index
    set buffer_input [[$block findInst $name] findITerm A]
    while {[crossing_excess $iterm $partners $sram_skew_bound] > 0.0 && $index > 0} {
      incr index -1
      incr moved
      $buffer_input disconnect
      $buffer_input connect [lindex $feeds $index]
      estimate_parasitics -placement
    }
    dict set sram_taps $name [list $iterm $feeds $partners $index]
  }
  if {!$moved} {
    break
  }
}
dict for {name entry} $sram_taps {
  lassign $entry iterm feeds partners index
  set excess [crossing_excess $iterm $partners $sram_skew_bound]
  puts [format "%s/%s on %s against %d registers of other clocks: %.1f ps outside %.0f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $feeds $index] getName] \
    [llength $partners] $excess $sram_skew_bound]
  if {$excess > 0.0} {
    puts "WARNING [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is outside the crossing bound at its lowest tap"
  }
}
