// Lock presence on the routed lane: the lock counter's next state from release 1.1's next state,
// the counter itself, the symbol, and the detector and sample valids.
module ins_lane_lock_eco (
  input  [5:0]  count_next,
  input  [5:0]  count_n,
  input  [11:0] sym_i_n,
  input  [11:0] sym_q_n,
  input         e_valid_n,
  input         c_valid_n,
  output [5:0]  count_d
);

  // The flops have only QN, so the patch reads every register inverted.
  wire [5:0] count = ~count_n;
  wire signed [11:0] sym_i = ~sym_i_n;
  wire signed [11:0] sym_q = ~sym_q_n;
  wire present = (sym_i >= 12'sd64) || (sym_i <= -12'sd64) || (sym_q >= 12'sd64) || (sym_q <= -12'sd64);

  // Release 1.1's next state is 0 exactly on a reset, a disable, a noisy output or a held 0,
  // and the counter itself on an edge without a detector output.
  wire [5:0] up = (count == 6'd63) ? 6'd63 : count + 6'd1;
  wire [5:0] down = (count < 6'd4) ? 6'd0 : count - 6'd4;
  wire [5:0] scored = present ? up : down;

  assign count_d = (count_next == 6'd0 || c_valid_n) ? 6'd0 : e_valid_n ? count_next : scored;

endmodule
