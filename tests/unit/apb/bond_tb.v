// ins_bond against the vectors of bond_ref.py, cycle by cycle
`timescale 1ps/1ps
module bond_tb;

  reg [8*256-1:0] vectors;
  integer         cycles;
  reg [383:0]     table_data [0:199999];

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [15:0] ted_err0, ted_err1, ted_err2, ted_err3;
  reg  [3:0]  ted_valid = 4'd0;
  reg  [31:0] ted_int0, ted_int1, ted_int2, ted_int3;
  reg  [3:0]  cfg_enable = 4'd0;
  reg  [3:0]  cfg_bonded = 4'd0;
  reg  [3:0]  cfg_group = 4'd0;
  reg  [3:0]  bond_ki0 = 4'd0;
  reg  [3:0]  bond_ki1 = 4'd0;
  reg  [3:0]  seed_lane0 = 4'd0;
  reg  [3:0]  seed_lane1 = 4'd0;
  wire [31:0] rate_val0, rate_val1, rate_val2, rate_val3;
  wire [3:0]  rate_valid;

  ins_bond dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ted_err0   (ted_err0),
    .ted_err1   (ted_err1),
    .ted_err2   (ted_err2),
    .ted_err3   (ted_err3),
    .ted_valid  (ted_valid),
    .ted_int0   (ted_int0),
    .ted_int1   (ted_int1),
    .ted_int2   (ted_int2),
    .ted_int3   (ted_int3),
    .cfg_enable (cfg_enable),
    .cfg_bonded (cfg_bonded),
    .cfg_group  (cfg_group),
    .bond_ki0   (bond_ki0),
    .bond_ki1   (bond_ki1),
    .seed_lane0 (seed_lane0),
    .seed_lane1 (seed_lane1),
    .rate_val0  (rate_val0),
    .rate_val1  (rate_val1),
    .rate_val2  (rate_val2),
    .rate_val3  (rate_val3),
    .rate_valid (rate_valid)
  );

  always #909 clk = ~clk;

  integer      i;
  integer      errors = 0;
  integer      seeds = 0;
  integer      saturations = 0;
  reg [383:0]  row;
  reg [131:0]  expected;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL no +vectors");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    $readmemh(vectors, table_data, 0, cycles - 1);
    for (i = 0; i < cycles; i = i + 1) begin
      row = table_data[i];
      if (^row === 1'bx) begin
        $display("BENCH FAIL vector %0d unreadable", i);
        $finish;
      end
      rst_n = row[383];
      cfg_enable = row[379:376];
      cfg_bonded = row[375:372];
      cfg_group = row[371:368];
      bond_ki1 = row[367:364];
      bond_ki0 = row[363:360];
      seed_lane1 = row[359:356];
      seed_lane0 = row[355:352];
      ted_valid = row[11:8];
      {ted_err3, ted_err2, ted_err1, ted_err0} = row[351:288];
      {ted_int3, ted_int2, ted_int1, ted_int0} = row[287:160];
      expected = {row[159:32], row[3:0]};
      #1;
      if (dut.seed != 2'd0)
        seeds = seeds + 1;
      @(posedge clk);
      #1;
      if ({rate_val3, rate_val2, rate_val1, rate_val0, rate_valid} !== expected) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("cycle %0d: rate %h %h %h %h valid %b, expected %h %h %h %h valid %b", i,
                   rate_val3, rate_val2, rate_val1, rate_val0, rate_valid,
                   expected[131:100], expected[99:68], expected[67:36], expected[35:4], expected[3:0]);
      end
      if (dut.group[0].estimate == 32'sh7FFF_FFFF || dut.group[0].estimate == 32'sh8000_0000 ||
          dut.group[1].estimate == 32'sh7FFF_FFFF || dut.group[1].estimate == 32'sh8000_0000)
        saturations = saturations + 1;
    end
    $display("bond: %0d cycles, %0d mismatches, %0d seeding cycles, %0d cycles at saturation",
             cycles, errors, seeds, saturations);

    // latency from ted_err to rate_val: four clk_car edges
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    cfg_enable = 4'b0001;
    cfg_bonded = 4'b0001;
    cfg_group = 4'b0000;
    bond_ki0 = 4'd8;
    seed_lane0 = 4'd0;
    seed_lane1 = 4'd0;
    ted_valid = 4'd0;
    for (i = 0; i < 4; i = i + 1)
      @(posedge clk);
    #1;
    ted_err0 = 16'd300;
    ted_valid = 4'b0001;
    @(posedge clk);
    #1;
    ted_valid = 4'd0;
    for (i = 1; i < 4; i = i + 1) begin
      if (rate_val0 !== 32'd0) begin
        $display("latency: rate_val0 moved %0d edges after ted_err", i);
        errors = errors + 1;
      end
      @(posedge clk);
      #1;
    end
    if (rate_val0 !== 32'd300 || rate_valid !== 4'b0001) begin
      $display("latency: rate_val0 %0d valid %b four edges after ted_err, expected 300 and 0001", rate_val0, rate_valid);
      errors = errors + 1;
    end

    if (errors == 0 && seeds > 0 && saturations > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
