// Cubic Lagrange Farrow interpolator on I and Q, one interpolant per strobe.
// F1 forms the differences of the four delay-line taps, F2 to F4 evaluate the
// polynomial in Horner form with one multiplication by mu per stage, and Y
// scales by one sixth and saturates to 12 bits. Every stage carries its own
// copy of mu, so each mu register drives only the two multipliers of the
// stage after it.
module ins_farrow (
  input                    clk,
  input                    rst_n,
  input                    strobe,
  input             [9:0]  mu,
  input                    ontime,
  input      signed [11:0] tap0_i,
  input      signed [11:0] tap1_i,
  input      signed [11:0] tap2_i,
  input      signed [11:0] tap3_i,
  input      signed [11:0] tap0_q,
  input      signed [11:0] tap1_q,
  input      signed [11:0] tap2_q,
  input      signed [11:0] tap3_q,
  output reg signed [11:0] y_i,
  output reg signed [11:0] y_q,
  output reg               y_ontime,
  output reg               y_valid
);

  // F1 differences, with d2 kept as 3 d2 for F2
  wire signed [14:0] d3_i = tap0_i - tap3_i + 15'sd3 * (tap2_i - tap1_i);
  wire signed [14:0] d3_q = tap0_q - tap3_q + 15'sd3 * (tap2_q - tap1_q);
  wire signed [15:0] d2x3_i = 16'sd3 * (tap3_i + tap1_i) - 16'sd6 * tap2_i;
  wire signed [15:0] d2x3_q = 16'sd3 * (tap3_q + tap1_q) - 16'sd6 * tap2_q;
  wire signed [15:0] d1_i = 16'sd6 * tap1_i - 16'sd2 * tap3_i - 16'sd3 * tap2_i - tap0_i;
  wire signed [15:0] d1_q = 16'sd6 * tap1_q - 16'sd2 * tap3_q - 16'sd3 * tap2_q - tap0_q;

  reg signed [14:0] f1_d3_i;
  reg signed [14:0] f1_d3_q;
  reg signed [15:0] f1_d2x3_i;
  reg signed [15:0] f1_d2x3_q;
  reg signed [15:0] f1_d1_i;
  reg signed [15:0] f1_d1_q;
  reg signed [11:0] f1_c0_i;
  reg signed [11:0] f1_c0_q;
  reg        [9:0]  f1_mu;
  reg               f1_ontime;
  reg               f1_valid;

  // Data registers load on every edge; only the valid flags follow the strobe.
  always @(posedge clk) begin
    f1_d3_i <= d3_i;
    f1_d3_q <= d3_q;
    f1_d2x3_i <= d2x3_i;
    f1_d2x3_q <= d2x3_q;
    f1_d1_i <= d1_i;
    f1_d1_q <= d1_q;
    f1_c0_i <= tap2_i;
    f1_c0_q <= tap2_q;
    f1_mu <= mu;
    f1_ontime <= ontime;
  end

  always @(posedge clk) begin
    if (!rst_n)
      f1_valid <= 1'b0;
    else
      f1_valid <= strobe;
  end

  // F2: e2 = 3 d2 + d3 mu
  // Each stage adds its term above the binary point before the shift, which
  // equals adding after the floor and leaves one carry-propagate adder a stage.
  wire signed [10:0] f1_mu_s = $signed({1'b0, f1_mu});
  wire signed [26:0] e2_full_i = f1_d3_i * f1_mu_s + $signed({f1_d2x3_i, 10'd0});
  wire signed [26:0] e2_full_q = f1_d3_q * f1_mu_s + $signed({f1_d2x3_q, 10'd0});
  wire signed [15:0] e2_i = e2_full_i[25:10];
  wire signed [15:0] e2_q = e2_full_q[25:10];

  reg signed [15:0] f2_e2_i;
  reg signed [15:0] f2_e2_q;
  reg signed [15:0] f2_d1_i;
  reg signed [15:0] f2_d1_q;
  reg signed [11:0] f2_c0_i;
  reg signed [11:0] f2_c0_q;
  reg        [9:0]  f2_mu;
  reg               f2_ontime;
  reg               f2_valid;

  always @(posedge clk) begin
    f2_e2_i <= e2_i;
    f2_e2_q <= e2_q;
    f2_d1_i <= f1_d1_i;
    f2_d1_q <= f1_d1_q;
    f2_c0_i <= f1_c0_i;
    f2_c0_q <= f1_c0_q;
    f2_mu <= f1_mu;
    f2_ontime <= f1_ontime;
  end

  always @(posedge clk) begin
    if (!rst_n)
      f2_valid <= 1'b0;
    else
      f2_valid <= f1_valid;
  end

  // F3: e1 = d1 + e2 mu
  wire signed [10:0] f2_mu_s = $signed({1'b0, f2_mu});
  wire signed [27:0] e1_full_i = f2_e2_i * f2_mu_s + $signed({f2_d1_i, 10'd0});
  wire signed [27:0] e1_full_q = f2_e2_q * f2_mu_s + $signed({f2_d1_q, 10'd0});
  wire signed [15:0] e1_i = e1_full_i[25:10];
  wire signed [15:0] e1_q = e1_full_q[25:10];

  reg signed [15:0] f3_e1_i;
  reg signed [15:0] f3_e1_q;
  reg signed [11:0] f3_c0_i;
  reg signed [11:0] f3_c0_q;
  reg        [9:0]  f3_mu;
  reg               f3_ontime;
  reg               f3_valid;

  always @(posedge clk) begin
    f3_e1_i <= e1_i;
    f3_e1_q <= e1_q;
    f3_c0_i <= f2_c0_i;
    f3_c0_q <= f2_c0_q;
    f3_mu <= f2_mu;
    f3_ontime <= f2_ontime;
  end

  always @(posedge clk) begin
    if (!rst_n)
      f3_valid <= 1'b0;
    else
      f3_valid <= f2_valid;
  end

  // F4: q1 = e1 mu
  wire signed [10:0] f3_mu_s = $signed({1'b0, f3_mu});
  wire signed [26:0] e1_mu_i = f3_e1_i * f3_mu_s;
  wire signed [26:0] e1_mu_q = f3_e1_q * f3_mu_s;

  reg signed [15:0] f4_q1_i;
  reg signed [15:0] f4_q1_q;
  reg signed [11:0] f4_c0_i;
  reg signed [11:0] f4_c0_q;
  reg               f4_ontime;
  reg               f4_valid;

  always @(posedge clk) begin
    f4_q1_i <= $signed(e1_mu_i[25:10]);
    f4_q1_q <= $signed(e1_mu_q[25:10]);
    f4_c0_i <= f3_c0_i;
    f4_c0_q <= f3_c0_q;
    f4_ontime <= f3_ontime;
  end

  always @(posedge clk) begin
    if (!rst_n)
      f4_valid <= 1'b0;
    else
      f4_valid <= f3_valid;
  end

  // Y: c0 + q1 / 6, saturated
  wire signed [29:0] y_full_i = f4_q1_i * 30'sd10923 + $signed({f4_c0_i, 16'd0});
  wire signed [29:0] y_full_q = f4_q1_q * 30'sd10923 + $signed({f4_c0_q, 16'd0});
  wire signed [13:0] y_sum_i = y_full_i[29:16];
  wire signed [13:0] y_sum_q = y_full_q[29:16];
  wire signed [11:0] y_sat_i = (y_sum_i > 14'sd2047) ? 12'sd2047 : (y_sum_i < -14'sd2048) ? -12'sd2048 : y_sum_i[11:0];
  wire signed [11:0] y_sat_q = (y_sum_q > 14'sd2047) ? 12'sd2047 : (y_sum_q < -14'sd2048) ? -12'sd2048 : y_sum_q[11:0];

  always @(posedge clk) begin
    y_i <= y_sat_i;
    y_q <= y_sat_q;
    y_ontime <= f4_ontime;
  end

  always @(posedge clk) begin
    if (!rst_n)
      y_valid <= 1'b0;
    else
      y_valid <= f4_valid;
  end

endmodule
