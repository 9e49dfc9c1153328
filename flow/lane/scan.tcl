# Lane scan: flops swapped after the floorplan, four chains stitched after global placement
source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]
if {![ins::flops_placed $block]} {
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
