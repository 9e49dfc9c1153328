// Insolation-STR top level: channelizer, four lanes, bonding, queues, arbiter and APB
module ins_top #(
  parameter TAPS = 8
) (
  input         clk_s,
  input         rst_div_n,
  input         rst_s_n,
  input         rst_car_n,
  input         rst_q_n,
  input  [11:0] smp_i,
  input  [11:0] smp_q,
  input         smp_valid,
  output [95:0] m_axis_tdata,
  output [11:0] m_axis_tkeep,
  output [35:0] m_axis_tuser,
  output        m_axis_tvalid,
  input         m_axis_tready,
  input         pclk,
  input         presetn,
  input         psel,
  input         penable,
  input         pwrite,
  input  [11:0] paddr,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  output        irq,
  input         scan_clk,
  input         test_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  // clocks and resets
  wire clk_s_root;
  wire clk_car;
  wire clk_q;
  wire pclk_root;
  wire car_load;
  wire q_phase;
  wire q_resume;
  wire rst_s_n_sync;
  wire rst_car_n_sync;
  wire rst_q_n_sync;
  wire rst_p_n_sync;
  wire rst_queue_n;

  ins_clkgen u_clkgen (
    .clk_s          (clk_s),
    .scan_clk       (scan_clk),
    .pclk           (pclk),
    .test_mode      (test_mode),
    .rst_div_n      (rst_div_n),
    .rst_s_n        (rst_s_n),
    .rst_car_n      (rst_car_n),
    .rst_q_n        (rst_q_n),
    .presetn        (presetn),
    .clk_s_root     (clk_s_root),
    .clk_car        (clk_car),
    .clk_q          (clk_q),
    .pclk_root      (pclk_root),
    .car_load       (car_load),
    .q_phase        (q_phase),
    .q_resume       (q_resume),
    .rst_s_n_sync   (rst_s_n_sync),
    .rst_car_n_sync (rst_car_n_sync),
    .rst_q_n_sync   (rst_q_n_sync),
    .rst_p_n_sync   (rst_p_n_sync),
    .rst_queue_n    (rst_queue_n)
  );

  // filter bank and DFT
  wire [13:0] v0_i;
  wire [13:0] v0_q;
  wire [13:0] v1_i;
  wire [13:0] v1_q;
  wire [13:0] v2_i;
  wire [13:0] v2_q;
  wire [13:0] v3_i;
  wire [13:0] v3_q;
  wire        v_valid;

  ins_pfb #(
    .TAPS (TAPS)
  ) u_pfb (
    .clk       (clk_s_root),
    .rst_n     (rst_s_n_sync),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid),
    .v0_i      (v0_i),
    .v0_q      (v0_q),
    .v1_i      (v1_i),
    .v1_q      (v1_q),
    .v2_i      (v2_i),
    .v2_q      (v2_q),
    .v3_i      (v3_i),
    .v3_q      (v3_q),
    .v_valid   (v_valid)
  );

  wire [11:0] ch0_i;
  wire [11:0] ch0_q;
  wire [11:0] ch1_i;
  wire [11:0] ch1_q;
  wire [11:0] ch2_i;
  wire [11:0] ch2_q;
  wire [11:0] ch3_i;
  wire [11:0] ch3_q;
  wire        ch_valid;

  ins_dft4 u_dft4 (
    .clk      (clk_s_root),
    .rst_n    (rst_s_n_sync),
    .v0_i     (v0_i),
    .v0_q     (v0_q),
    .v1_i     (v1_i),
    .v1_q     (v1_q),
    .v2_i     (v2_i),
    .v2_q     (v2_q),
    .v3_i     (v3_i),
    .v3_q     (v3_q),
    .v_valid  (v_valid),
    .car_load (car_load),
    .q_phase  (q_phase),
    .ch0_i    (ch0_i),
    .ch0_q    (ch0_q),
    .ch1_i    (ch1_i),
    .ch1_q    (ch1_q),
    .ch2_i    (ch2_i),
    .ch2_q    (ch2_q),
    .ch3_i    (ch3_i),
    .ch3_q    (ch3_q),
    .ch_valid (ch_valid)
  );

  // configuration shadows
  wire [3:0]  cfg_enable;
  wire [3:0]  cfg_bonded;
  wire [3:0]  cfg_group;
  wire [3:0]  bond_ki0;
  wire [3:0]  bond_ki1;
  wire [3:0]  restart_q;
  wire [3:0]  seed_lane0;
  wire [3:0]  seed_lane1;

  wire [31:0] cfg_rate0;
  wire [3:0]  cfg_kp0;
  wire [3:0]  cfg_ki0;
  wire [15:0] cfg_lock_level0;
  wire [7:0]  cfg_holdback0;
  wire [31:0] cfg_rate1;
  wire [3:0]  cfg_kp1;
  wire [3:0]  cfg_ki1;
  wire [15:0] cfg_lock_level1;
  wire [7:0]  cfg_holdback1;
  wire [31:0] cfg_rate2;
  wire [3:0]  cfg_kp2;
  wire [3:0]  cfg_ki2;
  wire [15:0] cfg_lock_level2;
  wire [7:0]  cfg_holdback2;
  wire [31:0] cfg_rate3;
  wire [3:0]  cfg_kp3;
  wire [3:0]  cfg_ki3;
  wire [15:0] cfg_lock_level3;
  wire [7:0]  cfg_holdback3;

  // lane outputs
  wire [3:0]  sym_valid;
  wire [3:0]  ted_valid;
  wire [3:0]  rate_valid;
  wire [3:0]  sts_lock;
  wire [3:0]  sts_clamp;
  wire [11:0] sym0_i;
  wire [11:0] sym0_q;
  wire [15:0] ted_err0;
  wire [31:0] ted_int0;
  wire [31:0] rate_val0;
  wire [11:0] sym1_i;
  wire [11:0] sym1_q;
  wire [15:0] ted_err1;
  wire [31:0] ted_int1;
  wire [31:0] rate_val1;
  wire [11:0] sym2_i;
  wire [11:0] sym2_q;
  wire [15:0] ted_err2;
  wire [31:0] ted_int2;
  wire [31:0] rate_val2;
  wire [11:0] sym3_i;
  wire [11:0] sym3_q;
  wire [15:0] ted_err3;
  wire [31:0] ted_int3;
  wire [31:0] rate_val3;

  ins_lane u_lane0 (
    .clk_car        (clk_car),
    .rst_n          (rst_car_n_sync),
    .ch_i           (ch0_i),
    .ch_q           (ch0_q),
    .ch_valid       (ch_valid),
    .sym_i          (sym0_i),
    .sym_q          (sym0_q),
    .sym_valid      (sym_valid[0]),
    .ted_err        (ted_err0),
    .ted_valid      (ted_valid[0]),
    .ted_int        (ted_int0),
    .rate_val       (rate_val0),
    .rate_valid     (rate_valid[0]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_rate       (cfg_rate0),
    .cfg_kp         (cfg_kp0),
    .cfg_ki         (cfg_ki0),
    .cfg_lock_level (cfg_lock_level0),
    .sts_lock       (sts_lock[0]),
    .sts_clamp      (sts_clamp[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  ins_lane u_lane1 (
    .clk_car        (clk_car),
    .rst_n          (rst_car_n_sync),
    .ch_i           (ch1_i),
    .ch_q           (ch1_q),
    .ch_valid       (ch_valid),
    .sym_i          (sym1_i),
    .sym_q          (sym1_q),
    .sym_valid      (sym_valid[1]),
    .ted_err        (ted_err1),
    .ted_valid      (ted_valid[1]),
    .ted_int        (ted_int1),
    .rate_val       (rate_val1),
    .rate_valid     (rate_valid[1]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_rate       (cfg_rate1),
    .cfg_kp         (cfg_kp1),
    .cfg_ki         (cfg_ki1),
    .cfg_lock_level (cfg_lock_level1),
    .sts_lock       (sts_lock[1]),
    .sts_clamp      (sts_clamp[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  ins_lane u_lane2 (
    .clk_car        (clk_car),
    .rst_n          (rst_car_n_sync),
    .ch_i           (ch2_i),
    .ch_q           (ch2_q),
    .ch_valid       (ch_valid),
    .sym_i          (sym2_i),
    .sym_q          (sym2_q),
    .sym_valid      (sym_valid[2]),
    .ted_err        (ted_err2),
    .ted_valid      (ted_valid[2]),
    .ted_int        (ted_int2),
    .rate_val       (rate_val2),
    .rate_valid     (rate_valid[2]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_rate       (cfg_rate2),
    .cfg_kp         (cfg_kp2),
    .cfg_ki         (cfg_ki2),
    .cfg_lock_level (cfg_lock_level2),
    .sts_lock       (sts_lock[2]),
    .sts_clamp      (sts_clamp[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  ins_lane u_lane3 (
    .clk_car        (clk_car),
    .rst_n          (rst_car_n_sync),
    .ch_i           (ch3_i),
    .ch_q           (ch3_q),
    .ch_valid       (ch_valid),
    .sym_i          (sym3_i),
    .sym_q          (sym3_q),
    .sym_valid      (sym_valid[3]),
    .ted_err        (ted_err3),
    .ted_valid      (ted_valid[3]),
    .ted_int        (ted_int3),
    .rate_val       (rate_val3),
    .rate_valid     (rate_valid[3]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_rate       (cfg_rate3),
    .cfg_kp         (cfg_kp3),
    .cfg_ki         (cfg_ki3),
    .cfg_lock_level (cfg_lock_level3),
    .sts_lock       (sts_lock[3]),
    .sts_clamp      (sts_clamp[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // bonding estimator
  ins_bond u_bond (
    .clk        (clk_car),
    .rst_n      (rst_car_n_sync),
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

  // queues
  wire [31:0]  wr_ptr;
  wire [31:0]  rd_ptr;
  wire [3:0]   drop;
  wire [3:0]   ren;
  wire [27:0]  raddr;
  wire [255:0] rdata;

  wire        wen0;
  wire [6:0]  waddr0;
  wire [63:0] wdata0;

  ins_queue_wr u_queue_wr0 (
    .clk         (clk_car),
    .rst_n       (rst_car_n_sync),
    .rst_queue_n (rst_queue_n),
    .restart     (restart_q[0]),
    .holdback    (cfg_holdback0),
    .sym_i       (sym0_i),
    .sym_q       (sym0_q),
    .sym_valid   (sym_valid[0]),
    .rd_ptr      (rd_ptr[7:0]),
    .wen         (wen0),
    .waddr       (waddr0),
    .wdata       (wdata0),
    .wr_ptr      (wr_ptr[7:0]),
    .drop        (drop[0])
  );

  ins_sram_2c u_sram0 (
    .wclk  (clk_car),
    .wen   (wen0),
    .waddr (waddr0),
    .wdata (wdata0),
    .rclk  (clk_q),
    .ren   (ren[0]),
    .raddr (raddr[6:0]),
    .rdata (rdata[63:0])
  );

  wire        wen1;
  wire [6:0]  waddr1;
  wire [63:0] wdata1;

  ins_queue_wr u_queue_wr1 (
    .clk         (clk_car),
    .rst_n       (rst_car_n_sync),
    .rst_queue_n (rst_queue_n),
    .restart     (restart_q[1]),
    .holdback    (cfg_holdback1),
    .sym_i       (sym1_i),
    .sym_q       (sym1_q),
    .sym_valid   (sym_valid[1]),
    .rd_ptr      (rd_ptr[15:8]),
    .wen         (wen1),
    .waddr       (waddr1),
    .wdata       (wdata1),
    .wr_ptr      (wr_ptr[15:8]),
    .drop        (drop[1])
  );

  ins_sram_2c u_sram1 (
    .wclk  (clk_car),
    .wen   (wen1),
    .waddr (waddr1),
    .wdata (wdata1),
    .rclk  (clk_q),
    .ren   (ren[1]),
    .raddr (raddr[13:7]),
    .rdata (rdata[127:64])
  );

  wire        wen2;
  wire [6:0]  waddr2;
  wire [63:0] wdata2;

  ins_queue_wr u_queue_wr2 (
    .clk         (clk_car),
    .rst_n       (rst_car_n_sync),
    .rst_queue_n (rst_queue_n),
    .restart     (restart_q[2]),
    .holdback    (cfg_holdback2),
    .sym_i       (sym2_i),
    .sym_q       (sym2_q),
    .sym_valid   (sym_valid[2]),
    .rd_ptr      (rd_ptr[23:16]),
    .wen         (wen2),
    .waddr       (waddr2),
    .wdata       (wdata2),
    .wr_ptr      (wr_ptr[23:16]),
    .drop        (drop[2])
  );

  ins_sram_2c u_sram2 (
    .wclk  (clk_car),
    .wen   (wen2),
    .waddr (waddr2),
    .wdata (wdata2),
    .rclk  (clk_q),
    .ren   (ren[2]),
    .raddr (raddr[20:14]),
    .rdata (rdata[191:128])
  );

  wire        wen3;
  wire [6:0]  waddr3;
  wire [63:0] wdata3;

  ins_queue_wr u_queue_wr3 (
    .clk         (clk_car),
    .rst_n       (rst_car_n_sync),
    .rst_queue_n (rst_queue_n),
    .restart     (restart_q[3]),
    .holdback    (cfg_holdback3),
    .sym_i       (sym3_i),
    .sym_q       (sym3_q),
    .sym_valid   (sym_valid[3]),
    .rd_ptr      (rd_ptr[31:24]),
    .wen         (wen3),
    .waddr       (waddr3),
    .wdata       (wdata3),
    .wr_ptr      (wr_ptr[31:24]),
    .drop        (drop[3])
  );

  ins_sram_2c u_sram3 (
    .wclk  (clk_car),
    .wen   (wen3),
    .waddr (waddr3),
    .wdata (wdata3),
    .rclk  (clk_q),
    .ren   (ren[3]),
    .raddr (raddr[27:21]),
    .rdata (rdata[255:192])
  );

  // arbiter and stream
  ins_arbiter u_arbiter (
    .clk           (clk_q),
    .rst_n         (rst_q_n_sync),
    .rst_queue_n   (rst_queue_n),
    .restart       (restart_q),
    .cfg_enable    (cfg_enable),
    .cfg_bonded    (cfg_bonded),
    .cfg_group     (cfg_group),
    .wr_ptr        (wr_ptr),
    .rd_ptr        (rd_ptr),
    .ren           (ren),
    .raddr         (raddr),
    .rdata         (rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // registers and configuration
  ins_apb u_apb (
    .pclk            (pclk_root),
    .rst_p_n         (rst_p_n_sync),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .clk_q           (clk_q),
    .q_resume        (q_resume),
    .rst_car_n       (rst_car_n_sync),
    .clk_car         (clk_car),
    .lane_lock       (sts_lock),
    .lane_clamp      (sts_clamp),
    .drop            (drop),
    .cfg_enable      (cfg_enable),
    .cfg_bonded      (cfg_bonded),
    .cfg_group       (cfg_group),
    .cfg_rate0       (cfg_rate0),
    .cfg_rate1       (cfg_rate1),
    .cfg_rate2       (cfg_rate2),
    .cfg_rate3       (cfg_rate3),
    .cfg_kp0         (cfg_kp0),
    .cfg_kp1         (cfg_kp1),
    .cfg_kp2         (cfg_kp2),
    .cfg_kp3         (cfg_kp3),
    .cfg_ki0         (cfg_ki0),
    .cfg_ki1         (cfg_ki1),
    .cfg_ki2         (cfg_ki2),
    .cfg_ki3         (cfg_ki3),
    .cfg_lock_level0 (cfg_lock_level0),
    .cfg_lock_level1 (cfg_lock_level1),
    .cfg_lock_level2 (cfg_lock_level2),
    .cfg_lock_level3 (cfg_lock_level3),
    .cfg_holdback0   (cfg_holdback0),
    .cfg_holdback1   (cfg_holdback1),
    .cfg_holdback2   (cfg_holdback2),
    .cfg_holdback3   (cfg_holdback3),
    .bond_ki0        (bond_ki0),
    .bond_ki1        (bond_ki1),
    .restart_q       (restart_q),
    .seed_lane0      (seed_lane0),
    .seed_lane1      (seed_lane1)
  );

endmodule
