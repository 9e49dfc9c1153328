# Lane scan: flops swapped after the floorplan, four chains stitched after global placement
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
  set outputs {}
  for {set chain 0} {$chain < $::env(INS_SCAN_CHAINS)} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  ins::scan_stitch $block $::env(INS_SCAN_CHAINS) $inputs $outputs
}
