// ins_apb: register map, errors, commit handshake under resets, overflow flags and status
`timescale 1ps/1ps
module apb_tb;

  localparam integer PCLK_PS = 10000;
  localparam integer CAR_PS = 1818;
  localparam integer Q_PS = 3636;

  // clocks: clk_q rises on every second clk_car edge, high for half a clk_s period
  reg pclk = 1'b0;
  reg clk_car = 1'b0;
  reg clk_q = 1'b0;
  reg q_edge = 1'b0;

  always #(PCLK_PS / 2) pclk = ~pclk;

  initial begin
    #777;
    forever begin
      q_edge = ~q_edge;
      clk_car = 1'b1;
      clk_q = q_edge;
      #454;
      clk_car = 1'b0;
      clk_q = 1'b0;
      #(CAR_PS - 454);
    end
  end

  reg         rst_p_n = 1'b0;
  reg         rst_car_n = 1'b0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [11:0] paddr = 12'd0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  reg  [3:0]  lane_lock = 4'd0;
  reg  [3:0]  lane_clamp = 4'd0;
  reg  [3:0]  drop = 4'd0;

  wire [3:0]  cfg_enable, cfg_bonded, cfg_group;
  wire [31:0] cfg_rate0, cfg_rate1, cfg_rate2, cfg_rate3;
  wire [3:0]  cfg_kp0, cfg_kp1, cfg_kp2, cfg_kp3;
  wire [3:0]  cfg_ki0, cfg_ki1, cfg_ki2, cfg_ki3;
  wire [15:0] cfg_lock_level0, cfg_lock_level1, cfg_lock_level2, cfg_lock_level3;
  wire [7:0]  cfg_holdback0, cfg_holdback1, cfg_holdback2, cfg_holdback3;
  wire [3:0]  bond_ki0, bond_ki1;
  wire [3:0]  restart_q;
  wire [3:0]  seed_lane0;
  wire [3:0]  seed_lane1;

  ins_apb dut (
    .pclk            (pclk),
    .rst_p_n         (rst_p_n),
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
    .q_resume        (1'b0),
    .rst_car_n       (rst_car_n),
    .clk_car         (clk_car),
    .lane_lock       (lane_lock),
    .lane_clamp      (lane_clamp),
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

  integer errors = 0;
  integer checks = 0;

  task automatic fail(input [8*120-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("%0t ERROR %0s", $time, message);
    end
  endtask

  task automatic check(input condition, input [8*120-1:0] message);
    begin
      checks = checks + 1;
      if (!condition)
        fail(message);
    end
  endtask

  // staged words as the bench expects them
  reg [11:0]  m_ctrl;
  reg [127:0] m_rate;
  reg [15:0]  m_kp;
  reg [15:0]  m_ki;
  reg [63:0]  m_lock;
  reg [31:0]  m_hb;
  reg [7:0]   m_bond;
  reg [3:0]   m_irq_en;

  task automatic model_reset;
    begin
      m_ctrl = 12'd0;
      m_rate = {4{32'h1199_999A}};
      m_kp = 16'd0;
      m_ki = 16'd0;
      m_lock = 64'd0;
      m_hb = 32'd0;
      m_bond = 8'd0;
      m_irq_en = 4'd0;
    end
  endtask

  function automatic [3:0] field(input [11:0] ctrl, input integer bit_index);
    field = {ctrl[9 + bit_index], ctrl[6 + bit_index], ctrl[3 + bit_index], ctrl[bit_index]};
  endfunction

  localparam integer SHADOW_BITS = 276;

  wire [SHADOW_BITS-1:0] shadow = {cfg_enable, cfg_bonded, cfg_group,
                                   cfg_rate3, cfg_rate2, cfg_rate1, cfg_rate0,
                                   cfg_kp3, cfg_kp2, cfg_kp1, cfg_kp0,
                                   cfg_ki3, cfg_ki2, cfg_ki1, cfg_ki0,
                                   cfg_lock_level3, cfg_lock_level2, cfg_lock_level1, cfg_lock_level0,
                                   cfg_holdback3, cfg_holdback2, cfg_holdback1, cfg_holdback0,
                                   bond_ki1, bond_ki0};

  function automatic [SHADOW_BITS-1:0] staged_shadow(input dummy);
    staged_shadow = {field(m_ctrl, 0), field(m_ctrl, 1), field(m_ctrl, 2),
                     m_rate, m_kp, m_ki, m_lock, m_hb, m_bond[7:4], m_bond[3:0]};
  endfunction

  // expected error and read value of an access
  function automatic expect_error(input wr, input [11:0] addr, input [31:0] data, input busy);
    reg mapped;
    reg full;
    begin
      mapped = addr == 12'h000 || addr == 12'h004 || addr == 12'h008 || addr == 12'h00C ||
               addr == 12'h010 || addr == 12'h014 ||
               (addr >= 12'h100 && addr < 12'h180 && addr[4:0] <= 5'h10 && addr[1:0] == 2'b00);
      full = (field(m_ctrl, 0) & field(m_ctrl, 1)) == 4'hF &&
             (field(m_ctrl, 2) == 4'h0 || field(m_ctrl, 2) == 4'hF);
      expect_error = !mapped ||
                     (wr && addr == 12'h004 && data[0] && (busy || full)) ||
                     (wr && addr >= 12'h100 && addr[4:0] == 5'h0C && data[7:0] > 8'd240);
    end
  endfunction

  function automatic [31:0] model_read(input [11:0] addr);
    integer lane;
    begin
      lane = (addr - 12'h100) / 12'h20;
      model_read = 32'd0;
      if (addr == 12'h000)
        model_read = 32'h494E_5301;
      else if (addr == 12'h010)
        model_read = {28'd0, m_irq_en};
      else if (addr == 12'h014)
        model_read = {24'd0, m_bond};
      else if (addr >= 12'h100 && addr < 12'h180)
        case (addr[4:0])
          5'h00: model_read = {29'd0, m_ctrl[3*lane +: 3]};
          5'h04: model_read = m_rate[32*lane +: 32];
          5'h08: model_read = {20'd0, m_ki[4*lane +: 4], 4'd0, m_kp[4*lane +: 4]};
          5'h0C: model_read = {24'd0, m_hb[8*lane +: 8]};
          5'h10: model_read = {16'd0, m_lock[16*lane +: 16]};
          default: model_read = 32'd0;
        endcase
    end
  endfunction

  task automatic model_write(input [11:0] addr, input [31:0] data);
    integer lane;
    begin
      lane = (addr - 12'h100) / 12'h20;
      if (addr == 12'h010)
        m_irq_en = data[3:0];
      else if (addr == 12'h014)
        m_bond = data[7:0];
      else if (addr >= 12'h100 && addr < 12'h180)
        case (addr[4:0])
          5'h00: m_ctrl[3*lane +: 3] = data[2:0];
          5'h04: m_rate[32*lane +: 32] = data;
          5'h08: begin
            m_kp[4*lane +: 4] = data[3:0];
            m_ki[4*lane +: 4] = data[11:8];
          end
          5'h0C: m_hb[8*lane +: 8] = data[7:0];
          5'h10: m_lock[16*lane +: 16] = data[15:0];
          default: ;
        endcase
    end
  endtask

  // APB master: setup on a pclk edge, access until pready, then idle
  reg [31:0] rd_data;
  reg        rd_err;
  time       write_end;

  task automatic apb(input wr, input [11:0] addr, input [31:0] data);
    begin
      @(posedge pclk);
      #100;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = wr;
      paddr = addr;
      pwdata = data;
      @(posedge pclk);
      #100;
      penable = 1'b1;
      #(PCLK_PS - 200);
      while (!pready)
        #PCLK_PS;
      rd_data = prdata;
      rd_err = pslverr;
      @(posedge pclk);
      write_end = $time;
      #100;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
    end
  endtask

  task automatic busy_now(output busy);
    begin
      apb(1'b0, 12'h004, 32'd0);
      busy = rd_data[0];
    end
  endtask

  // write with the expected error, the model follows accepted writes
  task automatic write_reg(input [11:0] addr, input [31:0] data);
    reg expected;
    reg busy;
    begin
      busy = dut.commit_req || dut.commit_ack_sync;
      expected = expect_error(1'b1, addr, data, busy);
      apb(1'b1, addr, data);
      check(rd_err === expected, "write error response");
      if (!expected)
        model_write(addr, data);
    end
  endtask

  task automatic read_reg(input [11:0] addr);
    reg expected;
    begin
      expected = expect_error(1'b0, addr, 32'd0, 1'b0);
      apb(1'b0, addr, 32'd0);
      check(rd_err === expected, "read error response");
      if (addr != 12'h004 && addr != 12'h008 && addr != 12'h00C)
        check(rd_data === model_read(addr), "read data");
    end
  endtask

  task automatic read_all;
    integer lane;
    begin
      read_reg(12'h000);
      read_reg(12'h010);
      read_reg(12'h014);
      for (lane = 0; lane < 4; lane = lane + 1) begin
        read_reg(12'h100 + 32 * lane);
        read_reg(12'h104 + 32 * lane);
        read_reg(12'h108 + 32 * lane);
        read_reg(12'h10C + 32 * lane);
        read_reg(12'h110 + 32 * lane);
      end
    end
  endtask

  // random configuration with at most three members in a group
  task automatic stage_random;
    integer lane;
    reg [11:0] ctrl;
    reg [3:0]  member;
    begin
      ctrl = $random;
      member = field(ctrl, 0) & field(ctrl, 1);
      if (member == 4'hF && (field(ctrl, 2) == 4'h0 || field(ctrl, 2) == 4'hF))
        ctrl[1] = 1'b0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        write_reg(12'h100 + 32 * lane, {29'd0, ctrl[3*lane +: 3]});
        write_reg(12'h104 + 32 * lane, $random);
        write_reg(12'h108 + 32 * lane, $random & 32'h0F0F);
        write_reg(12'h10C + 32 * lane, $unsigned($random) % 241);
        write_reg(12'h110 + 32 * lane, $random & 32'hFFFF);
      end
      write_reg(12'h014, $random & 32'hFF);
    end
  endtask

  // monitors: shadows move on clk_q edges only, one commit pulse per load,
  // restart_q and the seed lanes as the interface's commit rules give them
  reg [SHADOW_BITS-1:0] shadow_before;
  integer               restarts_seen = 0;
  integer               forms_seen = 0;
  integer               loads = 0;
  time                  load_time = 0;
  reg                   loaded_before = 1'b0;
  reg                   allowed_on = 1'b0;
  reg [SHADOW_BITS-1:0] allowed_a;
  reg [SHADOW_BITS-1:0] allowed_b;

  function automatic [3:0] members_of(input [SHADOW_BITS-1:0] value, input group);
    members_of = value[275:272] & value[271:268] & (group ? value[267:264] : ~value[267:264]);
  endfunction

  function automatic [3:0] restart_of(input [SHADOW_BITS-1:0] old_value, input [SHADOW_BITS-1:0] new_value);
    integer g;
    integer j;
    reg [3:0] old_members;
    reg [3:0] new_members;
    begin
      restart_of = old_value[275:272] ^ new_value[275:272];
      for (g = 0; g < 2; g = g + 1) begin
        old_members = members_of(old_value, g);
        new_members = members_of(new_value, g);
        for (j = 0; j < 4; j = j + 1)
          if (old_members != new_members && (old_members[j] || new_members[j]))
            restart_of[j] = 1'b1;
      end
    end
  endfunction

  // lowest-numbered member of each group that had none, one-hot
  function automatic [7:0] seed_of(input [SHADOW_BITS-1:0] old_value, input [SHADOW_BITS-1:0] new_value);
    integer g;
    integer j;
    reg [3:0] new_members;
    begin
      seed_of = 8'd0;
      for (g = 0; g < 2; g = g + 1) begin
        new_members = members_of(new_value, g);
        if (members_of(old_value, g) == 4'd0)
          for (j = 3; j >= 0; j = j - 1)
            if (new_members[j])
              seed_of[4*g +: 4] = 4'd1 << j;
      end
    end
  endfunction

  reg [7:0] seed_before;
  reg       load_before;
  reg       loaded = 1'b0;
  reg [7:0] seed_mid = 8'd0;
  reg       reset_mid = 1'b0;

  always @(posedge clk_car) begin
    shadow_before = shadow;
    seed_before = {seed_lane1, seed_lane0};
    load_before = dut.load === 1'b1 && rst_car_n === 1'b1;
    #1;
    if (clk_q === 1'b1)
      loaded = load_before;
    if (shadow !== shadow_before) begin
      check(clk_q === 1'b1, "shadows changed on a clk_car edge that is not a clk_q edge");
      if (rst_car_n)
        check(loaded === 1'b1, "shadows changed without a load");
    end
    if (clk_q !== 1'b1) begin
      seed_mid = seed_before;
      reset_mid = !rst_car_n;
    end else begin
      if (loaded === 1'b1) begin
        loads = loads + 1;
        load_time = $time - 1;
        check(loaded_before === 1'b0, "load in two consecutive clk_q cycles");
        check(restart_q === restart_of(shadow_before, shadow), "restart_q");
        check(seed_before === seed_of(shadow_before, shadow), "seed lanes at the loading edge");
        if (!reset_mid)
          check(seed_mid === seed_before, "seed lanes changed within the clk_q cycle");
        if (restart_q != 4'd0)
          restarts_seen = restarts_seen + 1;
        if (seed_before != 8'd0)
          forms_seen = forms_seen + 1;
      end else begin
        check(restart_q === 4'd0, "restart_q without a load");
        if (rst_car_n && !reset_mid)
          check(seed_before === 8'd0 && seed_mid === 8'd0, "seed lanes without a load");
      end
      loaded_before = loaded;
      if (allowed_on && rst_car_n)
        check(shadow === allowed_a || shadow === allowed_b, "shadows hold a configuration never staged");
    end
  end

  // handshake length as COMMIT shows it
  integer latency_ps;
  integer car_reset_pending = 0;
  integer car_reset_loaded = 0;
  integer latency_min = 1000000;
  integer latency_max = 0;
  integer busy_min = 1000;
  integer busy_max = 0;
  integer busy_cycles = 0;

  always @(posedge pclk) begin
    if (dut.busy === 1'b1)
      busy_cycles = busy_cycles + 1;
    else if (busy_cycles > 0) begin
      if (rst_p_n && rst_car_n && busy_cycles < busy_min)
        busy_min = busy_cycles;
      if (rst_p_n && rst_car_n && busy_cycles > busy_max)
        busy_max = busy_cycles;
      busy_cycles = 0;
    end
  end

  // commit and wait for the end of the handshake
  task automatic commit_and_wait(input expect_load);
    integer loads_before;
    integer polls;
    reg     busy;
    time    write_time;
    begin
      loads_before = loads;
      write_reg(12'h004, 32'd1);
      write_time = write_end;
      busy_now(busy);
      if (expect_load)
        check(busy === 1'b1, "COMMIT not busy after the commit write");
      polls = 0;
      while (busy && polls < 40) begin
        busy_now(busy);
        polls = polls + 1;
      end
      check(!busy, "commit handshake never ended");
      check(loads - loads_before == (expect_load ? 1 : 0), "number of loads per commit");
      if (expect_load) begin
        latency_ps = load_time - write_time;
        if (latency_ps < latency_min)
          latency_min = latency_ps;
        if (latency_ps > latency_max)
          latency_max = latency_ps;
        check(load_time - write_time >= 3 * Q_PS, "commit took effect earlier than 3 clk_q cycles");
        check(load_time - write_time <= 8 * Q_PS + 2 * PCLK_PS, "commit took effect later than 8 clk_q plus 2 pclk cycles");
        check(shadow === staged_shadow(0), "shadows differ from the staged words");
      end
    end
  endtask

  task automatic pclk_cycles(input integer count);
    integer k;
    begin
      for (k = 0; k < count; k = k + 1)
        @(posedge pclk);
      #100;
    end
  endtask

  task automatic q_cycles(input integer count);
    integer k;
    begin
      k = 0;
      while (k < count) begin
        @(posedge clk_car);
        if (clk_q)
          k = k + 1;
      end
      #100;
    end
  endtask

  // tests
  integer i;
  integer d;
  integer lane;
  integer loads_before;
  reg     busy;
  reg [SHADOW_BITS-1:0] old_shadow;
  reg [SHADOW_BITS-1:0] new_shadow;
  reg [11:0] bad_addresses [0:11];

  initial begin
    model_reset;

    // an access held in its access phase over the APB reset completes in the
    // first cycle after the release
    pclk_cycles(3);
    rst_car_n = 1'b1;
    @(posedge pclk);
    #100;
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = 12'h000;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    for (i = 0; i < 3; i = i + 1) begin
      check(pready === 1'b0, "pready high during reset");
      @(posedge pclk);
      #100;
    end
    rst_p_n = 1'b1;
    check(pready === 1'b1, "pready low after the release");
    #(PCLK_PS - 200);
    check(prdata === 32'h494E_5301 && pslverr === 1'b0, "first access after release");
    @(posedge pclk);
    #100;
    psel = 1'b0;
    penable = 1'b0;

    // a write in the first cycle after a release is kept
    rst_p_n = 1'b0;
    pclk_cycles(4);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = 12'h164;
    pwdata = 32'h0BAD_F00D;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    rst_p_n = 1'b1;
    @(posedge pclk);
    #100;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    model_write(12'h164, 32'h0BAD_F00D);
    read_reg(12'h164);

    // reset values
    rst_p_n = 1'b0;
    pclk_cycles(4);
    rst_p_n = 1'b1;
    model_reset;
    read_all;
    read_reg(12'h004);
    check(rd_data === 32'd0, "COMMIT reset value");
    read_reg(12'h008);
    check(rd_data === 32'd0, "STATUS reset value");
    read_reg(12'h00C);
    check(rd_data === 32'd0, "OVERFLOW reset value");
    check(shadow === {SHADOW_BITS{1'b0}}, "shadows after rst_car_n");

    // register map
    for (i = 0; i < 3; i = i + 1) begin
      write_reg(12'h010, i == 0 ? 32'hFFFF_FFFF : $random);
      write_reg(12'h014, i == 0 ? 32'hFFFF_FFFF : $random);
      for (lane = 0; lane < 4; lane = lane + 1) begin
        write_reg(12'h100 + 32 * lane, i == 0 ? 32'hFFFF_FFFF : $random);
        write_reg(12'h104 + 32 * lane, i == 0 ? 32'hFFFF_FFFF : $random);
        write_reg(12'h108 + 32 * lane, i == 0 ? 32'hFFFF_FFFF : $random);
        write_reg(12'h10C + 32 * lane, i == 0 ? 32'hFFFF_FF00 + 8'd240 : $unsigned($random) % 241);
        write_reg(12'h110 + 32 * lane, i == 0 ? 32'hFFFF_FFFF : $random);
      end
      read_all;
    end
    write_reg(12'h010, 32'd0);

    // read-only registers ignore writes without an error
    write_reg(12'h000, 32'h1234_5678);
    write_reg(12'h008, 32'hFFFF_FFFF);
    read_reg(12'h000);

    // back-to-back write and read
    @(posedge pclk);
    #100;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = 12'h130;
    pwdata = 32'h0000_5A5A;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    @(posedge pclk);
    #100;
    model_write(12'h130, 32'h0000_5A5A);
    penable = 1'b0;
    pwrite = 1'b0;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    #(PCLK_PS - 200);
    check(prdata === 32'h0000_5A5A && pslverr === 1'b0, "back-to-back read after write");
    @(posedge pclk);
    #100;
    psel = 1'b0;
    penable = 1'b0;

    // unmapped addresses: reads give 0 with an error, writes change nothing
    bad_addresses[0] = 12'h018;
    bad_addresses[1] = 12'h0FC;
    bad_addresses[2] = 12'h002;
    bad_addresses[3] = 12'h114;
    bad_addresses[4] = 12'h118;
    bad_addresses[5] = 12'h11C;
    bad_addresses[6] = 12'h180;
    bad_addresses[7] = 12'hFFC;
    bad_addresses[8] = 12'h105;
    bad_addresses[9] = 12'h17C;
    bad_addresses[10] = 12'h200;
    bad_addresses[11] = 12'h904;
    for (i = 0; i < 12; i = i + 1) begin
      read_reg(bad_addresses[i]);
      check(rd_err === 1'b1 && rd_data === 32'd0, "unmapped read");
      write_reg(bad_addresses[i], 32'hFFFF_FFFF);
      check(rd_err === 1'b1, "unmapped write");
    end
    read_all;

    // hold-back limit
    write_reg(12'h12C, 32'd240);
    check(rd_err === 1'b0, "hold-back 240 accepted");
    write_reg(12'h12C, 32'd241);
    check(rd_err === 1'b1, "hold-back 241 refused");
    write_reg(12'h12C, 32'd255);
    check(rd_err === 1'b1, "hold-back 255 refused");
    write_reg(12'h12C, 32'hFFFF_FF10);
    check(rd_err === 1'b0, "hold-back with upper bits accepted");
    read_reg(12'h12C);
    write_reg(12'h16C, 32'd0);
    read_reg(12'h16C);

    // commit of the staged words
    stage_random;
    commit_and_wait(1'b1);

    // a commit while busy is refused and has no effect
    loads_before = loads;
    write_reg(12'h004, 32'd1);
    check(rd_err === 1'b0, "commit accepted");
    write_reg(12'h004, 32'd1);
    check(rd_err === 1'b1, "commit while busy refused");
    busy_now(busy);
    while (busy)
      busy_now(busy);
    check(loads - loads_before == 1, "refused commit loaded the shadows");

    // writing 0 to COMMIT does nothing
    loads_before = loads;
    write_reg(12'h004, 32'd0);
    check(rd_err === 1'b0, "COMMIT write of 0");
    busy_now(busy);
    check(busy === 1'b0 && loads == loads_before, "COMMIT write of 0 started a commit");

    // more than three enabled, bonded lanes in one group
    write_reg(12'h100, 32'd3);
    write_reg(12'h120, 32'd3);
    write_reg(12'h140, 32'd3);
    write_reg(12'h160, 32'd3);
    check(expect_error(1'b1, 12'h004, 32'd1, 1'b0) === 1'b1, "bench: four members in group 0");
    commit_and_wait(1'b0);
    for (lane = 0; lane < 4; lane = lane + 1)
      write_reg(12'h100 + 32 * lane, 32'd7);
    commit_and_wait(1'b0);
    write_reg(12'h160, 32'd2);
    commit_and_wait(1'b1);
    write_reg(12'h160, 32'd3);
    commit_and_wait(1'b1);
    write_reg(12'h160, 32'd1);
    commit_and_wait(1'b1);

    // restart and seeding pulses over random configurations
    for (i = 0; i < 40; i = i + 1) begin
      stage_random;
      commit_and_wait(1'b1);
    end
    write_reg(12'h100, 32'd0);
    commit_and_wait(1'b1);
    write_reg(12'h100, 32'd0);
    commit_and_wait(1'b1);

    // presetn alone in each cycle of a handshake
    for (d = 0; d < 12; d = d + 1) begin
      old_shadow = shadow;
      stage_random;
      new_shadow = staged_shadow(0);
      allowed_a = old_shadow;
      allowed_b = new_shadow;
      allowed_on = 1'b1;
      loads_before = loads;
      write_reg(12'h004, 32'd1);
      if (d > 0)
        pclk_cycles(d - 1);
      if (d == 3)
        drop = 4'b0110;
      rst_p_n = 1'b0;
      pclk_cycles(1);
      drop = 4'd0;
      pclk_cycles(3);
      rst_p_n = 1'b1;
      model_reset;
      pclk_cycles(40);
      busy_now(busy);
      check(busy === 1'b0, "handshake busy after presetn");
      check(loads - loads_before <= 1, "more than one load after presetn");
      if (d >= 3)
        check(shadow === new_shadow, "commit lost although loaded loads_before presetn");
      read_reg(12'h00C);
      check(rd_data === 32'd0, "OVERFLOW after presetn");
      read_all;
      allowed_on = 1'b0;
    end
    stage_random;
    commit_and_wait(1'b1);

    // rst_car_n alone in each clk_q cycle of a handshake
    for (d = -2; d < 12; d = d + 1) begin
      stage_random;
      new_shadow = staged_shadow(0);
      drop = 4'b1000;
      @(posedge clk_car);
      #100;
      drop = 4'd0;
      pclk_cycles(4);
      loads_before = loads;
      if (d == -2) begin
        q_cycles(1);
        rst_car_n = 1'b0;
      end
      write_reg(12'h004, 32'd1);
      if (d >= 0)
        q_cycles(d);
      if (d == -1 || d >= 0) begin
        @(posedge clk_car);
        #100;
        rst_car_n = 1'b0;
      end
      i = loads - loads_before;
      q_cycles(1);
      check(shadow === {SHADOW_BITS{1'b0}}, "shadows not cleared by rst_car_n");
      q_cycles(3);
      check(shadow === {SHADOW_BITS{1'b0}}, "shadows not cleared by rst_car_n");
      @(posedge clk_car);
      #100;
      rst_car_n = 1'b1;
      pclk_cycles(30);
      busy_now(busy);
      check(busy === 1'b0, "handshake busy after rst_car_n");
      if (i == 0)
        car_reset_pending = car_reset_pending + 1;
      else
        car_reset_loaded = car_reset_loaded + 1;
      if (i == 0)
        check(shadow === new_shadow, "commit in flight not applied after rst_car_n");
      else
        check(shadow === {SHADOW_BITS{1'b0}}, "commit loaded before rst_car_n loaded again");
      read_reg(12'h00C);
      check(rd_data === 32'h8, "overflow flag lost over rst_car_n");
      write_reg(12'h00C, 32'h8);
      stage_random;
      commit_and_wait(1'b1);
    end

    // overflow flags and interrupt
    write_reg(12'h010, 32'd0);
    pclk_cycles(10);
    read_reg(12'h00C);
    check(rd_data === 32'd0, "OVERFLOW clear");
    @(posedge clk_car);
    #100;
    drop = 4'b0100;
    @(posedge clk_car);
    #100;
    drop = 4'd0;
    pclk_cycles(3);
    read_reg(12'h00C);
    check(rd_data === 32'h4, "overflow flag within 4 pclk cycles");
    check(irq === 1'b0, "irq while disabled");
    write_reg(12'h010, 32'h3);
    check(irq === 1'b0, "irq from another flag's enable");
    write_reg(12'h010, 32'h4);
    check(irq === 1'b1, "irq with flag and enable");
    write_reg(12'h00C, 32'h3);
    pclk_cycles(8);
    read_reg(12'h00C);
    check(rd_data === 32'h4, "W1C of other bits cleared the flag");
    write_reg(12'h00C, 32'h4);
    pclk_cycles(6);
    read_reg(12'h00C);
    check(rd_data === 32'd0, "clear reads back within 8 pclk cycles");
    check(irq === 1'b0, "irq after clear");

    // a drop in the clk_car cycle of the clear leaves the flag set
    @(posedge clk_car);
    #100;
    drop = 4'b0001;
    @(posedge clk_car);
    #100;
    drop = 4'd0;
    pclk_cycles(4);
    fork
      write_reg(12'h00C, 32'h1);
      begin
        @(posedge dut.clear_rise[0]);
        drop = 4'b0001;
        @(posedge clk_car);
        #100;
        drop = 4'd0;
      end
    join
    pclk_cycles(8);
    read_reg(12'h00C);
    check(rd_data === 32'h1, "drop with the clear was lost");
    write_reg(12'h00C, 32'h1);
    pclk_cycles(8);
    read_reg(12'h00C);
    check(rd_data === 32'd0, "second clear");

    // status crossing
    lane_lock = 4'b0101;
    lane_clamp = 4'b1010;
    pclk_cycles(3);
    read_reg(12'h008);
    check(rd_data === 32'h0000_0A05, "STATUS");
    lane_lock = 4'b1010;
    lane_clamp = 4'b0101;
    pclk_cycles(3);
    read_reg(12'h008);
    check(rd_data === 32'h0000_050A, "STATUS");

    $display("apb: %0d checks, %0d errors, %0d loads, %0d with restarts, %0d with seeding",
             checks, errors, loads, restarts_seen, forms_seen);
    $display("apb: commit write to load %0d to %0d ps, COMMIT busy %0d to %0d pclk cycles",
             latency_min, latency_max, busy_min, busy_max);
    $display("apb: rst_car_n over a handshake %0d times before and %0d times after the load",
             car_reset_pending, car_reset_loaded);
    check(busy_min >= 5, "COMMIT busy for less than five pclk cycles");
    if (errors == 0 && restarts_seen > 10 && forms_seen > 5 && car_reset_pending > 2 && car_reset_loaded > 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
