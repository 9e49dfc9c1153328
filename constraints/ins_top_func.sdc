# ins_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] ins_grade.tcl]

# clk_s
set s_period [dict get $ins_grade clk_s]
create_clock -name clk_s -period $s_period [get_ports clk_s]

# output pin of the ICG cell inside a clock-gate wrapper
proc gate_output {instance} {
  set icg [get_cells -hierarchical -filter "ref_name =~ ICG*" *${instance}*]
  return [get_pins -of_objects $icg -filter "direction == output"]
}

# clk_car and clk_q
# Both come out of u_clkgen's clock gates, enabled by the divider counter on every second and
# every fourth clk_s pulse. Each gate passes whole clk_s pulses, so clk_car rises on every
# second clk_s rising edge and falls on the next clk_s falling edge.
create_generated_clock -name clk_car -source [get_ports clk_s] -master_clock clk_s \
  -edges {1 2 5} [gate_output u_cg_car]
# clk_q rises on every fourth clk_s rising edge, each of them also a clk_car edge.
create_generated_clock -name clk_q -source [get_ports clk_s] -master_clock clk_s \
  -edges {1 2 9} [gate_output u_cg_q]

# pclk
create_clock -name pclk -period [dict get $ins_grade pclk] [get_ports pclk]

set_clock_uncertainty -setup [dict get $ins_grade setup_s] [get_clocks clk_s]
set_clock_uncertainty -setup [dict get $ins_grade setup_car] [get_clocks clk_car]
set_clock_uncertainty -setup [dict get $ins_grade setup_q] [get_clocks clk_q]
set_clock_uncertainty -setup [dict get $ins_grade setup_p] [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_s clk_car clk_q pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The queue SRAM has a typical view only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test controls
# The clock roots take clk_s and pclk, the clock gates follow their enables, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
if {![info exists ::ins_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set sample_clock [at_mean_arrival clk_s]
set stream_clock [at_mean_arrival clk_q]
set apb_clock [at_mean_arrival pclk]
set lane_clock [at_mean_arrival clk_car]

# sample stream, from the adjacent converter interface
set_input_delay {*}$sample_clock -max 410 [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$sample_clock -min 0 [get_ports {smp_i[*] smp_q[*] smp_valid}]

# divider reset, released by the chip's clock controller on a clk_s edge
set_input_delay {*}$sample_clock -max 410 [get_ports rst_div_n]
set_input_delay {*}$sample_clock -min 0 [get_ports rst_div_n]

# queue stream
set_input_delay {*}$stream_clock -max 1820 [get_ports m_axis_tready]
set_input_delay {*}$stream_clock -min 0 [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$stream_clock -max 1820 $stream_out
set_output_delay {*}$stream_clock -min 0 $stream_out

# APB
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_clock -max 4000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_clock -max 4000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# scan ports
# scan_in feeds only the lanes' scan inputs, so it gets the lanes' clock and half of its period.
set_input_delay {*}$lane_clock -max $s_period [get_ports {scan_in[*]}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_in[*]}]
# scan_out shows the last top flop of its chain, which runs on any of the four clocks, and is
# not read in this mode. It is bounded by one clk_s period from its register and has no hold
# check.
set_max_delay -ignore_clock_latency $s_period -to [get_ports {scan_out[*]}]

# asynchronous resets
# Each reset is asserted asynchronously and released through its synchronizer, so its port
# is bounded by one period of its domain and has no hold check.
foreach {port clock} {rst_s_n clk_s rst_car_n clk_car rst_q_n clk_q presetn pclk} {
  set_max_delay -ignore_clock_latency [dict get $ins_grade $clock] -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}
# rst_q_n also takes m_axis_tvalid low through its synchronizer's asynchronous clear, so that
# TVALID falls when the stream reset is asserted. Timing leaves out clear arcs, so that path
# matches no exception and carries none; the demapper's stream input is reset by the same port.

# pclk crossings
# Every crossing to or from pclk passes a synchronizer or is a word held stable while its
# synchronized request travels. Each is bounded by the faster clock's period and has no hold
# check.
foreach clock {clk_car clk_q} {
  set period [dict get $ins_grade $clock]
  set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks $clock]
  set_max_delay -ignore_clock_latency $period -from [get_clocks $clock] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks pclk]
}
