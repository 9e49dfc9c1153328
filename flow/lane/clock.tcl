# Lane after the clock tree: port budgets against the built tree, then timing repair
set ::clock_tree_built 1
source $::env(INS_SDC)
estimate_parasitics -placement

# tree as built
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}

# scan_out buffers
# The chains are stitched after buffer_ports, so each scan_out port hangs on the functional
# net of its chain's last flop. A buffer of its own next to the pin takes the port off that net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set flop_net [$bterm getNet]
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_LIB)/supplies.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
