# Top pins by edge
set block [ord::get_db_block]
set die [$block getDieArea]
set height [$die dy]

# west: sample stream at the column's mid-height, with the clock and resets beside it
set west [concat [ins::terms $block {smp_i[*]}] \
  [ins::terms $block {clk_s rst_div_n rst_s_n rst_car_n rst_q_n smp_valid}] [ins::terms $block {smp_q[*]}]]
ins::spread_pins $block west $west M4 0.4 0.6

# north: APB
set north [ins::terms $block {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr irq}]
ins::spread_pins $block north $north M5 0.15 0.85

# south: scan
set south [ins::terms $block {scan_clk test_mode scan_en scan_in[*] scan_out[*]}]
ins::spread_pins $block south $south M5 0.3 0.7

# east: queue stream in the three gaps between the SRAMs
set gaps {}
set srams [ins::insts_of $block fakeregfile_128x64]
for {set index 0} {$index < 3} {incr index} {
  set upper [[lindex $srams $index] getBBox]
  set lower [[lindex $srams [expr {$index + 1}]] getBBox]
  lappend gaps [expr {double([$lower yMax] + 2000) / $height}] [expr {double([$upper yMin] - 2000) / $height}]
}
set stream [ins::terms $block {m_axis_tvalid m_axis_tready m_axis_tkeep[*] m_axis_tuser[*] m_axis_tdata[*]}]
set count [llength $stream]
set first 0
foreach {low high} $gaps {
  set last [expr {$first + $count / 3 - 1 + ($first == 0 ? $count % 3 : 0)}]
  ins::spread_pins $block east [lrange $stream $first $last] M4 $low $high
  set first [expr {$last + 1}]
}
