// Four-point DFT of the filter bank branches, with the phase correction of the 2x-oversampled bank.
// Each output word Z_k + 1 is a signed sum of four branch words plus a constant, so the first
// stage reduces it to two carry-save words, with the operands of channels 1 and 3 inverted for
// odd outputs. Two stages then add the low and high bytes, a fourth halves and saturates, and
// the output register loads only on clk_s edges that are clk_car edges (car_load).
module ins_dft4 (
  input clk,
  input rst_n,
  input [13:0] v0_i,
  input [13:0] v0_q,
  input [13:0] v1_i,
  input [13:0] v1_q,
  input [13:0] v2_i,
  input [13:0] v2_q,
  input [13:0] v3_i,
  input [13:0] v3_q,
  input v_valid,
  input car_load,
  input q_phase,
  output reg [11:0] ch0_i,
  output reg [11:0] ch0_q,
  output reg [11:0] ch1_i,
  output reg [11:0] ch1_q,
  output reg [11:0] ch2_i,
  output reg [11:0] ch2_q,
  output reg [11:0] ch3_i,
  output reg [11:0] ch3_q,
  output reg ch_valid
);

  // The newest sample of output m came in on E(2m), ten edges before its load and six before
  // the end of this stage, so this stage ends on a clk_q edge exactly when m is odd.
  wire flip = q_phase;

  // branch words, sign extended, index 2p for I and 2p+1 for Q
  wire [16*8-1:0] branch = {{{2{v3_q[13]}}, v3_q}, {{2{v3_i[13]}}, v3_i}, {{2{v2_q[13]}}, v2_q},
                            {{2{v2_i[13]}}, v2_i}, {{2{v1_q[13]}}, v1_q}, {{2{v1_i[13]}}, v1_i},
                            {{2{v0_q[13]}}, v0_q}, {{2{v0_i[13]}}, v0_i}};

  // Operand j of output word w (2k for I, 2k+1 for Q) is branch word SOURCE[w][j], inverted
  // when SIGN[w][j] is set and, for channels 1 and 3, also when flip is set. Every word has as
  // many inverted operands in both phases, so its constant is 1 plus that number.
  //   X_1 = v0_i - v1_q - v2_i + v3_q, j (v0_q + v1_i - v2_q - v3_i)
  //   X_3 = v0_i + v1_q - v2_i - v3_q, j (v0_q - v1_i - v2_q + v3_i)
  localparam [12*8-1:0] SOURCE = {12'o6521, 12'o7430, 12'o7531, 12'o6420,
                                  12'o6521, 12'o7430, 12'o7531, 12'o6420};
  localparam [4*8-1:0] SIGN = {4'b0110, 4'b1100, 4'b1010, 4'b1010, 4'b1100, 4'b0110, 4'b0000, 4'b0000};
  localparam [7:0] FLIPPED = 8'b11001100;

  wire [16*8-1:0] save_sum;
  wire [16*8-1:0] save_carry;

  genvar w;

  generate
    for (w = 0; w < 8; w = w + 1) begin : word
      localparam [11:0] PICK = SOURCE[12*w +: 12];
      localparam [3:0] NEGATIVE = SIGN[4*w +: 4];
      localparam [15:0] CONSTANT = 16'd1 + NEGATIVE[0] + NEGATIVE[1] + NEGATIVE[2] + NEGATIVE[3];
      wire invert = FLIPPED[w] & flip;
      wire [15:0] a = branch[16*PICK[2:0] +: 16] ^ {16{NEGATIVE[0] ^ invert}};
      wire [15:0] b = branch[16*PICK[5:3] +: 16] ^ {16{NEGATIVE[1] ^ invert}};
      wire [15:0] c = branch[16*PICK[8:6] +: 16] ^ {16{NEGATIVE[2] ^ invert}};
      wire [15:0] d = branch[16*PICK[11:9] +: 16] ^ {16{NEGATIVE[3] ^ invert}};

      // five operands to two in three carry-save layers
      wire [15:0] sum1 = a ^ b ^ c;
      wire [15:0] carry1 = ((a & b) | (a & c) | (b & c)) << 1;
      wire [15:0] sum2 = sum1 ^ carry1 ^ d;
      wire [15:0] carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
      assign save_sum[16*w +: 16] = sum2 ^ carry2 ^ CONSTANT;
      assign save_carry[16*w +: 16] = ((sum2 & carry2) | (sum2 & CONSTANT) | (carry2 & CONSTANT)) << 1;
    end
  endgenerate

  // carry-save words of Z_k + 1
  reg [16*8-1:0] stage1_sum;
  reg [16*8-1:0] stage1_carry;

  always @(posedge clk) begin
    stage1_sum <= save_sum;
    stage1_carry <= save_carry;
  end

  // low bytes, with the carry into bit 8
  reg [9*8-1:0] stage2_low;
  reg [8*8-1:0] stage2_sum;
  reg [8*8-1:0] stage2_carry;

  generate
    for (w = 0; w < 8; w = w + 1) begin : low_byte
      always @(posedge clk) begin
        stage2_low[9*w +: 9] <= {1'b0, stage1_sum[16*w +: 8]} + {1'b0, stage1_carry[16*w +: 8]};
        stage2_sum[8*w +: 8] <= stage1_sum[16*w+8 +: 8];
        stage2_carry[8*w +: 8] <= stage1_carry[16*w+8 +: 8];
      end
    end
  endgenerate

  // high bytes, floor((Z_k + 1) / 2)
  reg [15*8-1:0] stage3_half;

  generate
    for (w = 0; w < 8; w = w + 1) begin : high_byte
      always @(posedge clk) begin
        stage3_half[15*w +: 15] <= {stage2_sum[8*w +: 8] + stage2_carry[8*w +: 8] + {7'd0, stage2_low[9*w+8]},
                                    stage2_low[9*w+1 +: 7]};
      end
    end
  endgenerate

  // sat_12
  reg [12*8-1:0] stage4_channel;

  generate
    for (w = 0; w < 8; w = w + 1) begin : clip
      wire [14:0] half = stage3_half[15*w +: 15];
      always @(posedge clk) begin
        if (half[14:11] == 4'b0000 || half[14:11] == 4'b1111)
          stage4_channel[12*w +: 12] <= half[11:0];
        else
          stage4_channel[12*w +: 12] <= half[14] ? 12'h800 : 12'h7FF;
      end
    end
  endgenerate

  // valid of the newest sample
  reg [3:0] stage_valid;

  always @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 4'd0;
    else
      stage_valid <= {stage_valid[2:0], v_valid};
  end

  // The bank and DFT stages have no reset, so an output that was in flight during a reset
  // still holds samples from before it. settled[7] is set only when no reset came after the
  // output's delay line snapshot (eight edges back, four in the bank and four here), and every
  // other output is loaded as zero, the value of a window of cleared samples.
  reg [7:0] settled;

  always @(posedge clk) begin
    if (!rst_n)
      settled <= 8'd0;
    else
      settled <= {settled[6:0], 1'b1};
  end

  // output register
  always @(posedge clk) begin
    if (!rst_n || (car_load && !settled[7])) begin
      ch0_i <= 12'd0;
      ch0_q <= 12'd0;
      ch1_i <= 12'd0;
      ch1_q <= 12'd0;
      ch2_i <= 12'd0;
      ch2_q <= 12'd0;
      ch3_i <= 12'd0;
      ch3_q <= 12'd0;
      ch_valid <= 1'b0;
    end else if (car_load) begin
      ch0_i <= stage4_channel[11:0];
      ch0_q <= stage4_channel[23:12];
      ch1_i <= stage4_channel[35:24];
      ch1_q <= stage4_channel[47:36];
      ch2_i <= stage4_channel[59:48];
      ch2_q <= stage4_channel[71:60];
      ch3_i <= stage4_channel[83:72];
      ch3_q <= stage4_channel[95:84];
      ch_valid <= stage_valid[3];
    end
  end

endmodule
