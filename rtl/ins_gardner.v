// Gardner timing error detector and symbol register of the lane.
// A midpoint interpolant is kept in M. An on-time interpolant becomes the
// symbol and gives G = M (Y - O) summed over I and Q, where O is the previous
// symbol, and E = G / 256 follows one cycle later.
module ins_gardner (
  input                    clk,
  input                    rst_n,
  input      signed [11:0] y_i,
  input      signed [11:0] y_q,
  input                    y_ontime,
  input                    y_valid,
  output reg signed [11:0] sym_i,
  output reg signed [11:0] sym_q,
  output reg               sym_valid,
  output reg signed [15:0] e,
  output reg               e_valid,
  output reg        [15:0] ted_err,
  output reg               ted_valid
);

  wire midpoint = y_valid & ~y_ontime;
  wire symbol = y_valid & y_ontime;

  // midpoint register M
  reg signed [11:0] m_i;
  reg signed [11:0] m_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_i <= 12'sd0;
      m_q <= 12'sd0;
    end else if (midpoint) begin
      m_i <= y_i;
      m_q <= y_q;
    end
  end

  // symbol register, also the previous on-time sample O
  always @(posedge clk) begin
    if (!rst_n) begin
      sym_i <= 12'sd0;
      sym_q <= 12'sd0;
    end else if (symbol) begin
      sym_i <= y_i;
      sym_q <= y_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      sym_valid <= 1'b0;
    else
      sym_valid <= symbol;
  end

  // G = M Y - M O on I plus Q. The product M O is formed with M, so no
  // subtraction sits ahead of the multipliers. O cannot change between a
  // midpoint and the on-time interpolant after it.
  reg signed [24:0] m_o;

  always @(posedge clk) begin
    if (!rst_n)
      m_o <= 25'sd0;
    else if (midpoint)
      m_o <= y_i * sym_i + y_q * sym_q;
  end

  wire signed [24:0] g_sum = m_i * y_i + m_q * y_q - m_o;

  reg signed [24:0] g;
  reg               g_valid;

  always @(posedge clk) begin
    g <= g_sum;
  end

  always @(posedge clk) begin
    if (!rst_n)
      g_valid <= 1'b0;
    else
      g_valid <= symbol;
  end

  // E = sat_16(G / 256)
  wire signed [16:0] g_scaled = g[24:8];
  wire signed [15:0] e_next = (g_scaled > 17'sd32767) ? 16'sd32767 : (g_scaled < -17'sd32768) ? -16'sd32768 : g_scaled[15:0];

  always @(posedge clk) begin
    if (!rst_n)
      e <= 16'sd0;
    else if (g_valid)
      e <= e_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      e_valid <= 1'b0;
    else
      e_valid <= g_valid;
  end

  // detector output register
  always @(posedge clk) begin
    if (!rst_n) begin
      ted_err <= 16'd0;
      ted_valid <= 1'b0;
    end else begin
      ted_err <= e;
      ted_valid <= e_valid;
    end
  end

endmodule
