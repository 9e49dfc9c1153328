# Figures of a run record: cells without taps, fill and decap, their area and Vt shares, and
# setup and hold slack by clock and corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(METRICS_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# parasitics of the stage
# From the tree on, the port budgets follow the built tree, as in the flow.
set built [expr {![string match {[123]_*} $source]}]
if {$built} {
  set ::clock_tree_built 1
}
source $::env(INS_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string match {4_*} $source] || !$built} {
  estimate_parasitics -placement
} elseif {[string match {5_1_*} $source]} {
  estimate_parasitics -global_routing
} else {
  source $::env(FLOW_LIB)/extract.tcl
  ins_extract $::env(RESULTS_DIR)/metrics_$source.spef
}

set block [ord::get_db_block]
set cells 0
set area 0.0
set vt [dict create L 0 R 0 SL 0]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr vt $flavor
  }
  if {[regexp {^(SDFH|DFF)} $name]} {
    incr flops
  }
}
set core [$block getCoreArea]
puts [format "METRIC cells %d flops %d cell_area_um2 %.1f core_um2 %.1f" $cells $flops $area \
  [expr {[$core dx] * [$core dy] / 1e6}]]
puts [format "METRIC vt_lvt %.1f%% vt_rvt %.1f%% vt_slvt %.1f%%" \
  [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
  [expr {100.0 * [dict get $vt SL] / $cells}]]
if {$built} {
  puts "METRIC clock tree"
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    puts "METRIC worst paths of [get_name $clock] at $corner"
    report_checks -path_delay min_max -path_group [get_name $clock] -scenes $corner -format end
  }
}
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
puts "METRIC worst register to register path"
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -digits 1
