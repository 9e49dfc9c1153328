// Unit testbench of ins_clkgen, ins_pfb and ins_dft4, driven and checked by run_chan.py
`timescale 1ns/1ps
module chan_tb;

  parameter TAPS = 6;
  parameter STIMULUS = "stimulus.hex";
  parameter TRACE = "trace.txt";

  reg clk_s = 1'b0;
  reg pclk = 1'b0;
  reg scan_clk = 1'b0;
  reg test_mode = 1'b0;
  reg rst_div_n = 1'b0;
  reg rst_s_n = 1'b0;
  reg rst_car_n = 1'b0;
  reg rst_q_n = 1'b0;
  reg presetn = 1'b0;
  reg [11:0] smp_i = 12'd0;
  reg [11:0] smp_q = 12'd0;
  reg smp_valid = 1'b0;

  wire clk_s_root;
  wire clk_car;
  wire clk_q;
  wire pclk_root;
  wire car_load;
  wire q_phase;
  wire rst_s_n_sync;
  wire rst_car_n_sync;
  wire rst_q_n_sync;
  wire rst_p_n_sync;
  wire rst_queue_n;

  ins_clkgen u_clkgen (
    .clk_s(clk_s),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .rst_div_n(rst_div_n),
    .rst_s_n(rst_s_n),
    .rst_car_n(rst_car_n),
    .rst_q_n(rst_q_n),
    .presetn(presetn),
    .clk_s_root(clk_s_root),
    .clk_car(clk_car),
    .clk_q(clk_q),
    .pclk_root(pclk_root),
    .car_load(car_load),
    .q_phase(q_phase),
    .rst_s_n_sync(rst_s_n_sync),
    .rst_car_n_sync(rst_car_n_sync),
    .rst_q_n_sync(rst_q_n_sync),
    .rst_p_n_sync(rst_p_n_sync),
    .rst_queue_n(rst_queue_n)
  );

  wire [13:0] v0_i;
  wire [13:0] v0_q;
  wire [13:0] v1_i;
  wire [13:0] v1_q;
  wire [13:0] v2_i;
  wire [13:0] v2_q;
  wire [13:0] v3_i;
  wire [13:0] v3_q;
  wire v_valid;

  ins_pfb #(
    .TAPS(TAPS)
  ) u_pfb (
    .clk(clk_s_root),
    .rst_n(rst_s_n_sync),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .v0_i(v0_i),
    .v0_q(v0_q),
    .v1_i(v1_i),
    .v1_q(v1_q),
    .v2_i(v2_i),
    .v2_q(v2_q),
    .v3_i(v3_i),
    .v3_q(v3_q),
    .v_valid(v_valid)
  );

  wire [11:0] ch0_i;
  wire [11:0] ch0_q;
  wire [11:0] ch1_i;
  wire [11:0] ch1_q;
  wire [11:0] ch2_i;
  wire [11:0] ch2_q;
  wire [11:0] ch3_i;
  wire [11:0] ch3_q;
  wire ch_valid;

  ins_dft4 u_dft4 (
    .clk(clk_s_root),
    .rst_n(rst_s_n_sync),
    .v0_i(v0_i),
    .v0_q(v0_q),
    .v1_i(v1_i),
    .v1_q(v1_q),
    .v2_i(v2_i),
    .v2_q(v2_q),
    .v3_i(v3_i),
    .v3_q(v3_q),
    .v_valid(v_valid),
    .car_load(car_load),
    .q_phase(q_phase),
    .ch0_i(ch0_i),
    .ch0_q(ch0_q),
    .ch1_i(ch1_i),
    .ch1_q(ch1_q),
    .ch2_i(ch2_i),
    .ch2_q(ch2_q),
    .ch3_i(ch3_i),
    .ch3_q(ch3_q),
    .ch_valid(ch_valid)
  );

  // clocks, clk_s at 909 ps
  always #0.4545 clk_s = ~clk_s;
  always #5 pclk = ~pclk;

  // edge counts
  integer s_edges = 0;
  integer car_edges = 0;
  integer q_edges = 0;
  integer p_edges = 0;

  always @(posedge clk_s) s_edges = s_edges + 1;
  always @(posedge clk_car) car_edges = car_edges + 1;
  always @(posedge clk_q) q_edges = q_edges + 1;
  always @(posedge pclk_root) p_edges = p_edges + 1;

  // One stimulus line a clk_s cycle, applied in the middle of the cycle before its edge,
  // and one trace line a cycle, sampled at the same point.
  integer stimulus;
  integer trace;
  integer fields;
  reg [5:0] control;
  reg [11:0] sample_i;
  reg [11:0] sample_q;

  initial begin
    stimulus = $fopen(STIMULUS, "r");
    trace = $fopen(TRACE, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("CHAN FAIL cannot open files");
      $finish;
    end
    fields = 3;
    while (fields == 3) begin
      @(negedge clk_s);
      $fwrite(trace, "%0d %0d %0d %0d %0d %0d %b %b", s_edges, car_edges, q_edges, p_edges,
              car_load, q_phase, ch_valid, rst_s_n_sync);
      $fwrite(trace, " %b %b %b %b", rst_car_n_sync, rst_q_n_sync, rst_queue_n, rst_p_n_sync);
      $fwrite(trace, " %0d %0d %0d %0d %0d %0d %0d %0d", $signed(ch0_i), $signed(ch0_q),
              $signed(ch1_i), $signed(ch1_q), $signed(ch2_i), $signed(ch2_q), $signed(ch3_i), $signed(ch3_q));
      $fwrite(trace, " %0d %0d %0d %0d %0d %0d %0d %0d\n", $signed(v0_i), $signed(v0_q),
              $signed(v1_i), $signed(v1_q), $signed(v2_i), $signed(v2_q), $signed(v3_i), $signed(v3_q));
      fields = $fscanf(stimulus, "%h %h %h\n", control, sample_i, sample_q);
      if (fields == 3) begin
        rst_s_n = control[5];
        rst_div_n = control[4];
        rst_car_n = control[3];
        rst_q_n = control[2];
        presetn = control[1];
        smp_valid = control[0];
        smp_i = sample_i;
        smp_q = sample_q;
      end
    end
    $fclose(trace);
    $display("CHAN DONE %0d cycles", s_edges);
    $finish;
  end

endmodule
