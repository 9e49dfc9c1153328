# Top scan: flops swapped after the floorplan; after global placement sixteen chain heads of top
# flops are stitched, each ahead of one lane chain (scan_in[4 L + c] to lane L's scan_in[c]).
source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[ins::is_scan $inst] || [string match DFFHQN* [[$inst getMaster] getName]]} {
    set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    break
  }
}

if {!$placed} {
  ins::scan_swap $block scan_en
} else {
  set inputs {}
  set lane_pins {}
  for {set chain 0} {$chain < $::env(INS_SCAN_CHAINS)} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend lane_pins [list u_lane[expr {$chain / 4}] "scan_in\[[expr {$chain % 4}]\]"]
  }
  ins::scan_stitch $block $::env(INS_SCAN_CHAINS) $inputs $lane_pins {*_sync.meta*}
}
