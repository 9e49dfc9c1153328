// ins_top in shift: test_mode set and every reset held low across its change, clk_s and pclk stopped
module scan_dut (
  input scan_clock,
  input scan_enable,
  input in_reset,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  // test_mode rises after the resets are asserted and falls before they are released
  reg test_mode = 1'b0;
  initial #12 test_mode = 1'b1;
  always @(negedge scan_enable) if (in_reset) #5 test_mode = 1'b0;

  ins_top u_top (
    .clk_s         (1'b0),
    .rst_div_n     (~in_reset),
    .rst_s_n       (~in_reset),
    .rst_car_n     (~in_reset),
    .rst_q_n       (~in_reset),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .smp_valid     (1'b0),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .pclk          (1'b0),
    .presetn       (~in_reset),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .irq           (),
    .scan_clk      (scan_clock),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
