# Top before the tree: macro clock pins off their nets, each net's name kept on the instance.
# The tree builder would put the SRAMs and lanes on a macro tree of their own and delay the
# registers to match it; clock.tcl hangs them back by hand.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set pins {wclk rclk} }
    ins_lane { set pins {clk_car} }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no net"
    }
    odb::dbStringProperty_create $inst ins_clock_$pin [$net getName]
    $iterm disconnect
    incr count
  }
}
puts "Macro clock pins taken off the tree: $count"

# port buffers on the clock roots' inputs
# buffer_ports leaves out inputs under case analysis, and the tree builder skips a clock net
# with one sink, so test_mode, scan_clk and pclk would cross half the die from their pins to
# the clock generator on one wire (0.6 to 0.8 ns of slew). Each gets a buffer at its pin and
# one beside its loads, in that order from the pin.
proc new_buffer {master_name name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "[$net getName] has no load"
  }
  return $loads
}

# A buffer at the loads' centre takes them over; its input stays on the net.
proc centre_buffer {master_name name net loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set output [new_buffer $master_name $name $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc port_buffer {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set loads [loads_of $net]
  set output [new_buffer BUFx12f_ASAP7_75t_L ${port}_pin_buffer $net [$pin_box xMin] [$pin_box yMin]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

foreach port {scan_clk pclk} {
  set net [port_buffer $block $port]
  $net setSigType CLOCK
  centre_buffer BUFx12f_ASAP7_75t_L ${port}_load_buffer $net [loads_of $net]
}

# test_mode tree
# test_mode selects the root muxes and opens the three clock gates, which lie apart along the
# clock generator's row, so each group of loads within 20 um gets a buffer of its own.
set pin_net [port_buffer $block test_mode]
set trunk [centre_buffer BUFx12f_ASAP7_75t_L test_mode_load_buffer $pin_net [loads_of $pin_net]]
set radius [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set pending [loads_of $trunk]
set group_index 0
while {[llength $pending]} {
  lassign [[[lindex $pending 0] getInst] getLocation] x0 y0
  set group {}
  set rest {}
  foreach iterm $pending {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) <= $radius} {
      lappend group $iterm
    } else {
      lappend rest $iterm
    }
  }
  set pending $rest
  centre_buffer BUFx4_ASAP7_75t_R test_mode_group_buffer_$group_index $trunk $group
  puts "test_mode group $group_index: [llength $group] loads"
  incr group_index
}

# port buffers at their pins
# The placer may leave a port's buffer anywhere between the pin and the buffer's other net,
# since every point on that line costs the same wire. In top-16 the scan_in[4..7] and paddr
# input buffers sat 110 to 135 um from their pins, so that the outside driver of the
# constraints drove the whole wire, which no repair sizes or splits: scan_in[7] reached
# 0.321 ns of slew at SS after the detailed router's detour (0.199 ns on the global routes,
# limit 0.32). The scan_out output buffers drove up to 37 fF onto their ports, 0.344 ns of
# slew at the port, which sign-off does not judge (a port has no limit) but the chip sees.
# Each such buffer is put at its pin here, where the next legalisation takes it, and the long
# wire is then inside the block, on a net that the slew repair on the global routes sizes and
# splits.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  switch [$bterm getIoType] {
    INPUT { set ok [$iterm isInputSignal] }
    OUTPUT { set ok [$iterm isOutputSignal] }
    default { set ok 0 }
  }
  if {!$ok || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
  if {$distance > 10} {
    $inst setLocation [$pin_box xMin] [$pin_box yMin]
    $inst setPlacementStatus PLACED
    puts [format "%s: buffer %s moved %.1f um to its pin" [$bterm getName] [$inst getName] $distance]
    incr moved
  }
}
puts "Port buffers moved to their pins: $moved"
