# ins_lane, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk on the lane's clock port
create_clock -name scan_clk -period 10000 [get_ports clk_car]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
if {![info exists ::ins_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set scan_clock [at_mean_arrival scan_clk]

# scan enable
# scan_en is timed as at the top, since the tester switches it between shift and capture cycles.
# The budget comes from release 1.1's top in shift (lane views, routed parasitics): against
# scan_clk at the same lane's clk_car pin, the top's buffer chain brings scan_en at most 6864.8 ps
# late (u_lane0, SS; 6135.1 at FF) and at least 71.2 ps early (u_lane3, FF; 116.2 at SS). The
# register that at_mean_arrival picks sees scan_clk 132.9 ps late and 111.2 ps early at SS
# (78.2 and 66.1 at FF), which leaves 6731.9 ps late and 5.0 ps early at SS (6056.9 and 5.1 at FF).
set_input_delay {*}$scan_clock -max 6732 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 5 [get_ports scan_en]

# scan chains
# The top drives scan_in from its own chains or pins and takes scan_out into its chains, both on
# scan_clk, and keeps half of the period for itself.
set_input_delay {*}$scan_clock -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
# They come from or go to scan flops of the top in this mode, so they are held to the same
# half-period budget.
set data_inputs [get_ports {ch_i[*] ch_q[*] ch_valid rst_n cfg_enable cfg_rate[*] cfg_kp[*] cfg_ki[*] cfg_lock_level[*] rate_val[*] rate_valid}]
set_input_delay {*}$scan_clock -max 5000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set data_outputs [get_ports {sym_i[*] sym_q[*] sym_valid ted_err[*] ted_valid ted_int[*] sts_lock sts_clamp}]
set_output_delay {*}$scan_clock -max 5000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs
