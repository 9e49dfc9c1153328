// Unit testbench of ins_lane: replays a stimulus file and prints every output each cycle.
`timescale 1ns/1ps
module tb_lane;

  localparam int DEPTH = 16384;

  logic        clk_car = 1'b0;
  logic        rst_n;
  logic [11:0] ch_i;
  logic [11:0] ch_q;
  logic        ch_valid;
  logic [31:0] rate_val;
  logic        rate_valid;
  logic        cfg_enable;
  logic [31:0] cfg_rate;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_lock_level;

  wire  [11:0] sym_i;
  wire  [11:0] sym_q;
  wire         sym_valid;
  wire  [15:0] ted_err;
  wire         ted_valid;
  wire  [31:0] ted_int;
  wire         sts_lock;
  wire         sts_clamp;
  wire  [3:0]  scan_out;

  ins_lane dut (
    .clk_car, .rst_n, .ch_i, .ch_q, .ch_valid,
    .sym_i, .sym_q, .sym_valid, .ted_err, .ted_valid, .ted_int,
    .rate_val, .rate_valid, .cfg_enable, .cfg_rate, .cfg_kp, .cfg_ki, .cfg_lock_level,
    .sts_lock, .sts_clamp, .scan_en(1'b0), .scan_in(4'd0), .scan_out
  );

  // twin lane, perturbed once at its interpolant register to measure the loop latency
  wire  [11:0] twin_sym_i;
  wire  [11:0] twin_sym_q;
  wire         twin_sym_valid;
  wire  [15:0] twin_ted_err;
  wire         twin_ted_valid;
  wire  [31:0] twin_ted_int;
  wire         twin_sts_lock;
  wire         twin_sts_clamp;
  wire  [3:0]  twin_scan_out;

  ins_lane twin (
    .clk_car, .rst_n, .ch_i, .ch_q, .ch_valid,
    .sym_i(twin_sym_i), .sym_q(twin_sym_q), .sym_valid(twin_sym_valid),
    .ted_err(twin_ted_err), .ted_valid(twin_ted_valid), .ted_int(twin_ted_int),
    .rate_val, .rate_valid, .cfg_enable, .cfg_rate, .cfg_kp, .cfg_ki, .cfg_lock_level,
    .sts_lock(twin_sts_lock), .sts_clamp(twin_sts_clamp), .scan_en(1'b0), .scan_in(4'd0),
    .scan_out(twin_scan_out)
  );

  logic [63:0] stimulus [DEPTH];
  int          cycles;
  int          perturb_from;
  int          perturbed_at;
  int          first_g;
  int          first_e;
  int          first_p;
  int          first_w;
  int          first_n;
  int          first_mu;
  string       path;

  always #0.909 clk_car = ~clk_car;

  task automatic apply(input logic [63:0] word);
    rst_n = word[59];
    cfg_enable = word[58];
    ch_valid = word[57];
    rate_valid = word[56];
    ch_i = word[55:44];
    ch_q = word[43:32];
    rate_val = word[31:0];
  endtask

  function automatic void note_first(inout int first, input logic differs, input int cycle);
    if (differs && first < 0)
      first = cycle - perturbed_at;
  endfunction

  initial begin
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("rate=%h", cfg_rate)) cfg_rate = 32'h1199_999A;
    if (!$value$plusargs("kp=%d", cfg_kp)) cfg_kp = 4'd0;
    if (!$value$plusargs("ki=%d", cfg_ki)) cfg_ki = 4'd0;
    if (!$value$plusargs("lock=%d", cfg_lock_level)) cfg_lock_level = 16'd0;
    if (!$value$plusargs("perturb=%d", perturb_from)) perturb_from = -1;
    $readmemh(path, stimulus);
    perturbed_at = -1;
    first_g = -1;
    first_e = -1;
    first_p = -1;
    first_w = -1;
    first_n = -1;
    first_mu = -1;

    apply(stimulus[0]);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_car);
      #0.1;
      $display("OUT %0d %03h %03h %0d %04h %0d %08h %0d %0d", cycle, sym_i, sym_q, sym_valid,
               ted_err, ted_valid, ted_int, sts_lock, sts_clamp);

      // flip one bit of an on-time interpolant in the twin, for this cycle only
      if (perturb_from >= 0 && perturbed_at < 0 && cycle >= perturb_from &&
          dut.u_farrow.y_valid && dut.u_farrow.y_ontime) begin
        perturbed_at = cycle;
        force twin.u_farrow.y_i = dut.u_farrow.y_i ^ 12'h400;
        #0.3;
        release twin.u_farrow.y_i;
      end
      if (perturbed_at >= 0 && cycle > perturbed_at) begin
        note_first(first_g, dut.u_gardner.g != twin.u_gardner.g, cycle);
        note_first(first_e, dut.u_gardner.e != twin.u_gardner.e, cycle);
        note_first(first_p, dut.u_loop_filter.p != twin.u_loop_filter.p, cycle);
        note_first(first_w, dut.u_nco.w != twin.u_nco.w, cycle);
        note_first(first_n, dut.u_nco.n != twin.u_nco.n, cycle);
        note_first(first_mu, dut.u_farrow.f1_mu != twin.u_farrow.f1_mu, cycle);
      end

      apply(stimulus[cycle + 1]);
    end
    if (perturb_from >= 0)
      $display("LATENCY at %0d g %0d e %0d p %0d w %0d n %0d mu %0d", perturbed_at,
               first_g, first_e, first_p, first_w, first_n, first_mu);
    $display("DONE");
    $finish;
  end

endmodule
