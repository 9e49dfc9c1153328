// Clock roots, divided clocks and reset synchronizers of the block.
// clk_s passes the scan mux and then three clock gates side by side: clk_s always enabled,
// clk_car every second and clk_q every fourth pulse. The enables come from a 2-bit counter on
// clk_s that is cleared while rst_div_n is low, so clk_car rises on the second clk_s edge after
// the release and clk_q on the fourth, and no register lies in a clock path.
module ins_clkgen (
  input clk_s,
  input scan_clk,
  input pclk,
  input test_mode,
  input rst_div_n,
  input rst_s_n,
  input rst_car_n,
  input rst_q_n,
  input presetn,
  output clk_s_root,
  output clk_car,
  output clk_q,
  output pclk_root,
  output car_load,
  output q_phase,
  output reg q_resume,
  output reg rst_s_n_sync,
  output rst_car_n_sync,
  output rst_q_n_sync,
  output rst_p_n_sync,
  output reg rst_queue_n
);

  // clock roots
  wire clk_root;

  ins_clkmux u_mux_s (
    .clk0(clk_s),
    .clk1(scan_clk),
    .sel(test_mode),
    .clk(clk_root)
  );

  ins_clkmux u_mux_p (
    .clk0(pclk),
    .clk1(scan_clk),
    .sel(test_mode),
    .clk(pclk_root)
  );

  // The clk_s gate is enabled by a register on the root, not by a tie. OpenSTA takes an ICG
  // whose ENA is constant 1 (tie cell or case analysis) to pass no rising edge, which would
  // leave the whole clk_s domain untimed in the flow. In shift mode SE opens the gate.
  reg clk_s_on;

  always @(posedge clk_root) begin
    clk_s_on <= ~test_mode;
  end

  ins_cgate u_cg_s (
    .clk(clk_root),
    .en(clk_s_on),
    .test_en(test_mode),
    .gclk(clk_s_root)
  );

  ins_cgate u_cg_car (
    .clk(clk_root),
    .en(car_load),
    .test_en(test_mode),
    .gclk(clk_car)
  );

  ins_cgate u_cg_q (
    .clk(clk_root),
    .en(q_phase),
    .test_en(test_mode),
    .gclk(clk_q)
  );

  // divider, count = k + 1 after edge E_k
  reg [1:0] count;
  reg run;

  always @(posedge clk_s_root) begin
    if (!rst_div_n) begin
      count <= 2'd0;
      run <= 1'b0;
    end else begin
      count <= count + 2'd1;
      run <= 1'b1;
    end
  end

  assign car_load = run & ~count[0];
  assign q_phase = run & (count == 2'd0);

  // q_resume is high from the first clk_s edge that samples rst_div_n low up to and including
  // the first clk_q edge after the release, so the clk_q side can tell that edge from the
  // others: registers that sampled another domain before the stop hold stale values there.
  // It changes only on a clk_q edge or while clk_q is stopped.
  always @(posedge clk_s_root) begin
    if (!rst_div_n)
      q_resume <= 1'b1;
    else if (q_phase)
      q_resume <= 1'b0;
  end

  // resets
  wire rst_s_release;

  ins_rst_sync u_rst_s (
    .clk(clk_s_root),
    .arst_n(rst_s_n),
    .rst_n(rst_s_release)
  );

  ins_rst_sync u_rst_car (
    .clk(clk_car),
    .arst_n(rst_car_n),
    .rst_n(rst_car_n_sync)
  );

  ins_rst_sync u_rst_q (
    .clk(clk_q),
    .arst_n(rst_q_n),
    .rst_n(rst_q_n_sync)
  );

  ins_rst_sync u_rst_p (
    .clk(pclk_root),
    .arst_n(presetn),
    .rst_n(rst_p_n_sync)
  );

  // The channelizer is also held in reset on every edge that samples rst_div_n low, so the
  // samples captured before the divider starts enter the bank as zero.
  always @(posedge clk_s_root) begin
    rst_s_n_sync <= rst_s_release & rst_div_n;
  end

  // Every clk_q edge is a clk_car edge, so both queue sides clear on the same edge.
  always @(posedge clk_q) begin
    rst_queue_n <= rst_car_n_sync & rst_q_n_sync;
  end

endmodule
