// Shared rate estimate of the two bonding groups.
// The members' detector outputs are registered, averaged over the group and
// integrated into the group's estimate, which goes back to every member through
// an output register. A group that forms is seeded from the integral of its
// lowest-numbered member, and a lane that leaves keeps the last estimate.
module ins_bond (
  input         clk,
  input         rst_n,
  input  [15:0] ted_err0,
  input  [15:0] ted_err1,
  input  [15:0] ted_err2,
  input  [15:0] ted_err3,
  input  [3:0]  ted_valid,
  input  [31:0] ted_int0,
  input  [31:0] ted_int1,
  input  [31:0] ted_int2,
  input  [31:0] ted_int3,
  input  [3:0]  cfg_enable,
  input  [3:0]  cfg_bonded,
  input  [3:0]  cfg_group,
  input  [3:0]  bond_ki0,
  input  [3:0]  bond_ki1,
  input  [3:0]  seed_lane0,
  input  [3:0]  seed_lane1,
  output [31:0] rate_val0,
  output [31:0] rate_val1,
  output [31:0] rate_val2,
  output [31:0] rate_val3,
  output [3:0]  rate_valid
);

  // input register TE
  reg signed [15:0] te0;
  reg signed [15:0] te1;
  reg signed [15:0] te2;
  reg signed [15:0] te3;

  always @(posedge clk) begin
    if (!rst_n) begin
      te0 <= 16'sd0;
      te1 <= 16'sd0;
      te2 <= 16'sd0;
      te3 <= 16'sd0;
    end else begin
      te0 <= ted_valid[0] ? ted_err0 : 16'sd0;
      te1 <= ted_valid[1] ? ted_err1 : 16'sd0;
      te2 <= ted_valid[2] ? ted_err2 : 16'sd0;
      te3 <= ted_valid[3] ? ted_err3 : 16'sd0;
    end
  end

  // membership
  wire [3:0] member = cfg_enable & cfg_bonded;
  wire [3:0] member0 = member & ~cfg_group;
  wire [3:0] member1 = member & cfg_group;

  // The seed lane of a forming group is announced for the clk_q cycle that
  // ends on the loading edge, so we seed on both clk_car edges of that cycle.
  // The first seed is overwritten by the second before any lane reads it,
  // because the group has no members until the shadows load.
  wire [1:0] seed = {|seed_lane1, |seed_lane0};

  // group sum S and integrator R
  wire [63:0] estimates;

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : group
      wire [3:0] in_group = g ? member1 : member0;
      wire [3:0] ki = g ? bond_ki1 : bond_ki0;

      // member sum, at most four terms
      wire signed [17:0] term0 = in_group[0] ? {{2{te0[15]}}, te0} : 18'sd0;
      wire signed [17:0] term1 = in_group[1] ? {{2{te1[15]}}, te1} : 18'sd0;
      wire signed [17:0] term2 = in_group[2] ? {{2{te2[15]}}, te2} : 18'sd0;
      wire signed [17:0] term3 = in_group[3] ? {{2{te3[15]}}, te3} : 18'sd0;
      wire signed [17:0] sum = term0 + term1 + term2 + term3;

      wire [2:0] count = {2'd0, in_group[0]} + {2'd0, in_group[1]} + {2'd0, in_group[2]} + {2'd0, in_group[3]};

      // K_3 = 21845 = 0x55 * 0x101, as two shift-add stages; three members
      // give |sum| <= 98304, so the product fits 32 bits
      wire signed [24:0] sum_wide = {{7{sum[17]}}, sum};
      wire signed [24:0] times85 = (sum_wide <<< 6) + (sum_wide <<< 4) + (sum_wide <<< 2) + sum_wide;
      wire signed [31:0] times85_wide = {{7{times85[24]}}, times85};
      wire signed [31:0] times21845 = (times85_wide <<< 8) + times85_wide;
      wire        [15:0] fraction_unused = times21845[15:0];

      reg signed [15:0] s;

      always @(posedge clk) begin
        if (!rst_n)
          s <= 16'sd0;
        else
          case (count)
            3'd1: s <= sum[15:0];
            3'd2: s <= sum[16:1];
            3'd3: s <= times21845[31:16];
            default: s <= 16'sd0;
          endcase
      end

      // integrator
      wire signed [31:0] s_wide = {{16{s[15]}}, s};
      wire signed [31:0] step = (s_wide <<< ki) >>> 8;
      reg  signed [31:0] estimate;
      wire signed [32:0] total = {estimate[31], estimate} + {step[31], step};
      wire signed [31:0] total_sat = (total[32] == total[31]) ? total[31:0] :
                                     total[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;

      // seed from the lowest-numbered new member
      wire [3:0]  seed_lane = g ? seed_lane1 : seed_lane0;
      wire [31:0] seed_value = ({32{seed_lane[0]}} & ted_int0) |
                               ({32{seed_lane[1]}} & ted_int1) |
                               ({32{seed_lane[2]}} & ted_int2) |
                               ({32{seed_lane[3]}} & ted_int3);

      always @(posedge clk) begin
        if (!rst_n)
          estimate <= 32'sd0;
        else if (seed[g])
          estimate <= seed_value;
        else
          estimate <= total_sat;
      end

      assign estimates[32*g +: 32] = estimate;
    end
  endgenerate

  // output register, holding the last estimate for a lane that leaves
  reg [127:0] rate;
  reg [3:0]   valid;
  integer     j;

  always @(posedge clk) begin
    if (!rst_n) begin
      rate <= 128'd0;
      valid <= 4'd0;
    end else begin
      for (j = 0; j < 4; j = j + 1)
        if (member[j])
          rate[32*j +: 32] <= estimates[32*cfg_group[j] +: 32];
      valid <= member;
    end
  end

  assign rate_val0 = rate[31:0];
  assign rate_val1 = rate[63:32];
  assign rate_val2 = rate[95:64];
  assign rate_val3 = rate[127:96];
  assign rate_valid = valid;

endmodule
