// Polyphase filter bank of the channelizer, one complex sample per clk_s cycle.
// Branch p sums the products h[p+4t] x[n-p-4t] of a 4*TAPS delay line. Every constant product
// is split into its canonical signed digits, and the shifted terms of a branch, with one
// constant for rounding and negation, go through a carry-save tree in two stages. The final
// carry-propagate add is split in two halves over two more stages, so no stage holds a carry
// chain longer than 12 bits. The branch outputs of x[n], captured on edge n, are registered
// on edge n+5.
module ins_pfb #(
  parameter TAPS = 6
) (
  input clk,
  input rst_n,
  input [11:0] smp_i,
  input [11:0] smp_q,
  input smp_valid,
  output [13:0] v0_i,
  output [13:0] v0_q,
  output [13:0] v1_i,
  output [13:0] v1_q,
  output [13:0] v2_i,
  output [13:0] v2_q,
  output [13:0] v3_i,
  output [13:0] v3_q,
  output reg v_valid
);

  localparam LENGTH = 4 * TAPS;

  // Every prototype has a branch gain sum |h| of at most 816, so a full-scale branch sum
  // fits 22 bits and the tree adds modulo 2^22.
  localparam WIDTH = 22;
  localparam LOW = 11;
  localparam HIGH = WIDTH - LOW;

  // prototype h[0] ... h[4T-1]
  function integer coefficient(input integer index);
    reg [32*11-1:0] table_h;
    begin
      case (TAPS)
        4: table_h = {11'sd2, -11'sd2, -11'sd26, -11'sd54, -11'sd17, 11'sd143, 11'sd392, 11'sd586,
                      11'sd586, 11'sd392, 11'sd143, -11'sd17, -11'sd54, -11'sd26, -11'sd2, 11'sd2};
        5: table_h = {11'sd1, 11'sd7, 11'sd12, -11'sd5, -11'sd47, -11'sd76, -11'sd21, 11'sd158, 11'sd406, 11'sd589,
                      11'sd589, 11'sd406, 11'sd158, -11'sd21, -11'sd76, -11'sd47, -11'sd5, 11'sd12, 11'sd7, 11'sd1};
        6: table_h = {-11'sd2, -11'sd2, 11'sd5, 11'sd18, 11'sd21, -11'sd7, -11'sd62, -11'sd90, -11'sd24, 11'sd166,
                      11'sd413, 11'sd588, 11'sd588, 11'sd413, 11'sd166, -11'sd24, -11'sd90, -11'sd62, -11'sd7,
                      11'sd21, 11'sd18, 11'sd5, -11'sd2, -11'sd2};
        7: table_h = {11'sd0, -11'sd3, -11'sd7, -11'sd6, 11'sd9, 11'sd28, 11'sd29, -11'sd9, -11'sd72, -11'sd100,
                      -11'sd25, 11'sd171, 11'sd418, 11'sd591, 11'sd591, 11'sd418, 11'sd171, -11'sd25, -11'sd100,
                      -11'sd72, -11'sd9, 11'sd29, 11'sd28, 11'sd9, -11'sd6, -11'sd7, -11'sd3, 11'sd0};
        default: table_h = {11'sd1, 11'sd3, 11'sd1, -11'sd6, -11'sd13, -11'sd9, 11'sd12, 11'sd37, 11'sd35, -11'sd10,
                            -11'sd79, -11'sd107, -11'sd26, 11'sd174, 11'sd420, 11'sd591, 11'sd591, 11'sd420,
                            11'sd174, -11'sd26, -11'sd107, -11'sd79, -11'sd10, 11'sd35, 11'sd37, 11'sd12, -11'sd9,
                            -11'sd13, -11'sd6, 11'sd1, 11'sd3, 11'sd1};
      endcase
      coefficient = $signed(table_h[(LENGTH - 1 - index) * 11 +: 11]);
    end
  endfunction

  // canonical signed digit of value at position
  function integer digit(input integer value, input integer position);
    integer rest;
    integer k;
    begin
      rest = value;
      digit = 0;
      for (k = 0; k <= position; k = k + 1) begin
        if (rest % 2 != 0)
          digit = (rest % 4 == 1 || rest % 4 == -3) ? 1 : -1;
        else
          digit = 0;
        rest = (rest - digit) / 2;
      end
    end
  endfunction

  function integer term_count(input integer branch);
    integer t;
    integer k;
    begin
      term_count = 0;
      for (t = 0; t < TAPS; t = t + 1)
        for (k = 0; k < 11; k = k + 1)
          if (digit(coefficient(branch + 4 * t), k) != 0)
            term_count = term_count + 1;
    end
  endfunction

  // term number of a branch as tap * 64 + shift * 2 + negative
  function integer term_code(input integer branch, input integer number);
    integer t;
    integer k;
    integer found;
    begin
      term_code = 0;
      found = 0;
      for (t = 0; t < TAPS; t = t + 1)
        for (k = 0; k < 11; k = k + 1)
          if (digit(coefficient(branch + 4 * t), k) != 0) begin
            if (found == number)
              term_code = t * 64 + k * 2 + (digit(coefficient(branch + 4 * t), k) < 0 ? 1 : 0);
            found = found + 1;
          end
    end
  endfunction

  // constant of a branch, 512 for rounding plus 2^k for each negative term ~x << k
  function integer constant(input integer branch);
    integer t;
    integer k;
    begin
      constant = 512;
      for (t = 0; t < TAPS; t = t + 1)
        for (k = 0; k < 11; k = k + 1)
          if (digit(coefficient(branch + 4 * t), k) < 0)
            constant = constant + (1 << k);
    end
  endfunction

  // operands left after some carry-save layers, each taking three operands to two
  function integer reduced(input integer operands, input integer layers);
    integer l;
    begin
      reduced = operands;
      for (l = 0; l < layers; l = l + 1)
        if (reduced > 2)
          reduced = 2 * (reduced / 3) + reduced % 3;
    end
  endfunction

  // input register
  reg [11:0] sample_i;
  reg [11:0] sample_q;
  reg sample_valid;

  always @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
    sample_valid <= smp_valid;
  end

  // delay line, newest sample in the low word
  reg [12*LENGTH-1:0] line_i;
  reg [12*LENGTH-1:0] line_q;
  reg line_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_i <= 0;
      line_q <= 0;
      line_valid <= 1'b0;
    end else begin
      line_i <= {line_i[12*LENGTH-13:0], sample_valid ? sample_i : 12'd0};
      line_q <= {line_q[12*LENGTH-13:0], sample_valid ? sample_q : 12'd0};
      line_valid <= sample_valid;
    end
  end

  // valid of the newest sample along the tree
  reg stage1_valid;
  reg stage2_valid;
  reg stage3_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      v_valid <= 1'b0;
    end else begin
      stage1_valid <= line_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      v_valid <= stage3_valid;
    end
  end

  // branch outputs, I in the low half
  wire [14*8-1:0] result;

  genvar p;
  genvar r;
  genvar j;
  genvar l;
  genvar t;

  generate
    for (p = 0; p < 4; p = p + 1) begin : branch
      localparam COUNT = term_count(p);
      localparam OPERANDS = COUNT + 1;
      localparam [WIDTH-1:0] CONSTANT = constant(p);

      // three layers in the first stage, the rest down to two operands in the second
      localparam FIRST = reduced(OPERANDS, 3);
      localparam SECOND_LAYERS = 6;

      for (r = 0; r < 2; r = r + 1) begin : rail
        wire [12*LENGTH-1:0] line = r ? line_q : line_i;

        // shifted terms, a negative one as ~x << k with its 2^k in the constant
        wire [WIDTH*OPERANDS*4-1:0] layer1;

        for (j = 0; j < COUNT; j = j + 1) begin : product
          localparam CODE = term_code(p, j);
          localparam POSITION = p + 4 * (CODE / 64);
          localparam SHIFT = (CODE / 2) % 32;
          localparam NEGATIVE = CODE % 2;
          wire [11:0] tap = line[12*POSITION +: 12];
          wire [WIDTH-1:0] extended = {{(WIDTH-12){tap[11]}}, tap};
          assign layer1[WIDTH*j +: WIDTH] = (NEGATIVE ? ~extended : extended) << SHIFT;
        end

        assign layer1[WIDTH*COUNT +: WIDTH] = CONSTANT;

        // first stage, carry-save layers 0 to 2 of the vector layer1, OPERANDS words a layer
        for (l = 0; l < 3; l = l + 1) begin : first
          localparam IN = reduced(OPERANDS, l);
          localparam TRIPLES = IN > 2 ? IN / 3 : 0;
          localparam REST = IN - 3 * TRIPLES;
          wire [WIDTH*OPERANDS-1:0] operand = layer1[WIDTH*OPERANDS*l +: WIDTH*OPERANDS];

          for (t = 0; t < TRIPLES; t = t + 1) begin : triple
            wire [WIDTH-1:0] a = operand[WIDTH*3*t +: WIDTH];
            wire [WIDTH-1:0] b = operand[WIDTH*(3*t+1) +: WIDTH];
            wire [WIDTH-1:0] c = operand[WIDTH*(3*t+2) +: WIDTH];
            assign layer1[WIDTH*(OPERANDS*(l+1)+2*t) +: WIDTH] = a ^ b ^ c;
            assign layer1[WIDTH*(OPERANDS*(l+1)+2*t+1) +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
          end

          for (t = 0; t < REST; t = t + 1) begin : pass
            assign layer1[WIDTH*(OPERANDS*(l+1)+2*TRIPLES+t) +: WIDTH] = operand[WIDTH*(3*TRIPLES+t) +: WIDTH];
          end

          for (t = 2 * TRIPLES + REST; t < OPERANDS; t = t + 1) begin : idle
            assign layer1[WIDTH*(OPERANDS*(l+1)+t) +: WIDTH] = {WIDTH{1'b0}};
          end
        end

        reg [WIDTH*FIRST-1:0] stage1;

        always @(posedge clk) begin
          stage1 <= layer1[WIDTH*OPERANDS*3 +: WIDTH*FIRST];
        end

        // second stage, the remaining layers
        wire [WIDTH*FIRST*(SECOND_LAYERS+1)-1:0] layer2;

        assign layer2[0 +: WIDTH*FIRST] = stage1;

        for (l = 0; l < SECOND_LAYERS; l = l + 1) begin : second
          localparam IN = reduced(FIRST, l);
          localparam TRIPLES = IN > 2 ? IN / 3 : 0;
          localparam REST = IN - 3 * TRIPLES;
          wire [WIDTH*FIRST-1:0] operand = layer2[WIDTH*FIRST*l +: WIDTH*FIRST];

          for (t = 0; t < TRIPLES; t = t + 1) begin : triple
            wire [WIDTH-1:0] a = operand[WIDTH*3*t +: WIDTH];
            wire [WIDTH-1:0] b = operand[WIDTH*(3*t+1) +: WIDTH];
            wire [WIDTH-1:0] c = operand[WIDTH*(3*t+2) +: WIDTH];
            assign layer2[WIDTH*(FIRST*(l+1)+2*t) +: WIDTH] = a ^ b ^ c;
            assign layer2[WIDTH*(FIRST*(l+1)+2*t+1) +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
          end

          for (t = 0; t < REST; t = t + 1) begin : pass
            assign layer2[WIDTH*(FIRST*(l+1)+2*TRIPLES+t) +: WIDTH] = operand[WIDTH*(3*TRIPLES+t) +: WIDTH];
          end

          for (t = 2 * TRIPLES + REST; t < FIRST; t = t + 1) begin : idle
            assign layer2[WIDTH*(FIRST*(l+1)+t) +: WIDTH] = {WIDTH{1'b0}};
          end
        end

        reg [WIDTH-1:0] sum;
        reg [WIDTH-1:0] carry;

        always @(posedge clk) begin
          sum <= layer2[WIDTH*FIRST*SECOND_LAYERS +: WIDTH];
          carry <= layer2[WIDTH*(FIRST*SECOND_LAYERS+1) +: WIDTH];
        end

        // third stage, low half of the final add
        reg [LOW:0] low;
        reg [HIGH-1:0] sum_high;
        reg [HIGH-1:0] carry_high;

        always @(posedge clk) begin
          low <= {1'b0, sum[LOW-1:0]} + {1'b0, carry[LOW-1:0]};
          sum_high <= sum[WIDTH-1:LOW];
          carry_high <= carry[WIDTH-1:LOW];
        end

        // fourth stage, high half, bits 21 to 10 of the branch sum
        reg [HIGH:0] out;

        always @(posedge clk) begin
          out <= {sum_high + carry_high + {{(HIGH-1){1'b0}}, low[LOW]}, low[LOW-1]};
        end

        assign result[14*(2*p+r) +: 14] = {{(13-HIGH){out[HIGH]}}, out};
      end
    end
  endgenerate

  assign v0_i = result[13:0];
  assign v0_q = result[27:14];
  assign v1_i = result[41:28];
  assign v1_q = result[55:42];
  assign v2_i = result[69:56];
  assign v2_q = result[83:70];
  assign v3_i = result[97:84];
  assign v3_q = result[111:98];

endmodule
