// Symbol timing recovery for one carrier on clk_car.
// Channel samples enter a four-tap delay line, the NCO picks two interpolants
// per symbol, the Farrow interpolator computes them and the Gardner detector
// compares each on-time interpolant with the midpoint before it. The loop
// filter turns the detector output into the next interval, from the lane's
// own integral or from the shared estimate of its bonding group.
module ins_lane (
  input         clk_car,
  input         rst_n,
  input  [11:0] ch_i,
  input  [11:0] ch_q,
  input         ch_valid,
  output [11:0] sym_i,
  output [11:0] sym_q,
  output        sym_valid,
  output [15:0] ted_err,
  output        ted_valid,
  output [31:0] ted_int,
  input  [31:0] rate_val,
  input         rate_valid,
  input         cfg_enable,
  input  [31:0] cfg_rate,
  input  [3:0]  cfg_kp,
  input  [3:0]  cfg_ki,
  input  [15:0] cfg_lock_level,
  output        sts_lock,
  output        sts_clamp,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  // A disabled lane is held in reset.
  wire lane_rst_n = rst_n & cfg_enable;

  // capture register C
  reg [11:0] c_i;
  reg [11:0] c_q;
  reg        c_valid;

  always @(posedge clk_car) begin
    if (!lane_rst_n) begin
      c_i <= 12'd0;
      c_q <= 12'd0;
      c_valid <= 1'b0;
    end else begin
      c_i <= ch_i;
      c_q <= ch_q;
      c_valid <= ch_valid;
    end
  end

  // delay line D0 to D3
  reg [11:0] d0_i;
  reg [11:0] d1_i;
  reg [11:0] d2_i;
  reg [11:0] d3_i;
  reg [11:0] d0_q;
  reg [11:0] d1_q;
  reg [11:0] d2_q;
  reg [11:0] d3_q;
  reg        dv;

  always @(posedge clk_car) begin
    if (!lane_rst_n) begin
      d0_i <= 12'd0;
      d1_i <= 12'd0;
      d2_i <= 12'd0;
      d3_i <= 12'd0;
      d0_q <= 12'd0;
      d1_q <= 12'd0;
      d2_q <= 12'd0;
      d3_q <= 12'd0;
    end else if (c_valid) begin
      d0_i <= c_i;
      d1_i <= d0_i;
      d2_i <= d1_i;
      d3_i <= d2_i;
      d0_q <= c_q;
      d1_q <= d0_q;
      d2_q <= d1_q;
      d3_q <= d2_q;
    end
  end

  always @(posedge clk_car) begin
    if (!lane_rst_n)
      dv <= 1'b0;
    else
      dv <= c_valid;
  end

  // interval and NCO
  wire [31:0] p;
  wire [31:0] i_eff;
  wire        strobe;
  wire [9:0]  mu;
  wire        ontime;

  ins_nco u_nco (
    .clk       (clk_car),
    .rst_n     (lane_rst_n),
    .dv        (dv),
    .cfg_rate  (cfg_rate),
    .p         (p),
    .i_eff     (i_eff),
    .strobe    (strobe),
    .mu        (mu),
    .ontime    (ontime),
    .sts_clamp (sts_clamp)
  );

  // interpolator
  wire [11:0] y_i;
  wire [11:0] y_q;
  wire        y_ontime;
  wire        y_valid;

  ins_farrow u_farrow (
    .clk      (clk_car),
    .rst_n    (lane_rst_n),
    .strobe   (strobe),
    .mu       (mu),
    .ontime   (ontime),
    .tap0_i   (d0_i),
    .tap1_i   (d1_i),
    .tap2_i   (d2_i),
    .tap3_i   (d3_i),
    .tap0_q   (d0_q),
    .tap1_q   (d1_q),
    .tap2_q   (d2_q),
    .tap3_q   (d3_q),
    .y_i      (y_i),
    .y_q      (y_q),
    .y_ontime (y_ontime),
    .y_valid  (y_valid)
  );

  // detector
  wire [15:0] e;
  wire        e_valid;

  ins_gardner u_gardner (
    .clk       (clk_car),
    .rst_n     (lane_rst_n),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_ontime  (y_ontime),
    .y_valid   (y_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_valid (sym_valid),
    .e         (e),
    .e_valid   (e_valid),
    .ted_err   (ted_err),
    .ted_valid (ted_valid)
  );

  // loop filter and lock
  ins_loop_filter u_loop_filter (
    .clk            (clk_car),
    .rst_n          (lane_rst_n),
    .e              (e),
    .e_valid        (e_valid),
    .rate_val       (rate_val),
    .rate_valid     (rate_valid),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_lock_level (cfg_lock_level),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .c_valid        (c_valid),
    .p              (p),
    .i_eff          (i_eff),
    .ted_int        (ted_int),
    .sts_lock       (sts_lock)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

endmodule
