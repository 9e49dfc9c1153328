// Four-state reset run of ins_top: no register initialized, every reset at its minimum length
`timescale 1ns / 1ps

module reset_tb;

  // clocks: clk_s 1.1 GHz, pclk and scan_clk 100 MHz at unrelated phases
  reg clk_s = 1'b0;
  reg pclk = 1'b0;
  reg scan_clk = 1'b0;

  always #0.4545 clk_s = ~clk_s;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #1.7;
    forever #5 scan_clk = ~scan_clk;
  end

  reg rst_div_n = 1'b0;
  reg rst_s_n = 1'b0;
  reg rst_car_n = 1'b0;
  reg rst_q_n = 1'b0;
  reg presetn = 1'b0;

  reg [11:0] smp_i = 12'd0;
  reg [11:0] smp_q = 12'd0;
  reg smp_valid = 1'b0;
  reg psel = 1'b0;
  reg penable = 1'b0;
  reg pwrite = 1'b0;
  reg [11:0] paddr = 12'd0;
  reg [31:0] pwdata = 32'd0;
  reg [15:0] scan_in = 16'd0;

  wire [95:0] m_axis_tdata;
  wire [11:0] m_axis_tkeep;
  wire [35:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [15:0] scan_out;

  ins_top dut (
    .clk_s         (clk_s),
    .rst_div_n     (rst_div_n),
    .rst_s_n       (rst_s_n),
    .rst_car_n     (rst_car_n),
    .rst_q_n       (rst_q_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // samples run from the start, so the bank sees traffic through its reset
  reg [31:0] noise = 32'h1234_5678;

  always @(posedge clk_s) begin
    noise <= noise ^ (noise << 13) ^ (noise >> 17);
    smp_i <= #0.1 noise[11:0];
    smp_q <= #0.1 noise[23:12];
    smp_valid <= #0.1 noise[31];
  end

  // control outputs, lane flags by hierarchical reference
  wire [3:0] sym_valid = {dut.u_lane3.sym_valid, dut.u_lane2.sym_valid, dut.u_lane1.sym_valid, dut.u_lane0.sym_valid};
  wire [3:0] ted_valid = {dut.u_lane3.ted_valid, dut.u_lane2.ted_valid, dut.u_lane1.ted_valid, dut.u_lane0.ted_valid};
  wire [3:0] rate_valid = {dut.u_lane3.rate_valid, dut.u_lane2.rate_valid, dut.u_lane1.rate_valid, dut.u_lane0.rate_valid};
  wire [3:0] sts_lock = {dut.u_lane3.sts_lock, dut.u_lane2.sts_lock, dut.u_lane1.sts_lock, dut.u_lane0.sts_lock};
  wire [3:0] sts_clamp = {dut.u_lane3.sts_clamp, dut.u_lane2.sts_clamp, dut.u_lane1.sts_clamp, dut.u_lane0.sts_clamp};

  localparam integer OUTPUTS = 12;
  reg [95:0] watched [0:OUTPUTS-1];
  reg [8*16-1:0] names [0:OUTPUTS-1];
  integer samples [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  real last_unknown [0:OUTPUTS-1];
  integer index;
  reg checking = 1'b0;

  initial begin
    names[0] = "m_axis_tvalid";
    names[1] = "m_axis_tkeep";
    names[2] = "pready";
    names[3] = "pslverr";
    names[4] = "irq";
    names[5] = "prdata";
    names[6] = "scan_out";
    names[7] = "sym_valid";
    names[8] = "ted_valid";
    names[9] = "rate_valid";
    names[10] = "sts_lock";
    names[11] = "sts_clamp";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      last_unknown[index] = -1.0;
    end
  end

  task sample;
    input integer first;
    input integer last;
    integer k;
    begin
      watched[0] = m_axis_tvalid;
      watched[1] = m_axis_tkeep;
      watched[2] = pready;
      watched[3] = pslverr;
      watched[4] = irq;
      watched[5] = prdata;
      watched[6] = scan_out;
      watched[7] = sym_valid;
      watched[8] = ted_valid;
      watched[9] = rate_valid;
      watched[10] = sts_lock;
      watched[11] = sts_clamp;
      for (k = first; k <= last; k = k + 1) begin
        if (^watched[k] === 1'bx)
          last_unknown[k] = $realtime;
        if (checking) begin
          samples[k] = samples[k] + 1;
          if (^watched[k] === 1'bx)
            unknown[k] = unknown[k] + 1;
        end
      end
    end
  endtask

  // Stream and lane outputs are sampled before every clk_s edge, APB outputs before every pclk
  // edge.
  always @(negedge clk_s) begin
    sample(0, 1);
    sample(6, 11);
  end

  always @(negedge pclk) sample(2, 5);

  // APB read at the end of an access phase
  task apb_read;
    input [11:0] address;
    output [31:0] data;
    begin
      @(posedge pclk);
      #1 psel = 1'b1;
      paddr = address;
      pwrite = 1'b0;
      @(posedge pclk);
      #1 penable = 1'b1;
      #8 data = prdata;
      @(posedge pclk);
      #1 psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  integer clk_s_edges = 0;
  integer pclk_edges = 0;
  real released_at;
  real checked_from;

  always @(posedge clk_s) clk_s_edges = clk_s_edges + 1;
  always @(posedge pclk) pclk_edges = pclk_edges + 1;

  reg [31:0] read_id;
  reg [31:0] read_status;
  reg [31:0] read_overflow;

  initial begin
    // rst_div_n low for 4 clk_s edges and released away from an edge, so that edge 5 is E0
    wait (clk_s_edges == 4);
    #0.1 rst_div_n = 1'b1;
    $display("RELEASED rst_div_n at %0.3f ns after clk_s edge %0d", $realtime, clk_s_edges);

    // rst_s_n: 8 clk_s edges from the start
    wait (clk_s_edges == 8);
    #0.2 rst_s_n = 1'b1;
    $display("RELEASED rst_s_n at %0.3f ns after clk_s edge %0d", $realtime, clk_s_edges);

    // rst_car_n and rst_q_n: 4 clk_q edges after E0 (E4, E8, E12 and E16)
    wait (clk_s_edges == 5 + 16);
    #0.2 rst_car_n = 1'b1;
    #0.3 rst_q_n = 1'b1;
    $display("RELEASED rst_car_n and rst_q_n at %0.3f ns after E%0d", $realtime, clk_s_edges - 5);

    // presetn: 4 pclk edges from the start
    wait (pclk_edges == 4);
    #2 presetn = 1'b1;
    released_at = $realtime;
    $display("RELEASED presetn at %0.3f ns after pclk edge %0d", $realtime, pclk_edges);

    // Checking starts once the last synchronizer has passed its release (3 pclk edges) and
    // runs for 64 clk_q cycles, with three reads in it.
    repeat (3) @(posedge pclk);
    #1 checking = 1'b1;
    checked_from = $realtime;
    apb_read(12'h000, read_id);
    apb_read(12'h008, read_status);
    apb_read(12'h00C, read_overflow);
    #(64 * 3.636);
    checking = 1'b0;

    for (index = 0; index < OUTPUTS; index = index + 1)
      $display("OUTPUT %0s samples %0d unknown %0d last_unknown_ns %0.3f", names[index], samples[index],
               unknown[index], last_unknown[index]);
    $display("READ ID %h STATUS %h OVERFLOW %h", read_id, read_status, read_overflow);
    $display("CHECKED from %0.3f to %0.3f ns", checked_from, $realtime);
    report;
    $finish;
  end

  task report;
    integer failures;
    integer k;
    begin
      failures = 0;
      for (k = 0; k < OUTPUTS; k = k + 1)
        if (unknown[k] || !samples[k])
          failures = failures + 1;
      if (read_id !== 32'h494E_5301 || ^read_status === 1'bx || ^read_overflow === 1'bx)
        failures = failures + 1;
      if (failures)
        $display("RESET FAIL %0d", failures);
      else
        $display("RESET PASS %0d outputs", OUTPUTS);
    end
  endtask

  // time-out
  initial begin
    #2000;
    $display("RESET FAIL time-out");
    $finish;
  end

endmodule
