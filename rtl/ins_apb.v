// APB3 registers, configuration commit and status crossings.
// Software stages the configuration in pclk registers, and a commit write raises
// a request that the clk_q side answers by loading every shadow on one clk_q edge
// and raising an acknowledge. Overflow flags are sticky on clk_car and are cleared
// through a second handshake from the OVERFLOW write.
module ins_apb (
  input             pclk,
  input             rst_p_n,
  input             psel,
  input             penable,
  input             pwrite,
  input      [11:0] paddr,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output            pready,
  output reg        pslverr,
  output            irq,

  input             clk_q,
  input             q_resume,
  input             rst_car_n,
  input             clk_car,
  input      [3:0]  lane_lock,
  input      [3:0]  lane_clamp,
  input      [3:0]  drop,

  output reg [3:0]  cfg_enable,
  output reg [3:0]  cfg_bonded,
  output reg [3:0]  cfg_group,
  output     [31:0] cfg_rate0,
  output     [31:0] cfg_rate1,
  output     [31:0] cfg_rate2,
  output     [31:0] cfg_rate3,
  output     [3:0]  cfg_kp0,
  output     [3:0]  cfg_kp1,
  output     [3:0]  cfg_kp2,
  output     [3:0]  cfg_kp3,
  output     [3:0]  cfg_ki0,
  output     [3:0]  cfg_ki1,
  output     [3:0]  cfg_ki2,
  output     [3:0]  cfg_ki3,
  output     [15:0] cfg_lock_level0,
  output     [15:0] cfg_lock_level1,
  output     [15:0] cfg_lock_level2,
  output     [15:0] cfg_lock_level3,
  output     [7:0]  cfg_holdback0,
  output     [7:0]  cfg_holdback1,
  output     [7:0]  cfg_holdback2,
  output     [7:0]  cfg_holdback3,
  output reg [3:0]  bond_ki0,
  output reg [3:0]  bond_ki1,
  output reg [3:0]  restart_q,
  output     [3:0]  seed_lane0,
  output     [3:0]  seed_lane1
);

  localparam [31:0] ID_VALUE   = 32'h494E_5301;
  localparam [31:0] RATE_RESET = 32'h1199_999A;

  // pclk side

  // The request clears with the synchronized reset and the staged words two
  // cycles later, so while the divided clocks run a request raised just before
  // presetn is loaded with the words that it was written for, if at all. Release is not delayed, so an access in the
  // first cycle after the release is kept.
  reg rst_p_delay1_n;
  reg rst_p_delay2_n;

  always @(posedge pclk) begin
    rst_p_delay1_n <= rst_p_n;
    rst_p_delay2_n <= rst_p_delay1_n;
  end

  wire clear_words = !rst_p_n && !rst_p_delay2_n;

  assign pready = rst_p_n;

  // address decode
  wire       lane_space = paddr[11:7] == 5'b00010;
  wire [1:0] lane_sel = paddr[6:5];

  wire hit_id       = paddr == 12'h000;
  wire hit_commit   = paddr == 12'h004;
  wire hit_status   = paddr == 12'h008;
  wire hit_overflow = paddr == 12'h00C;
  wire hit_irq_en   = paddr == 12'h010;
  wire hit_bond     = paddr == 12'h014;
  wire hit_ctrl     = lane_space && paddr[4:0] == 5'h00;
  wire hit_rate     = lane_space && paddr[4:0] == 5'h04;
  wire hit_gain     = lane_space && paddr[4:0] == 5'h08;
  wire hit_holdback = lane_space && paddr[4:0] == 5'h0C;
  wire hit_lock     = lane_space && paddr[4:0] == 5'h10;

  wire mapped = hit_id || hit_commit || hit_status || hit_overflow || hit_irq_en || hit_bond ||
                hit_ctrl || hit_rate || hit_gain || hit_holdback || hit_lock;

  // staged words
  reg [3:0]   irq_en;
  reg [7:0]   bond_word;
  reg [11:0]  ctrl_word;
  reg [127:0] rate_word;
  reg [15:0]  kp_word;
  reg [15:0]  ki_word;
  reg [31:0]  holdback_word;
  reg [63:0]  lock_word;

  // commit handshake, pclk half
  reg  commit_req;
  reg  commit_ack;
  wire commit_ack_sync;

  ins_sync #(.WIDTH(1)) u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (rst_p_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  wire busy = commit_req || commit_ack_sync;

  // more than three enabled, bonded lanes in one group
  wire [3:0] staged_enable = {ctrl_word[9], ctrl_word[6], ctrl_word[3], ctrl_word[0]};
  wire [3:0] staged_bonded = {ctrl_word[10], ctrl_word[7], ctrl_word[4], ctrl_word[1]};
  wire [3:0] staged_group  = {ctrl_word[11], ctrl_word[8], ctrl_word[5], ctrl_word[2]};

  wire group_full = (&(staged_enable & staged_bonded)) && (staged_group == 4'b0000 || staged_group == 4'b1111);

  // status and overflow crossings
  wire [3:0] lock_sync;
  wire [3:0] clamp_sync;
  wire [3:0] overflow_sync;

  ins_sync #(.WIDTH(8)) u_status_sync (
    .clk   (pclk),
    .rst_n (rst_p_n),
    .d     ({lane_clamp, lane_lock}),
    .q     ({clamp_sync, lock_sync})
  );

  // read data
  reg [31:0] read_data;

  always @(*) begin
    case (1'b1)
      hit_id:       read_data = ID_VALUE;
      hit_commit:   read_data = {31'd0, busy};
      hit_status:   read_data = {20'd0, clamp_sync, 4'd0, lock_sync};
      hit_overflow: read_data = {28'd0, overflow_sync};
      hit_irq_en:   read_data = {28'd0, irq_en};
      hit_bond:     read_data = {24'd0, bond_word};
      hit_ctrl:     read_data = {29'd0, ctrl_word[3*lane_sel +: 3]};
      hit_rate:     read_data = rate_word[32*lane_sel +: 32];
      hit_gain:     read_data = {20'd0, ki_word[4*lane_sel +: 4], 4'd0, kp_word[4*lane_sel +: 4]};
      hit_holdback: read_data = {24'd0, holdback_word[8*lane_sel +: 8]};
      hit_lock:     read_data = {16'd0, lock_word[16*lane_sel +: 16]};
      default:      read_data = 32'd0;
    endcase
  end

  // error response
  wire refuse_commit   = hit_commit && pwdata[0] && (busy || group_full);
  wire refuse_holdback = hit_holdback && pwdata[7:0] > 8'd240;
  wire access_error    = !mapped || (pwrite && (refuse_commit || refuse_holdback));

  // We register the response and recompute it until the access completes, so
  // the APB outputs leave flip-flops and an access held over reset still
  // answers with the values of its last cycle.
  wire complete = psel && penable && pready;
  wire pending = psel && !complete;

  always @(posedge pclk) begin
    prdata <= (pending && !pwrite) ? read_data : 32'd0;
    pslverr <= pending && access_error;
  end

  // writes
  integer lane;
  wire write = complete && pwrite && !pslverr;

  always @(posedge pclk) begin
    if (clear_words) begin
      irq_en <= 4'd0;
      bond_word <= 8'd0;
      ctrl_word <= 12'd0;
      rate_word <= {4{RATE_RESET}};
      kp_word <= 16'd0;
      ki_word <= 16'd0;
      holdback_word <= 32'd0;
      lock_word <= 64'd0;
    end else if (write) begin
      if (hit_irq_en)
        irq_en <= pwdata[3:0];
      if (hit_bond)
        bond_word <= pwdata[7:0];
      // Each lane's field is written under a constant index, because a part
      // select with a variable base on the left loses its write in Verilator's
      // reading of the netlist that Yosys writes.
      for (lane = 0; lane < 4; lane = lane + 1)
        if (lane_sel == lane) begin
          if (hit_ctrl)
            ctrl_word[3*lane +: 3] <= pwdata[2:0];
          if (hit_rate)
            rate_word[32*lane +: 32] <= pwdata;
          if (hit_gain) begin
            kp_word[4*lane +: 4] <= pwdata[3:0];
            ki_word[4*lane +: 4] <= pwdata[11:8];
          end
          if (hit_holdback)
            holdback_word[8*lane +: 8] <= pwdata[7:0];
          if (hit_lock)
            lock_word[16*lane +: 16] <= pwdata[15:0];
        end
    end
  end

  // commit request
  wire commit_start = write && hit_commit && pwdata[0];

  always @(posedge pclk) begin
    if (!rst_p_n)
      commit_req <= 1'b0;
    else if (commit_start)
      commit_req <= 1'b1;
    else if (commit_ack_sync)
      commit_req <= 1'b0;
  end

  // overflow clear request
  // A clear written before the previous one of the same flag is acknowledged
  // joins it. One written after the acknowledge, while the handshake returns
  // to idle, is dropped rather than queued, so a drop is never lost.
  reg  [3:0] clear_req;
  reg  [3:0] clear_ack;
  wire [3:0] clear_ack_sync;
  wire [3:0] clear_write = (write && hit_overflow) ? pwdata[3:0] : 4'd0;

  ins_sync #(.WIDTH(4)) u_clear_ack_sync (
    .clk   (pclk),
    .rst_n (rst_p_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  always @(posedge pclk) begin
    if (!rst_p_n)
      clear_req <= 4'd0;
    else
      clear_req <= (clear_req | clear_write) & ~clear_ack_sync;
  end

  assign irq = |(overflow_sync & irq_en);

  // clk_q side

  // The request synchronizer and the acknowledge keep running through
  // rst_car_n, which only holds the acknowledge from rising. A commit loaded
  // before the reset is then not loaded again, and one not yet loaded is
  // loaded after the release. Both settle to 0 through the request, which
  // presetn clears.
  // The first clk_q edge after rst_div_n stopped the divided clocks
  // (q_resume) empties the synchronizer and the third stage, and loads
  // nothing: what they hold was sampled before the stop, and presetn may have
  // cleared the request and the words since. The acknowledge keeps its value
  // and the load stays closed until the third stage holds a sample taken
  // after that edge, three clk_q edges later (refill), so a commit loaded
  // before the stop is not loaded again.
  wire commit_req_sync;

  ins_sync #(.WIDTH(1)) u_commit_req_sync (
    .clk   (clk_q),
    .rst_n (!q_resume),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  // A third stage puts the load at least three clk_q cycles after the commit
  // write, the lower end of the commit latency. The load still comes at most
  // five clk_q cycles after the request rises, before the next APB write can
  // complete, so the words are stable while they are sampled.
  reg       commit_req_seen;
  reg [2:0] refill;

  always @(posedge clk_q) begin
    if (q_resume) begin
      commit_req_seen <= 1'b0;
      refill <= 3'd0;
    end else begin
      commit_req_seen <= commit_req_sync;
      refill <= {refill[1:0], 1'b1};
      if (refill[2] && !rst_car_n)
        commit_ack <= commit_ack && commit_req_seen;
      else if (refill[2])
        commit_ack <= commit_req_seen;
    end
  end

  wire load = commit_req_seen && !commit_ack && refill[2] && !q_resume;

  reg [127:0] rate_shadow;
  reg [15:0]  kp_shadow;
  reg [15:0]  ki_shadow;
  reg [63:0]  lock_shadow;
  reg [31:0]  holdback_shadow;

  always @(posedge clk_q) begin
    if (!rst_car_n) begin
      cfg_enable <= 4'd0;
      cfg_bonded <= 4'd0;
      cfg_group <= 4'd0;
      rate_shadow <= 128'd0;
      kp_shadow <= 16'd0;
      ki_shadow <= 16'd0;
      lock_shadow <= 64'd0;
      holdback_shadow <= 32'd0;
      bond_ki0 <= 4'd0;
      bond_ki1 <= 4'd0;
    end else if (load) begin
      cfg_enable <= staged_enable;
      cfg_bonded <= staged_bonded;
      cfg_group <= staged_group;
      rate_shadow <= rate_word;
      kp_shadow <= kp_word;
      ki_shadow <= ki_word;
      lock_shadow <= lock_word;
      holdback_shadow <= holdback_word;
      bond_ki0 <= bond_word[3:0];
      bond_ki1 <= bond_word[7:4];
    end
  end

  assign cfg_rate0 = rate_shadow[31:0];
  assign cfg_rate1 = rate_shadow[63:32];
  assign cfg_rate2 = rate_shadow[95:64];
  assign cfg_rate3 = rate_shadow[127:96];
  assign cfg_kp0 = kp_shadow[3:0];
  assign cfg_kp1 = kp_shadow[7:4];
  assign cfg_kp2 = kp_shadow[11:8];
  assign cfg_kp3 = kp_shadow[15:12];
  assign cfg_ki0 = ki_shadow[3:0];
  assign cfg_ki1 = ki_shadow[7:4];
  assign cfg_ki2 = ki_shadow[11:8];
  assign cfg_ki3 = ki_shadow[15:12];
  assign cfg_lock_level0 = lock_shadow[15:0];
  assign cfg_lock_level1 = lock_shadow[31:16];
  assign cfg_lock_level2 = lock_shadow[47:32];
  assign cfg_lock_level3 = lock_shadow[63:48];
  assign cfg_holdback0 = holdback_shadow[7:0];
  assign cfg_holdback1 = holdback_shadow[15:8];
  assign cfg_holdback2 = holdback_shadow[23:16];
  assign cfg_holdback3 = holdback_shadow[31:24];

  // group membership before and after the load
  wire [3:0] member0_old = cfg_enable & cfg_bonded & ~cfg_group;
  wire [3:0] member1_old = cfg_enable & cfg_bonded & cfg_group;
  wire [3:0] member0_new = staged_enable & staged_bonded & ~staged_group;
  wire [3:0] member1_new = staged_enable & staged_bonded & staged_group;

  wire changed0 = member0_old != member0_new;
  wire changed1 = member1_old != member1_new;

  wire [3:0] restart = (cfg_enable ^ staged_enable) |
                       ({4{changed0}} & (member0_old | member0_new)) |
                       ({4{changed1}} & (member1_old | member1_new));

  wire [1:0] form = {~|member1_old && |member1_new, ~|member0_old && |member0_new};

  // A group that forms is seeded on the loading edge itself, so its lowest
  // new member is announced during the clk_q cycle that ends on that edge.
  wire [3:0] lowest0 = member0_new & (~member0_new + 4'd1);
  wire [3:0] lowest1 = member1_new & (~member1_new + 4'd1);

  assign seed_lane0 = (load && form[0]) ? lowest0 : 4'd0;
  assign seed_lane1 = (load && form[1]) ? lowest1 : 4'd0;

  // restart pulses, in the clk_q cycle after the load
  always @(posedge clk_q) begin
    if (!rst_car_n)
      restart_q <= 4'd0;
    else
      restart_q <= load ? restart : 4'd0;
  end

  // clk_car side

  // The flags follow the APB reset, brought into clk_car, so they read 0
  // after presetn and are kept through rst_car_n.
  wire rst_p_car_n;

  ins_sync #(.WIDTH(1)) u_rst_p_car_sync (
    .clk   (clk_car),
    .rst_n (1'b1),
    .d     (rst_p_n),
    .q     (rst_p_car_n)
  );

  wire [3:0] clear_req_sync;

  ins_sync #(.WIDTH(4)) u_clear_req_sync (
    .clk   (clk_car),
    .rst_n (rst_p_car_n),
    .d     (clear_req),
    .q     (clear_req_sync)
  );

  always @(posedge clk_car) begin
    if (!rst_p_car_n)
      clear_ack <= 4'd0;
    else
      clear_ack <= clear_req_sync;
  end

  // A drop in the cycle of the clear leaves the flag set.
  wire [3:0] clear_rise = clear_req_sync & ~clear_ack;
  reg  [3:0] overflow;

  always @(posedge clk_car) begin
    if (!rst_p_car_n)
      overflow <= 4'd0;
    else
      overflow <= drop | (overflow & ~clear_rise);
  end

  ins_sync #(.WIDTH(4)) u_overflow_sync (
    .clk   (pclk),
    .rst_n (rst_p_n),
    .d     (overflow),
    .q     (overflow_sync)
  );

endmodule
