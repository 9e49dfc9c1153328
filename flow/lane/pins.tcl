# Lane pins by edge
set block [ord::get_db_block]

# west: channel samples around the clock and reset
set west [concat [ins::terms $block {ch_i[*]}] [ins::terms $block {ch_valid clk_car rst_n}] \
  [ins::terms $block {ch_q[*]}]]
ins::spread_pins $block west $west M4 0.2 0.8

# east: symbols and detector output to the top's east column, rate estimate back
set east [ins::terms $block {rate_valid rate_val[*] ted_int[*] ted_valid ted_err[*] sym_valid sym_q[*] sym_i[*]}]
ins::spread_pins $block east $east M4 0.05 0.95

# north: configuration and status
set north [ins::terms $block {cfg_enable cfg_rate[*] cfg_kp[*] cfg_ki[*] cfg_lock_level[*] sts_lock sts_clamp}]
ins::spread_pins $block north $north M5 0.1 0.9

# south: scan
# Each chain's input and output sit under its quarter of the lane.
set south [ins::terms $block {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3]}]
ins::spread_pins $block south $south M5 0.05 0.95
