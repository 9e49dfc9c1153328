// ins_lane in shift: clk_car is the shift clock, rst_n held low, functional inputs at 0
module scan_dut (
  input scan_clock,
  input scan_enable,
  input in_reset,
  input [3:0] scan_in,
  output [3:0] scan_out
);

  ins_lane u_lane (
    .clk_car        (scan_clock),
    .rst_n          (~in_reset),
    .ch_i           (12'd0),
    .ch_q           (12'd0),
    .ch_valid       (1'b0),
    .sym_i          (),
    .sym_q          (),
    .sym_valid      (),
    .ted_err        (),
    .ted_valid      (),
    .ted_int        (),
    .rate_val       (32'd0),
    .rate_valid     (1'b0),
    .cfg_enable     (1'b0),
    .cfg_rate       (32'd0),
    .cfg_kp         (4'd0),
    .cfg_ki         (4'd0),
    .cfg_lock_level (16'd0),
    .sts_lock       (),
    .sts_clamp      (),
    .scan_en        (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
