// Proportional-integral loop filter and lock counter of the lane.
// P and I update once per detector output. While the shared estimate is
// valid it takes the place of the integral in the interval sum, and the
// integral follows it on every edge, so the rate does not step when the lane
// leaves its group.
module ins_loop_filter (
  input                    clk,
  input                    rst_n,
  input      signed [15:0] e,
  input                    e_valid,
  input             [31:0] rate_val,
  input                    rate_valid,
  input             [3:0]  cfg_kp,
  input             [3:0]  cfg_ki,
  input             [15:0] cfg_lock_level,
  input      signed [11:0] sym_i,
  input      signed [11:0] sym_q,
  input                    c_valid,
  output reg signed [31:0] p,
  output            [31:0] i_eff,
  output reg        [31:0] ted_int,
  output                   sts_lock
);

  // shared estimate registers R and RV
  reg signed [31:0] r;
  reg               rv;

  always @(posedge clk) begin
    if (!rst_n) begin
      r <= 32'sd0;
      rv <= 1'b0;
    end else begin
      r <= rate_val;
      rv <= rate_valid;
    end
  end

  // |E| <= 2^15 and kp <= 15, so E 2^kp fits 32 bits without saturation.
  wire signed [31:0] e_wide = e;
  wire signed [31:0] p_next = e_wide <<< cfg_kp;

  always @(posedge clk) begin
    if (!rst_n)
      p <= 32'sd0;
    else if (e_valid)
      p <= p_next;
  end

  // integral step E 2^ki / 256
  wire signed [31:0] e_gain = e_wide <<< cfg_ki;
  wire signed [23:0] i_step = e_gain[31:8];

  reg  signed [31:0] i;
  wire signed [32:0] i_sum = i + i_step;
  wire signed [31:0] i_sat = (i_sum[32] == i_sum[31]) ? i_sum[31:0] : {i_sum[32], {31{~i_sum[32]}}};

  always @(posedge clk) begin
    if (!rst_n)
      i <= 32'sd0;
    else if (rv)
      i <= r;
    else if (e_valid)
      i <= i_sat;
  end

  assign i_eff = rv ? r : i;

  always @(posedge clk) begin
    if (!rst_n)
      ted_int <= 32'd0;
    else
      ted_int <= i;
  end

  // signal presence
  // The symbol register still holds the on-time interpolant of this output
  // when E is valid, since two interpolants separate symbols.
  wire present = (sym_i >= 12'sd64) || (sym_i <= -12'sd64) || (sym_q >= 12'sd64) || (sym_q <= -12'sd64);

  // lock score
  // A quiet output at the floor adds one up to 63, and a quiet output below
  // it takes four, so that a carrier keeps lock through its inner ring while
  // an empty channel never builds a score. Bit 5 is the lock flag.
  wire [15:0] e_magnitude = e[15] ? -e : e;
  reg  [5:0]  lock_count;

  always @(posedge clk) begin
    if (!rst_n)
      lock_count <= 6'd0;
    else if (!c_valid)
      lock_count <= 6'd0;
    else if (e_valid && e_magnitude >= cfg_lock_level)
      lock_count <= 6'd0;
    else if (e_valid && present && lock_count != 6'd63)
      lock_count <= lock_count + 6'd1;
    else if (e_valid && !present)
      lock_count <= (lock_count < 6'd4) ? 6'd0 : lock_count - 6'd4;
  end

  assign sts_lock = lock_count[5];

endmodule
