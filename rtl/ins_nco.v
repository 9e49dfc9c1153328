// Interval register W, NCO N and symbol phase H of the lane.
// W is reloaded every cycle from the nominal rate less the proportional and
// integral terms, clamped to one sample at the bottom and 2^32 - 1 at the
// top. N counts down one sample per valid input sample and issues a strobe
// whenever the next interpolant lies between D2 and D1.
module ins_nco (
  input             clk,
  input             rst_n,
  input             dv,
  input      [31:0] cfg_rate,
  input      [31:0] p,
  input      [31:0] i_eff,
  output            strobe,
  output     [9:0]  mu,
  output            ontime,
  output reg        sts_clamp
);

  localparam [31:0] ONE_SAMPLE = 32'h1000_0000;

  reg  [31:0] w;
  reg  [31:0] n;
  reg         h;

  // interval sum at full width
  wire signed [34:0] rate_term = {3'b000, cfg_rate};
  wire signed [34:0] p_term = {{3{p[31]}}, p};
  wire signed [34:0] i_term = {{3{i_eff[31]}}, i_eff};
  wire signed [34:0] w_sum = rate_term - p_term - i_term;

  // clamp to [1, 2^32 - 1) samples
  wire w_low = w_sum[34] | (w_sum[33:28] == 6'd0);
  wire w_high = ~w_sum[34] & (w_sum[33:32] != 2'd0);
  wire [31:0] w_next = w_low ? ONE_SAMPLE : w_high ? 32'hFFFF_FFFF : w_sum[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      w <= 32'd0;
      sts_clamp <= 1'b0;
    end else begin
      w <= w_next;
      sts_clamp <= w_low | w_high;
    end
  end

  // strobe when the next interpolant falls before D1
  assign strobe = dv & (n[31:28] == 4'd0);
  assign mu = n[27:18];
  assign ontime = h;

  always @(posedge clk) begin
    if (!rst_n) begin
      n <= 32'd0;
      h <= 1'b0;
    end else if (strobe) begin
      n <= n + w - ONE_SAMPLE;
      h <= ~h;
    end else if (dv) begin
      n <= n - ONE_SAMPLE;
    end
  end

endmodule
