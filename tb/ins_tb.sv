// Self-checking top-level testbench of ins_top, one run per +test=NAME
`timescale 1ns/1ps

module ins_tb;

  localparam int INPUT_MAX = 1 << 17;
  localparam int SYMBOL_MAX = 1 << 16;
  localparam int APB_MAX = 4096;
  localparam int POSITION_MOD = 1 << 14;
  localparam int ERROR_PRINT_MAX = 30;

  // APB register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_BOND = 12'h014;
  localparam logic [11:0] ADDR_LANE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h494E_5301;
  localparam logic [31:0] RATE_RESET = 32'h1199_999A;

  // lane states of the stream checker
  localparam int MODE_OFF = 0;
  localparam int MODE_FRESH = 1;
  localparam int MODE_RUN = 2;
  localparam int MODE_EITHER = 3;
  localparam int MODE_RECOVER = 4;

  // ports
  logic clk_s = 1'b0;
  logic rst_div_n = 1'b0;
  logic rst_s_n = 1'b0;
  logic rst_car_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_valid = 1'b0;
  wire [95:0] m_axis_tdata;
  wire [11:0] m_axis_tkeep;
  wire [35:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ins_top dut (
    .clk_s(clk_s),
    .rst_div_n(rst_div_n),
    .rst_s_n(rst_s_n),
    .rst_car_n(rst_car_n),
    .rst_q_n(rst_q_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string period_clock;
  int seed;
  real period_ns;
  real clk_s_high;
  real clk_s_low;
  int errors = 0;

  // loop bounds kept in variables, so that Verilator doesn't unroll the checker
  int lanes = 4;
  int groups = 6;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_PRINT_MAX)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // case data
  logic [31:0] input_mem [INPUT_MAX];
  int input_len;
  logic [43:0] apb_mem [APB_MAX];
  int apb_len;
  logic [31:0] expect_mem [4 * SYMBOL_MAX];
  int expect_len [4];
  int expect_base [4];

  // second segment of a regrouping case: the gap's bounds, then each lane's symbols before it
  logic [43:0] apb2_mem [APB_MAX];
  int apb2_len;
  logic [31:0] segment_mem [6];
  bit has_segment;

  // a gap of smp_valid in the case: its bounds, then each lane's symbols before it
  logic [31:0] gap_mem [6];
  bit has_gap;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    string path;
    dir = {"tests/cases/", name, "/"};
    for (int n = 0; n < INPUT_MAX; n++)
      input_mem[n] = 32'hFFFF_FFFF;
    for (int n = 0; n < APB_MAX; n++)
      apb_mem[n] = 44'hFFF_FFFF_FFFF;
    for (int n = 0; n < 4 * SYMBOL_MAX; n++)
      expect_mem[n] = 32'hFFFF_FFFF;

    path = {dir, "input.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, input_mem);
    input_len = 0;
    while (input_len < INPUT_MAX && input_mem[input_len] != 32'hFFFF_FFFF)
      input_len = input_len + 1;
    if (input_len == 0 || input_len == INPUT_MAX)
      fail($sformatf("%s holds %0d samples", path, input_len));

    path = {dir, "apb.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, apb_mem);
    apb_len = 0;
    while (apb_len < APB_MAX && apb_mem[apb_len] != 44'hFFF_0000_0000 && apb_mem[apb_len] != 44'hFFF_FFFF_FFFF)
      apb_len = apb_len + 1;
    if (apb_len == APB_MAX || apb_mem[apb_len] != 44'hFFF_0000_0000)
      fail({path, " has no FFF00000000 terminator"});
    if (apb_len == 0 || apb_mem[apb_len - 1][43:32] != ADDR_COMMIT || apb_mem[apb_len - 1][0] != 1'b1)
      fail({path, " does not end with a COMMIT write"});

    for (int lane = 0; lane < lanes; lane++) begin
      path = {dir, $sformatf("expected_lane%0d.hex", lane)};
      if (!file_exists(path)) begin
        fail({"missing ", path});
        finish_run();
      end
      $readmemh(path, expect_mem, lane * SYMBOL_MAX);
      expect_len[lane] = 0;
      while (expect_len[lane] < SYMBOL_MAX && expect_mem[lane * SYMBOL_MAX + expect_len[lane]] != 32'hFFFF_FFFF)
        expect_len[lane] = expect_len[lane] + 1;
    end
    for (int lane = 0; lane < lanes; lane++)
      expect_base[lane] = 0;

    has_segment = file_exists({dir, "segment.hex"});
    apb2_len = 0;
    if (has_segment) begin
      for (int n = 0; n < APB_MAX; n++)
        apb2_mem[n] = 44'hFFF_FFFF_FFFF;
      for (int n = 0; n < 6; n++)
        segment_mem[n] = 32'hFFFF_FFFF;
      $readmemh({dir, "segment.hex"}, segment_mem);
      path = {dir, "apb2.hex"};
      if (!file_exists(path)) begin
        fail({"missing ", path});
        finish_run();
      end
      $readmemh(path, apb2_mem);
      while (apb2_len < APB_MAX && apb2_mem[apb2_len] != 44'hFFF_0000_0000 && apb2_mem[apb2_len] != 44'hFFF_FFFF_FFFF)
        apb2_len = apb2_len + 1;
      if (apb2_len == 0 || apb2_mem[apb2_len - 1][43:32] != ADDR_COMMIT)
        fail({path, " does not end with a COMMIT write"});
      if (segment_mem[5] == 32'hFFFF_FFFF || segment_mem[1] % 4 != 0 || segment_mem[1] <= segment_mem[0])
        fail("segment.hex needs the gap (second start a multiple of 4) and four symbol counts");
    end

    has_gap = file_exists({dir, "gap.hex"});
    if (has_gap) begin
      for (int n = 0; n < 6; n++)
        gap_mem[n] = 32'hFFFF_FFFF;
      $readmemh({dir, "gap.hex"}, gap_mem);
      if (gap_mem[5] == 32'hFFFF_FFFF || gap_mem[0] % 4 != 0 || gap_mem[1] <= gap_mem[0])
        fail("gap.hex needs the gap (start a multiple of 4) and four symbol counts");
    end

    $display("case %s: %0d samples, %0d APB writes, symbols %0d %0d %0d %0d", name, input_len, apb_len,
             expect_len[0], expect_len[1], expect_len[2], expect_len[3]);
  endtask

  // clocks
  real pclk_phase_ns = 3.271;

  // scan_clk runs in every functional run but the workload, whose activity gives power
  real scan_phase_ns = 1.713;
  bit scan_clock_on = 1'b0;

  // In test mode scan_clk copies pclk, so the APB transactor keeps its timing
  // while pclk_root is scan_clk.
  bit scan_follows_pclk = 1'b0;

  task automatic start_clocks();
    int period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_s_high = (period_ps / 2) / 1000.0;
    clk_s_low = (period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(clk_s_low);
        clk_s = 1'b1;
        #(clk_s_high);
        clk_s = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
      begin
        #(scan_phase_ns);
        while (scan_clock_on && !scan_follows_pclk) begin
          scan_clk = 1'b1;
          #5.0;
          scan_clk = 1'b0;
          #5.0;
        end
        while (scan_clock_on) begin
          @(pclk);
          scan_clk = pclk;
        end
      end
    join_none
  endtask

  // clk_s edge bookkeeping
  // The bench derives clk_car and clk_q from its own rst_div_n release: E0 is the
  // first clk_s edge that samples rst_div_n high, clk_q rises at E4, E8, ...
  int edge_index = -1;
  bit div_want = 1'b0;
  bit div_on_any_edge = 1'b0;
  int q_count = 0;
  real q_edge_time = 0.0;
  bit rst_q_at_edge = 1'b0;
  int q_assert_edges = 0;
  int q_release_edges = 0;

  always @(posedge clk_s)
    rst_q_at_edge <= rst_q_n;

  // sample feed
  bit test_samples = 1'b0;
  bit feed_request = 1'b0;
  bit feeding = 1'b0;
  int feed_index = 0;
  int feed_from = 0;
  int feed_limit = 0;

  // stream handshake
  bit ready_default = 1'b1;
  int stall_request = 0;
  int stall_left = 0;
  int ready_rise_edge = 0;
  int ready_random_pct = 0;

  // stream snapshot for the stability checks
  logic [95:0] held_tdata;
  logic [11:0] held_tkeep;
  logic [35:0] held_tuser;
  bit hold_pending = 1'b0;
  logic [95:0] last_tdata;
  logic [11:0] last_tkeep;
  logic [35:0] last_tuser;
  logic last_tvalid = 1'b0;

  always @(negedge clk_s) begin
    bit next_q;
    bit this_q;

    // edge just past, where an edge due on the first one that samples rst_div_n low still occurs
    this_q = (edge_index + 1 >= 4) && ((edge_index + 1) % 4 == 0);
    edge_index = rst_div_n ? edge_index + 1 : -1;
    if (this_q) begin
      q_count = q_count + 1;
      q_edge_time = $realtime - clk_s_high;
      if (rst_q_at_edge) begin
        q_assert_edges = 0;
        if (q_release_edges < 1000)
          q_release_edges = q_release_edges + 1;
      end else begin
        q_release_edges = 0;
        q_assert_edges = q_assert_edges + 1;
      end
      drive_ready();
    end

    // outputs move only on clk_q edges, except under the asynchronous stream reset
    if (!this_q && rst_q_n && rst_q_at_edge && q_count > 0 && !test_mode) begin
      if (m_axis_tvalid !== last_tvalid || m_axis_tdata !== last_tdata || m_axis_tkeep !== last_tkeep ||
          m_axis_tuser !== last_tuser)
        fail($sformatf("stream outputs changed on clk_s edge %0d, not a clk_q edge", edge_index));
    end
    last_tvalid = m_axis_tvalid;
    last_tdata = m_axis_tdata;
    last_tkeep = m_axis_tkeep;
    last_tuser = m_axis_tuser;

    // divider reset, asserted only where the next edge is not a clk_car edge unless a run asks for any edge
    if (!div_want && rst_div_n && ((edge_index + 1) % 2 == 0) && !div_on_any_edge)
      rst_div_n = 1'b1;
    else
      rst_div_n = div_want;

    // next edge
    next_q = (edge_index + 1 >= 4) && ((edge_index + 1) % 4 == 0);
    if (next_q)
      sample_stream();

    // sample for the next edge
    if (!feeding && feed_request && next_q) begin
      feeding = 1'b1;
      feed_request = 1'b0;
      feed_index = feed_from;
    end
    if (feeding) begin
      smp_valid = input_mem[feed_index][24];
      smp_q = input_mem[feed_index][23:12];
      smp_i = input_mem[feed_index][11:0];
      feed_index = feed_index + 1;
      if (feed_index >= feed_limit)
        feeding = 1'b0;
    end else begin
      smp_valid = test_samples;
      smp_q = 12'($urandom);
      smp_i = 12'($urandom);
    end
  end

  // stream outputs move only just after a clk_s edge, never in the middle of a clk_s cycle
  logic [144:0] stream_after_rise;

  always @(posedge clk_s) begin
    #0.05;
    stream_after_rise = {m_axis_tvalid, m_axis_tkeep, m_axis_tuser, m_axis_tdata};
  end

  // In test mode every root is scan_clk, so the stream moves only just after a
  // scan_clk edge, while clk_s keeps running.
  logic [144:0] stream_after_scan;
  real scan_rise_time = 0.0;
  bit scan_checking = 1'b0;
  int scan_beats = 0;

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
    #0.05;
    if (scan_checking && stream_after_scan[144] && m_axis_tready)
      scan_beats = scan_beats + 1;
    stream_after_scan = {m_axis_tvalid, m_axis_tkeep, m_axis_tuser, m_axis_tdata};
  end

  always @(posedge clk_s) begin
    #0.05;
    if (scan_checking && $realtime - scan_rise_time > 0.1 &&
        {m_axis_tvalid, m_axis_tkeep, m_axis_tuser, m_axis_tdata} !== stream_after_scan)
      fail($sformatf("stream outputs changed on a clk_s edge in test mode, %0.3f ns after scan_clk rose",
                     $realtime - scan_rise_time));
  end

  always @(negedge clk_s) begin
    #0.05;
    if (rst_q_n && rst_q_at_edge && q_count > 0 && !test_mode &&
        {m_axis_tvalid, m_axis_tkeep, m_axis_tuser, m_axis_tdata} !== stream_after_rise)
      fail($sformatf("stream outputs changed after the falling clk_s edge that follows edge %0d", edge_index));
  end

  task automatic drive_ready();
    if (stall_left > 0) begin
      m_axis_tready = 1'b0;
      stall_left = stall_left - 1;
      if (stall_left == 0)
        ready_rise_edge = q_count + 2;
    end else if (stall_request > 0) begin
      m_axis_tready = 1'b0;
      stall_left = stall_request - 1;
      stall_request = 0;
      if (stall_left == 0)
        ready_rise_edge = q_count + 2;
    end else if (ready_random_pct > 0) begin
      m_axis_tready = ($urandom % 100) >= ready_random_pct;
    end else begin
      m_axis_tready = ready_default;
    end
  endtask

  // configuration as the bench models it
  logic [31:0] reg_ctrl [4];
  logic [31:0] reg_rate [4];
  logic [31:0] reg_gain [4];
  logic [31:0] reg_holdback [4];
  logic [31:0] reg_lock [4];
  logic [31:0] reg_bond;
  logic [31:0] reg_irq_en;
  real irq_en_time = 0.0;
  logic [31:0] run_ctrl [4];
  logic [31:0] run_rate [4];
  logic [31:0] run_gain [4];
  logic [31:0] run_holdback [4];
  logic [31:0] run_lock [4];
  logic [31:0] run_bond;

  task automatic registers_reset();
    for (int lane = 0; lane < lanes; lane++) begin
      reg_ctrl[lane] = 0;
      reg_rate[lane] = RATE_RESET;
      reg_gain[lane] = 0;
      reg_holdback[lane] = 0;
      reg_lock[lane] = 0;
    end
    reg_bond = 0;
    reg_irq_en = 0;
    irq_en_time = $realtime;
  endtask

  // every RW register back to its reset value, through the bus
  task automatic write_reset_values();
    apb_write(ADDR_IRQ_EN, 32'h0);
    apb_write(ADDR_BOND, 32'h0);
    for (int lane = 0; lane < lanes; lane++) begin
      logic [11:0] base;
      base = ADDR_LANE + 12'(lane * 32);
      apb_write(base + 12'h000, 32'h0);
      apb_write(base + 12'h004, RATE_RESET);
      apb_write(base + 12'h008, 32'h0);
      apb_write(base + 12'h00C, 32'h0);
      apb_write(base + 12'h010, 32'h0);
    end
  endtask

  task automatic shadows_reset();
    for (int lane = 0; lane < lanes; lane++) begin
      run_ctrl[lane] = 0;
      run_rate[lane] = RATE_RESET;
      run_gain[lane] = 0;
      run_holdback[lane] = 0;
      run_lock[lane] = 0;
    end
    run_bond = 0;
  endtask

  function automatic bit lane_enabled(input int lane);
    return run_ctrl[lane][0];
  endfunction

  // group of a lane in the running configuration: 0 or 1 when bonded, 2 + lane when alone
  function automatic int group_of(input logic [31:0] ctrl, input int lane);
    if (ctrl[0] && ctrl[1])
      return ctrl[2] ? 1 : 0;
    return 2 + lane;
  endfunction

  function automatic int run_group(input int lane);
    return group_of(run_ctrl[lane], lane);
  endfunction

  function automatic bit same_group(input int a, input int b);
    return lane_enabled(a) && lane_enabled(b) && run_group(a) == run_group(b);
  endfunction

  function automatic bit staged_refused();
    int count [2];
    count[0] = 0;
    count[1] = 0;
    for (int lane = 0; lane < lanes; lane++)
      if (reg_ctrl[lane][0] && reg_ctrl[lane][1])
        count[reg_ctrl[lane][2]] = count[reg_ctrl[lane][2]] + 1;
    return count[0] > 3 || count[1] > 3;
  endfunction

  // stream checker state
  int mode [4];
  bit exact [4];
  int last_position [4];
  bit last_drop [4];
  int delivered [4];
  int grace_edge [4];
  int either_deadline [4];
  int drop_count [4];
  int gap_start [4];
  int first_drop_position [4];
  longint position_sum [4];
  longint position_square [4];
  int recover_position [6];
  int holdback_before [4];
  int last_count [4];
  bit gap_allowed [4];
  bit allow_drop = 1'b0;
  int beats = 0;
  int last_beat_edge = 0;
  int pair_edge = -1;
  int window_first = -1;
  int window_symbols = 0;
  int window_beats = 0;

  function automatic int full_position(input int lane, input int position);
    int step;
    if (last_position[lane] < 0)
      return position;
    step = (position - last_position[lane]) & (POSITION_MOD - 1);
    if (step >= POSITION_MOD / 2)
      step = step - POSITION_MOD;
    return last_position[lane] + step;
  endfunction

  // Symbols a hold-back change leaves out: a raise by k discards k symbols with the
  // entries it repeats, a lowering pairs on at once and leaves out one symbol when the
  // change is odd, since no symbol goes into two entries.
  task automatic check_left_out(input int lane, input int first);
    int old_holdback;
    int new_holdback;
    int wanted;
    old_holdback = holdback_before[lane];
    new_holdback = int'(run_holdback[lane][7:0]);
    wanted = (new_holdback > old_holdback) ? new_holdback - old_holdback : (old_holdback - new_holdback) % 2;
    if (last_count[lane] >= 0 && !allow_drop && first - last_count[lane] - 1 != wanted)
      fail($sformatf("lane %0d: first entry under hold-back %0d begins at count %0d, the last under %0d ended at %0d, so %0d symbols are left out where the pairing rule leaves out %0d",
                     lane, new_holdback, first, old_holdback, last_count[lane], first - last_count[lane] - 1, wanted));
  endtask

  // After a hold-back change in traffic the queue still holds entries written under the
  // old hold-back. They may match the model under it until the first entry under the new one.
  task automatic check_symbols(input int lane, input int position, input logic [47:0] symbols);
    int count;
    logic [23:0] want0;
    logic [23:0] want1;
    if (holdback_before[lane] >= 0) begin
      count = 2 * position + holdback_before[lane] + expect_base[lane];
      if (count + 1 < expect_len[lane] && symbols[23:0] === expect_mem[lane * SYMBOL_MAX + count][23:0] &&
          symbols[47:24] === expect_mem[lane * SYMBOL_MAX + count + 1][23:0]) begin
        last_count[lane] = count + 1;
        return;
      end
      $display("lane %0d: hold-back %0d from position %0d on", lane, run_holdback[lane], position);
      check_left_out(lane, 2 * position + int'(run_holdback[lane][7:0]) + expect_base[lane]);
      holdback_before[lane] = -1;
    end
    count = 2 * position + run_holdback[lane][7:0] + expect_base[lane];
    if (count + 1 >= expect_len[lane]) begin
      fail($sformatf("lane %0d position %0d needs symbol %0d, beyond the model's %0d", lane, position,
                     count + 1, expect_len[lane]));
      return;
    end
    want0 = expect_mem[lane * SYMBOL_MAX + count][23:0];
    want1 = expect_mem[lane * SYMBOL_MAX + count + 1][23:0];
    if (symbols[23:0] !== want0 || symbols[47:24] !== want1)
      fail($sformatf("lane %0d position %0d: symbols %06h %06h, model %06h %06h (counts %0d, %0d)", lane,
                     position, symbols[23:0], symbols[47:24], want0, want1, count, count + 1));
    last_count[lane] = count + 1;
  endtask

  task automatic check_entry(input int lane, input int position, input bit start, input bit drop,
                             input logic [47:0] symbols);
    int full;
    int expected;
    bit fresh;
    int group;

    group = run_group(lane);
    if (mode[lane] == MODE_OFF) begin
      if (q_count > grace_edge[lane])
        fail($sformatf("entry of disabled or reset lane %0d at position %0d", lane, position));
      last_position[lane] = full_position(lane, position);
      return;
    end

    fresh = (position == 0) && start;
    full = full_position(lane, position);
    expected = last_position[lane] + 1;

    case (mode[lane])
      MODE_FRESH: begin
        if (!fresh && !(start && gap_allowed[lane]))
          fail($sformatf("lane %0d: first entry after restart at position %0d start %0b, expected 0 with start", lane,
                         position, start));
        full = position;
        mode[lane] = MODE_RUN;
        gap_allowed[lane] = 1'b0;
      end
      MODE_EITHER: begin
        if (fresh) begin
          full = 0;
          mode[lane] = MODE_RUN;
        end else begin
          if (q_count > either_deadline[lane])
            fail($sformatf("lane %0d: old entry at position %0d after its restart took effect", lane, position));
          if (last_position[lane] >= 0 && full != expected)
            fail($sformatf("lane %0d: position %0d before restart, expected %0d", lane, position, expected));
        end
      end
      MODE_RECOVER: begin
        if (last_position[lane] >= 0 && (full <= last_position[lane] || full - last_position[lane] > POSITION_MOD / 2))
          fail($sformatf("lane %0d: position %0d after reset does not follow %0d", lane, position,
                         last_position[lane]));
        if (recover_position[group] < 0)
          recover_position[group] = full;
        else if (full != recover_position[group])
          fail($sformatf("lane %0d: first position %0d after reset, group's first is %0d", lane, full,
                         recover_position[group]));
        mode[lane] = MODE_RUN;
      end
      default: begin
        if (start)
          fail($sformatf("lane %0d: start flag at position %0d in running traffic", lane, position));
        if (full == expected) begin
          if (drop)
            fail($sformatf("lane %0d: drop flag at position %0d without a gap", lane, position));
        end else if (full > expected && full - expected < POSITION_MOD / 2) begin
          if (!drop)
            fail($sformatf("lane %0d: positions %0d to %0d lost without drop flag", lane, expected, full - 1));
          else if (!allow_drop && !gap_allowed[lane])
            fail($sformatf("lane %0d: positions %0d to %0d dropped where no loss is allowed", lane, expected,
                           full - 1));
          gap_allowed[lane] = 1'b0;
        end else begin
          fail($sformatf("lane %0d: position %0d does not increase from %0d", lane, position, last_position[lane]));
        end
      end
    endcase

    if (drop) begin
      gap_start[lane] = last_position[lane] + 1;
      drop_count[lane] = drop_count[lane] + 1;
      if (first_drop_position[lane] < 0)
        first_drop_position[lane] = full;
    end

    // members delivered at one position carry the same drop flag
    for (int other = 0; other < lanes; other++)
      if (other != lane && same_group(lane, other) && mode[other] == MODE_RUN && mode[lane] == MODE_RUN &&
          last_position[other] == full && last_drop[other] != drop)
        fail($sformatf("lanes %0d and %0d differ in drop flag at position %0d", lane, other, full));

    if (exact[lane])
      check_symbols(lane, full, symbols);

    last_position[lane] = full;
    last_drop[lane] = drop;
    delivered[lane] = delivered[lane] + 1;
    position_sum[lane] = position_sum[lane] + full;
    position_square[lane] = position_square[lane] + longint'(full) * full;
  endtask

  // A lane whose last entry carries the drop flag has read every position from the
  // start of its gap, so its read position counts from there.
  task automatic check_group_spread();
    for (int a = 0; a < lanes; a++)
      for (int b = 0; b < lanes; b++)
        if (a != b && same_group(a, b) && mode[a] == MODE_RUN && mode[b] == MODE_RUN && last_position[a] >= 0 &&
            last_position[b] >= 0 && last_position[a] - last_position[b] > 1 &&
            !(last_drop[a] && gap_start[a] <= last_position[b] + 1))
          fail($sformatf("members %0d and %0d read positions %0d and %0d, more than one apart", a, b,
                         last_position[a], last_position[b]));
  endtask

  function automatic int member_rank(input int lane);
    int rank;
    rank = 0;
    for (int other = 0; other < lane; other++)
      if (same_group(lane, other))
        rank = rank + 1;
    return rank;
  endfunction

  function automatic int group_size(input int lane);
    int size;
    size = 0;
    for (int other = 0; other < lanes; other++)
      if (same_group(lane, other))
        size = size + 1;
    return size;
  endfunction

  function automatic bit group_running(input int lane);
    for (int other = 0; other < lanes; other++)
      if (same_group(lane, other) && mode[other] != MODE_RUN)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_beat(input logic [95:0] tdata, input logic [11:0] tkeep, input logic [35:0] tuser);
    int count;
    int lane [2];
    int position [2];
    int mode_before [2];
    bit running [2];

    if (tkeep == 12'hFFF)
      count = 2;
    else if (tkeep == 12'h03F)
      count = 1;
    else begin
      fail($sformatf("tkeep %03h", tkeep));
      count = 1;
    end
    if (count == 1 && (tdata[95:48] != 0 || tuser[35:18] != 0))
      fail($sformatf("one-entry beat with second half tdata %012h tuser %05h", tdata[95:48], tuser[35:18]));

    for (int e = 0; e < count; e++) begin
      lane[e] = int'(tuser[18 * e + 14 +: 2]);
      position[e] = int'(tuser[18 * e +: 14]);
      mode_before[e] = mode[lane[e]];
      running[e] = group_running(lane[e]);
      check_entry(lane[e], position[e], tuser[18 * e + 16], tuser[18 * e + 17], tdata[48 * e +: 48]);
    end

    // two members of one group in a beat share a position, once both run in it
    if (count == 2 && lane[0] != lane[1] && same_group(lane[0], lane[1]) && position[0] != position[1] &&
        mode[lane[0]] == MODE_RUN && mode[lane[1]] == MODE_RUN && mode_before[0] != MODE_OFF &&
        mode_before[1] != MODE_OFF)
      fail($sformatf("beat carries members %0d and %0d at positions %0d and %0d", lane[0], lane[1], position[0],
                     position[1]));

    // the lower two members of a group are read into one beat
    for (int e = 0; e < count; e++)
      if (mode_before[e] == MODE_RUN && running[e] && group_size(lane[e]) >= 2 && member_rank(lane[e]) < 2) begin
        bit partner;
        partner = 1'b0;
        for (int f = 0; f < count; f++)
          if (f != e && lane[f] != lane[e] && same_group(lane[e], lane[f]) && member_rank(lane[f]) < 2)
            partner = 1'b1;
        if (!partner)
          fail($sformatf("lane %0d position %0d left its group's lower pair in a beat of its own", lane[e],
                         position[e]));
      end

    // edge at which the lower pair of a group of three left
    if (count == 2 && lane[0] != lane[1] && same_group(lane[0], lane[1]) && group_size(lane[0]) == 3)
      pair_edge = q_count + 1;

    check_group_spread();
    beats = beats + 1;
    last_beat_edge = q_count + 1;

    if (window_first >= 0 && q_count + 1 >= window_first && q_count + 1 < window_first + 256) begin
      window_symbols = window_symbols + 2 * count;
      window_beats = window_beats + 1;
    end
  endtask

  task automatic sample_stream();
    // values presented at the coming clk_q edge
    if (test_mode) begin
      hold_pending = 1'b0;
      return;
    end
    // m_axis_tvalid is 0 from the assertion of rst_q_n. At power-up it is judged from the first
    // clk_q edge, since the reset synchronizer holds no known value before it.
    if (!rst_q_n) begin
      if ((q_assert_edges >= 1 || q_release_edges >= 1) && m_axis_tvalid)
        fail("m_axis_tvalid high while the stream is in reset");
      hold_pending = 1'b0;
      return;
    end
    if (q_release_edges <= 2) begin
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high %0d clk_q edges after rst_q_n release", q_release_edges));
      hold_pending = 1'b0;
      return;
    end
    if (hold_pending && (!m_axis_tvalid || m_axis_tdata !== held_tdata || m_axis_tkeep !== held_tkeep ||
                         m_axis_tuser !== held_tuser))
      fail("beat changed or withdrawn while m_axis_tready was low");
    hold_pending = m_axis_tvalid && !m_axis_tready;
    held_tdata = m_axis_tdata;
    held_tkeep = m_axis_tkeep;
    held_tuser = m_axis_tuser;
    if (m_axis_tvalid && m_axis_tready)
      check_beat(m_axis_tdata, m_axis_tkeep, m_axis_tuser);
  endtask

  // stream checker control
  task automatic checker_reset();
    for (int lane = 0; lane < lanes; lane++) begin
      mode[lane] = MODE_OFF;
      exact[lane] = 1'b0;
      last_position[lane] = -1;
      last_drop[lane] = 1'b0;
      delivered[lane] = 0;
      grace_edge[lane] = 0;
      either_deadline[lane] = 0;
      drop_count[lane] = 0;
      gap_start[lane] = 0;
      first_drop_position[lane] = -1;
      position_sum[lane] = 0;
      position_square[lane] = 0;
    end
    for (int g = 0; g < groups; g++)
      recover_position[g] = -1;
    for (int lane = 0; lane < lanes; lane++) begin
      holdback_before[lane] = -1;
      last_count[lane] = -1;
      gap_allowed[lane] = 1'b0;
    end
  endtask

  // APB master
  int p_release_edges = 0;
  int p_assert_edges = 0;
  real apb_done_time = 0.0;

  always @(posedge pclk) begin
    if (presetn) begin
      p_assert_edges <= 0;
      if (p_release_edges < 1000)
        p_release_edges <= p_release_edges + 1;
    end else begin
      p_release_edges <= 0;
      p_assert_edges <= p_assert_edges + 1;
    end
  end

  // APB transactor, one process so that the register model is updated in one place
  bit apb_go = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  int apb_request_wait;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  bit apb_reply_accepted;

  // With apb_back_to_back set, the caller has its reply on the completing pclk edge, and a
  // request made before the next falling edge starts its setup phase there, with no idle cycle.
  bit apb_back_to_back = 1'b0;

  initial begin
    int waited;
    bit chained;
    chained = 1'b0;
    forever begin
      if (!chained) begin
        wait (apb_go == 1'b1);
        @(negedge pclk);
      end
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_write ? apb_request_data : $urandom;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      apb_reply_accepted = 1'b0;
      apb_reply_data = 32'h0;
      apb_reply_error = 1'b0;
      forever begin
        #4.0;
        if (!presetn) begin
          if (p_assert_edges >= 1 && pready)
            fail("pready high while presetn is low");
        end else if (p_release_edges <= 1) begin
          if (pready)
            fail($sformatf("pready high %0d pclk edges after presetn release", p_release_edges));
        end else if (!pready) begin
          fail($sformatf("pready low at %03h with the APB side out of reset", apb_request_address));
        end
        if (pready) begin
          apb_reply_accepted = 1'b1;
          apb_reply_data = prdata;
          apb_reply_error = pslverr;
        end
        @(posedge pclk);
        if (apb_reply_accepted || waited >= apb_request_wait)
          break;
        waited = waited + 1;
        @(negedge pclk);
      end
      apb_done_time = $realtime;
      if (apb_request_write && apb_reply_accepted && !apb_reply_error)
        model_write(apb_request_address, apb_request_data);
      chained = apb_back_to_back;
      if (chained)
        apb_go = 1'b0;
      @(negedge pclk);
      chained = chained && apb_go;
      if (!chained) begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        apb_go = 1'b0;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit accepted, input int max_wait = 2);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_wait = max_wait;
    apb_go = 1'b1;
    wait (apb_go == 1'b0);
    rdata = apb_reply_data;
    error = apb_reply_error;
    accepted = apb_reply_accepted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit accepted;
    bit refused;
    refused = (address == ADDR_COMMIT && data[0] && staged_refused());
    apb_access(1'b1, address, data, rdata, error, accepted);
    if (!accepted) begin
      fail($sformatf("write %03h not accepted", address));
      return;
    end
    if (error != (expect_error || refused))
      fail($sformatf("write %03h = %08h: pslverr %0b, expected %0b", address, data, error, expect_error || refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit accepted;
    apb_access(1'b0, address, 32'h0, data, error, accepted);
    if (!accepted)
      fail($sformatf("read %03h not accepted", address));
    else if (error != expect_error)
      fail($sformatf("read %03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string what = "");
    logic [31:0] data;
    apb_read(address, data);
    if (data !== want)
      fail($sformatf("read %03h %s: %08h, expected %08h", address, what, data, want));
  endtask

  // register file model and commit bookkeeping
  int commit_edge = 0;

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    int lane;
    lane = (address - ADDR_LANE) >> 5;
    if (address == ADDR_COMMIT) begin
      if (data[0])
        model_commit();
    end else if (address == ADDR_IRQ_EN) begin
      reg_irq_en = data & 32'h0000_000F;
      irq_en_time = $realtime;
    end else if (address == ADDR_BOND) begin
      reg_bond = data & 32'h0000_00FF;
    end else if (address >= ADDR_LANE && address < ADDR_LANE + 12'h080) begin
      case (address[4:0])
        5'h00: reg_ctrl[lane] = data & 32'h0000_0007;
        5'h04: reg_rate[lane] = data;
        5'h08: reg_gain[lane] = data & 32'h0000_0F0F;
        5'h0C: reg_holdback[lane] = data & 32'h0000_00FF;
        5'h10: reg_lock[lane] = data & 32'h0000_FFFF;
        default: ;
      endcase
    end
  endtask

  // the hold-back is left out, since it acts only on the queue's positions
  function automatic bit lane_config_same(input int lane);
    return reg_ctrl[lane] == run_ctrl[lane] && reg_rate[lane] == run_rate[lane] && reg_gain[lane] == run_gain[lane] &&
           reg_lock[lane] == run_lock[lane];
  endfunction

  function automatic bit members_same(input int group);
    for (int lane = 0; lane < lanes; lane++)
      if ((group_of(reg_ctrl[lane], lane) == group && reg_ctrl[lane][0]) !=
          (group_of(run_ctrl[lane], lane) == group && run_ctrl[lane][0]))
        return 1'b0;
    return 1'b1;
  endfunction

  // A commit restarts every member of a group whose membership changes, and every
  // lane whose enable changes. Other lanes keep running and keep their exact check
  // only while nothing in their group changes but hold-backs. A lane whose hold-back
  // changes keeps it too, unless it changes again before the first change shows.
  task automatic model_commit();
    bit restart [4];
    bit changed [4];
    int old_group;
    int new_group;
    commit_edge = q_count;
    for (int lane = 0; lane < lanes; lane++) begin
      old_group = group_of(run_ctrl[lane], lane);
      new_group = group_of(reg_ctrl[lane], lane);
      restart[lane] = (reg_ctrl[lane][0] != run_ctrl[lane][0]) ||
                      (run_ctrl[lane][0] && old_group < 2 && !members_same(old_group)) ||
                      (reg_ctrl[lane][0] && new_group < 2 && !members_same(new_group)) ||
                      (old_group != new_group && (run_ctrl[lane][0] || reg_ctrl[lane][0]));
      changed[lane] = !lane_config_same(lane) || restart[lane];
    end
    for (int lane = 0; lane < lanes; lane++)
      for (int other = 0; other < lanes; other++)
        if (changed[other] && run_ctrl[lane][0] && run_ctrl[other][0] && group_of(run_ctrl[lane], lane) ==
            group_of(run_ctrl[other], other))
          changed[lane] = 1'b1;
    for (int lane = 0; lane < lanes; lane++)
      if (run_ctrl[lane][0] && run_ctrl[lane][1] && reg_bond[4 * group_of(run_ctrl[lane], lane) % 8 +: 4] !=
          run_bond[4 * group_of(run_ctrl[lane], lane) % 8 +: 4])
        changed[lane] = 1'b1;

    for (int lane = 0; lane < lanes; lane++) begin
      if (!changed[lane] && reg_holdback[lane] != run_holdback[lane]) begin
        if (holdback_before[lane] >= 0)
          exact[lane] = 1'b0;
        holdback_before[lane] = run_holdback[lane][7:0];

        // positions passed over by a lowered hold-back are drops of the lane and, by
        // release rule 4, of every other member
        if (reg_holdback[lane] < run_holdback[lane])
          for (int other = 0; other < lanes; other++)
            if (other == lane || same_group(lane, other))
              gap_allowed[other] = 1'b1;
      end
      if (changed[lane]) begin
        exact[lane] = 1'b0;
        holdback_before[lane] = -1;
        last_count[lane] = -1;
      end
      if (restart[lane]) begin
        if (reg_ctrl[lane][0]) begin
          mode[lane] = (mode[lane] == MODE_OFF) ? MODE_FRESH : MODE_EITHER;
          either_deadline[lane] = q_count + 40;
        end else begin
          mode[lane] = MODE_OFF;
          grace_edge[lane] = q_count + 40;
        end
      end
    end

    for (int lane = 0; lane < lanes; lane++) begin
      run_ctrl[lane] = reg_ctrl[lane];
      run_rate[lane] = reg_rate[lane];
      run_gain[lane] = reg_gain[lane];
      run_holdback[lane] = reg_holdback[lane];
      run_lock[lane] = reg_lock[lane];
    end
    run_bond = reg_bond;
    for (int g = 0; g < groups; g++)
      recover_position[g] = -1;
  endtask

  task automatic wait_q(input int count);
    int target;
    target = q_count + count;
    wait (q_count >= target);
  endtask

  task automatic wait_s(input int count);
    repeat (count) @(negedge clk_s);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
    #1.0;
  endtask

  // time within the current clk_q cycle, away from every clk_s edge
  task automatic wait_async_point();
    wait_q(1);
    #(clk_s_high * 0.3 + ($urandom % 1000) * 0.002 * period_ns);
  endtask

  task automatic wait_commit_idle(input int max_reads = 12);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      apb_read(ADDR_COMMIT, data);
      reads = reads + 1;
    end while (data[0] && reads < max_reads);
    if (data[0])
      fail($sformatf("COMMIT still busy after %0d reads", reads));
    if (data[31:1] != 0)
      fail($sformatf("COMMIT reads %08h", data));
  endtask

  task automatic commit(input bit expect_error = 1'b0);
    apb_write(ADDR_COMMIT, 32'h1, expect_error);
    wait_commit_idle();
    wait_q(16);
  endtask

  // replays the case's writes, the last one being the commit
  task automatic configure(input bit with_commit = 1'b1);
    for (int n = 0; n < apb_len; n++) begin
      if (apb_mem[n][43:32] == ADDR_COMMIT) begin
        if (with_commit)
          commit();
      end else begin
        apb_write(apb_mem[n][43:32], apb_mem[n][31:0]);
      end
    end
  endtask

  // Starts the case's samples with x[0] on a clk_q edge. Lanes must be in their
  // reset loop state, so every enabled lane is then checked bit for bit.
  task automatic start_segment(input int limit = 0);
    for (int lane = 0; lane < lanes; lane++) begin
      exact[lane] = lane_enabled(lane);
      holdback_before[lane] = -1;
      last_count[lane] = -1;
      gap_allowed[lane] = 1'b0;
      if (lane_enabled(lane)) begin
        if (mode[lane] != MODE_FRESH && mode[lane] != MODE_OFF && delivered[lane] != 0)
          fail($sformatf("lane %0d not fresh at segment start", lane));
        mode[lane] = MODE_FRESH;
      end
      last_position[lane] = -1;
      delivered[lane] = 0;
      position_sum[lane] = 0;
      position_square[lane] = 0;
    end
    feed_from = 0;
    feed_limit = (limit > 0 && limit < input_len) ? limit : input_len;
    feed_request = 1'b1;
    wait (feeding == 1'b1);
  endtask

  // samples from a later index, a multiple of 4, so that the decimation phase holds
  task automatic resume_feed(input int from);
    feed_from = from;
    feed_limit = input_len;
    feed_request = 1'b1;
    wait (feeding == 1'b1);
  endtask

  task automatic wait_feed_done();
    wait (feeding == 1'b0);
  endtask

  task automatic drain(input int quiet = 60);
    while (q_count + 1 - last_beat_edge < quiet)
      wait_q(1);
  endtask

  // every position that all members wrote has been delivered
  task automatic check_complete(input bit first_segment = 1'b0);
    for (int lane = 0; lane < lanes; lane++) begin
      int last_full;
      if (!lane_enabled(lane) || !exact[lane])
        continue;
      last_full = 1 << 30;
      for (int other = 0; other < lanes; other++)
        if (same_group(lane, other)) begin
          int top;
          int made;
          made = first_segment ? int'(segment_mem[2 + other]) : expect_len[other];
          top = (made - expect_base[other] - int'(run_holdback[other][7:0])) / 2 - 1;
          if (top < last_full)
            last_full = top;
        end
      if (holdback_before[lane] >= 0)
        fail($sformatf("lane %0d delivered no entry under hold-back %0d", lane, run_holdback[lane]));
      if (last_position[lane] != last_full)
        fail($sformatf("lane %0d delivered up to position %0d, the model gives %0d", lane, last_position[lane],
                       last_full));
      else
        $display("lane %0d: %0d entries, last position %0d, %0d with drop flag", lane, delivered[lane],
                 last_position[lane], drop_count[lane]);
    end
  endtask

  // Rule 4 makes a drop at one member the same drop at every member, so after a drain
  // the members of a group have delivered the same positions with the same flags.
  task automatic check_group_positions();
    for (int a = 0; a < lanes; a++)
      for (int b = a + 1; b < lanes; b++)
        if (same_group(a, b) && exact[a] && exact[b] &&
            (delivered[a] != delivered[b] || last_position[a] != last_position[b] ||
             drop_count[a] != drop_count[b] || first_drop_position[a] != first_drop_position[b] ||
             gap_start[a] != gap_start[b] || position_sum[a] != position_sum[b] ||
             position_square[a] != position_square[b]))
          fail($sformatf("members %0d and %0d delivered different positions: %0d and %0d entries up to %0d and %0d, drop flags %0d and %0d",
                         a, b, delivered[a], delivered[b], last_position[a], last_position[b], drop_count[a],
                         drop_count[b]));
  endtask

  task automatic wait_entries(input int lane, input int count, input int max_edges = 4000);
    int limit;
    limit = q_count + max_edges;
    while (delivered[lane] < count && q_count < limit)
      wait_q(1);
    if (delivered[lane] < count)
      fail($sformatf("lane %0d delivered %0d entries, waited for %0d", lane, delivered[lane], count));
  endtask

  task automatic wait_progress(input int count, input int max_edges = 2000);
    int start [4];
    int limit;
    bit short;
    for (int lane = 0; lane < lanes; lane++)
      start[lane] = delivered[lane];
    limit = q_count + max_edges;
    do begin
      wait_q(1);
      short = 1'b0;
      for (int lane = 0; lane < lanes; lane++)
        if (lane_enabled(lane) && delivered[lane] - start[lane] < count)
          short = 1'b1;
    end while (short && q_count < limit);
    if (short)
      for (int lane = 0; lane < lanes; lane++)
        if (lane_enabled(lane) && delivered[lane] - start[lane] < count)
          fail($sformatf("lane %0d delivered %0d entries in %0d clk_q cycles, expected %0d", lane,
                         delivered[lane] - start[lane], max_edges, count));
  endtask

  function automatic logic [3:0] enabled_mask();
    logic [3:0] mask;
    for (int lane = 0; lane < lanes; lane++)
      mask[lane] = lane_enabled(lane);
    return mask;
  endfunction

  task automatic wait_lock(input logic [3:0] mask, input int max_reads = 400);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads = reads + 1;
      if ((status[3:0] & mask) != mask)
        wait_q(8);
    end while ((status[3:0] & mask) != mask && reads < max_reads);
    if ((status[3:0] & mask) != mask)
      fail($sformatf("lanes %04b not locked, STATUS %08h", mask, status));
    else
      $display("lock %04b after %0d clk_q cycles", status[3:0], q_count);
  endtask

  // Lock kept: each lane of mask reads locked in at least half of the reads, and no
  // lane shows a clamp. A lane that lost its carrier needs hundreds of symbols to
  // lock again.
  task automatic watch_lock(input logic [3:0] mask, input int reads, input string what);
    logic [31:0] status;
    int locked [4];
    for (int lane = 0; lane < lanes; lane++)
      locked[lane] = 0;
    for (int n = 0; n < reads; n++) begin
      apb_read(ADDR_STATUS, status);
      for (int lane = 0; lane < lanes; lane++)
        if (status[lane])
          locked[lane] = locked[lane] + 1;
      if (status[11:8] != 0)
        fail($sformatf("%s: clamp, STATUS %08h", what, status));
      if ((status & ~32'h0000_0F0F) != 0)
        fail($sformatf("STATUS reserved bits %08h", status));
      wait_q(1);
    end
    for (int lane = 0; lane < lanes; lane++)
      if (mask[lane] && 2 * locked[lane] < reads)
        fail($sformatf("%s: lane %0d locked in %0d of %0d STATUS reads", what, lane, locked[lane], reads));
    $display("%s: lock reads %0d %0d %0d %0d of %0d, clk_q edge %0d", what, locked[0], locked[1], locked[2], locked[3],
             reads, q_count);
  endtask

  task automatic stall(input int edges);
    stall_request = edges;
    wait (stall_request == 0);
    wait (stall_left == 0);
  endtask

  // resets
  task automatic startup();
    feeding = 1'b0;
    feed_request = 1'b0;
    allow_drop = 1'b0;
    registers_reset();
    shadows_reset();
    checker_reset();
    rst_s_n = 1'b0;
    rst_car_n = 1'b0;
    rst_q_n = 1'b0;
    presetn = 1'b0;
    div_want = 1'b0;
    wait_s(12);
    #0.2;
    rst_s_n = 1'b1;
    wait_s(2);
    div_want = 1'b1;
    wait_q(6);
    #0.3;
    rst_car_n = 1'b1;
    wait_s(1);
    #0.25;
    rst_q_n = 1'b1;
    #(1.0 + ($urandom % 5000) * 0.001);
    presetn = 1'b1;
    wait_q(8);
    if (m_axis_tvalid)
      fail("m_axis_tvalid high after reset");
  endtask

  task automatic begin_case(input string name);
    load_case(name);
    startup();
    configure();
    start_segment();
  endtask

  task automatic finish_case();
    wait_feed_done();
    drain();
    check_complete();
    if (errors == 0)
      check_no_irq();
  endtask

  task automatic check_no_irq();
    if (irq)
      fail("irq high with IRQ_EN clear");
  endtask

  // watch irq whenever no interrupt is enabled
  always @(negedge pclk)
    if (presetn && p_release_edges > 3 && reg_irq_en == 0 && $realtime > irq_en_time + 30.0 && irq)
      fail("irq high with IRQ_EN clear");

  // runs
  task automatic test_workload();
    // Pre-fill. In 256 clk_q cycles the arbiter reads one entry of each queue every
    // other cycle (128 entries), while a lane at 250 Mbaud writes one entry every
    // 2.2 clk_q cycles (116.4 entries), so each queue needs about 12 releasable
    // entries when counting starts. A stall of 28 cycles stores 28 / 2.2 = 12.7
    // per lane, and takes the lead queue from its 113 entries of skew to about 126
    // of 128, which is the longest stall without a drop. Counting starts three clk_q
    // cycles after m_axis_tready rises, once the beats formed during the stall are out.
    localparam int PREFILL_EDGES = 28;
    begin_case("workload");
    wait_lock(enabled_mask());
    wait_progress(40);
    stall(PREFILL_EDGES);
    window_first = ready_rise_edge + 3;
    wait (q_count >= window_first + 256);
    $display("window: %0d beats, %0d symbols in 256 clk_q cycles from edge %0d", window_beats, window_symbols,
             window_first);
    $display("FIGURE symbols_per_q_cycle %0.4f", window_symbols / 256.0);
    for (int lane = 0; lane < lanes; lane++)
      if (drop_count[lane] != 0)
        fail($sformatf("lane %0d lost symbols", lane));
    finish_case();
  endtask

  task automatic test_static(input string name);
    begin_case(name);
    finish_case();
  endtask

  // Hold-backs lowered in traffic and in the case's gap, then a stall in which both pairs
  // lose positions, so rule 4 acts in each group. Lane 3's hold-back is first lowered so
  // that its last symbol before the gap has an odd position. Lowered by one more in the
  // gap, its next symbol then has an odd position too and no partner, and must be left out.
  task automatic test_holdback();
    logic [31:0] data;
    int odd_step;
    load_case("holdback_224_225");
    if (!has_gap)
      fail("case holdback_224_225 has no gap");
    startup();
    configure();
    start_segment(gap_mem[0]);
    wait_progress(40);

    odd_step = ((gap_mem[5] - 1 - reg_holdback[3]) % 2 == 0) ? 1 : 2;
    lower_holdback(3, odd_step);
    lower_holdback(1, 2);
    commit();
    wait_holdback_shown(3);
    wait_holdback_shown(1);
    apb_expect(ADDR_OVERFLOW, 32'h0, "after hold-backs lowered in traffic");

    wait_feed_done();
    drain();
    if ((gap_mem[5] - 1 - reg_holdback[3]) % 2 != 1)
      fail("lane 3's last symbol before the gap is not at an odd position");
    lower_holdback(3, 1);
    lower_holdback(1, 2);
    commit();
    resume_feed(gap_mem[0]);
    wait_holdback_shown(3);
    wait_holdback_shown(1);
    apb_expect(ADDR_OVERFLOW, 32'h0, "after hold-backs lowered in the gap");

    wait_progress(40);
    allow_drop = 1'b1;
    stall(40);
    wait_progress(30);
    apb_read(ADDR_OVERFLOW, data);
    for (int lane = 0; lane < lanes; lane++)
      if (group_size(lane) > 1 && run_holdback[lane] == 0 && !data[lane])
        fail($sformatf("OVERFLOW %08h lacks lead queue %0d", data, lane));
    finish_case();
    for (int lane = 0; lane < lanes; lane++)
      if (drop_count[lane] < 3)
        fail($sformatf("lane %0d: %0d drop flags, expected one for each lowered hold-back and one for the stall",
                       lane, drop_count[lane]));
    check_group_positions();
    for (int lane = 0; lane < lanes; lane++)
      $display("lane %0d: %0d drop flags, the first at position %0d, the last gap from position %0d", lane,
               drop_count[lane], first_drop_position[lane], gap_start[lane]);
  endtask

  // static pairs, then a carrier that drives the detector to both limits
  task automatic test_pair();
    test_static("pair_0_2");
    test_static("fullscale");
  endtask

  // Hold-back raised in traffic. The lane's positions step back, and the write side
  // discards every entry not above the last one given to the queue, so its beats go on
  // with the next position and carry the symbols of the new hold-back.
  task automatic raise_holdback(input int lane, input int step);
    logic [31:0] value;
    value = reg_holdback[lane] + step;
    $display("lane %0d hold-back %0d to %0d at clk_q edge %0d, position %0d", lane, reg_holdback[lane], value, q_count,
             last_position[lane]);
    apb_write(ADDR_LANE + 12'(lane * 32) + 12'h00C, value);
  endtask

  // Hold-back lowered in traffic. The lane's positions jump ahead, the positions passed
  // over are drops of every member, and the overflow flags stay clear.
  task automatic lower_holdback(input int lane, input int step);
    logic [31:0] value;
    value = reg_holdback[lane] - step;
    $display("lane %0d hold-back %0d to %0d at clk_q edge %0d, position %0d", lane, reg_holdback[lane], value, q_count,
             last_position[lane]);
    apb_write(ADDR_LANE + 12'(lane * 32) + 12'h00C, value);
  endtask

  task automatic wait_holdback_shown(input int lane, input int max_edges = 2000);
    int limit;
    limit = q_count + max_edges;
    while (holdback_before[lane] >= 0 && q_count < limit)
      wait_q(1);
    if (holdback_before[lane] >= 0)
      fail($sformatf("lane %0d: no entry under hold-back %0d in %0d clk_q cycles", lane, run_holdback[lane], max_edges));
  endtask

  task automatic check_feeding(input string what);
    if (!feeding)
      fail({"the case's samples ended before ", what});
  endtask

  // Regrouping, checked bit for bit. The commit is written in a gap of the samples,
  // where no lane moves, so the model's symbols hold for any commit time. The lanes
  // that restart count again from 0, their expected symbols from the commit on.
  // Hold-backs are raised in traffic in both segments: lanes 0 and 1 without a group
  // before the commit, the middle member of the new group after it.
  task automatic test_regroup();
    load_case("regroup");
    if (!has_segment)
      fail("case regroup has no second segment");
    startup();
    configure();
    start_segment(segment_mem[0]);
    wait_progress(20);
    raise_holdback(0, 2);
    raise_holdback(1, 7);
    commit();
    check_feeding("the hold-back commit");
    wait_feed_done();
    wait_q(100);
    drain();
    check_complete(1'b1);
    check_no_irq();

    for (int n = 0; n < apb2_len; n++)
      if (apb2_mem[n][43:32] == ADDR_COMMIT)
        commit();
      else
        apb_write(apb2_mem[n][43:32], apb2_mem[n][31:0]);
    for (int lane = 0; lane < lanes; lane++) begin
      exact[lane] = lane_enabled(lane);
      if (mode[lane] == MODE_EITHER) begin
        $display("lane %0d restarts after %0d symbols", lane, segment_mem[2 + lane]);
        expect_base[lane] = segment_mem[2 + lane];
        mode[lane] = MODE_FRESH;
        last_position[lane] = -1;
        delivered[lane] = 0;
        position_sum[lane] = 0;
        position_square[lane] = 0;
      end
    end
    if (mode[0] != MODE_FRESH || mode[1] != MODE_FRESH || mode[2] != MODE_RUN || mode[3] != MODE_FRESH)
      fail("case regroup should restart every lane but lane 2");
    resume_feed(segment_mem[1]);
    wait_progress(20);
    raise_holdback(1, 7);
    commit();
    check_feeding("the hold-back commit");
    finish_case();
    check_group_positions();
  endtask

  // stalls of 28 (lossless) and 40 clk_q cycles (aligned drops)
  task automatic test_stall();
    logic [31:0] data;
    int lead;
    int edge_at;
    begin_case("workload");
    apb_write(ADDR_IRQ_EN, 32'hF);
    wait_lock(enabled_mask());
    wait_progress(40);
    stall(28);
    wait_progress(60);
    for (int lane = 0; lane < lanes; lane++)
      if (drop_count[lane] != 0)
        fail($sformatf("lane %0d dropped in a stall of 28 clk_q cycles", lane));
    apb_expect(ADDR_OVERFLOW, 32'h0, "after a 28-cycle stall");
    if (irq)
      fail("irq after a 28-cycle stall");

    allow_drop = 1'b1;
    lead = -1;
    for (int lane = 0; lane < lanes; lane++)
      if (lane_enabled(lane) && group_size(lane) > 1 && run_holdback[lane] == 0)
        lead = lane;
    if (lead < 0) begin
      fail("no bonded lead lane in the case");
      lead = 0;
    end
    $display("stall of 40 from clk_q edge %0d, positions %0d %0d %0d %0d", q_count, last_position[0],
             last_position[1], last_position[2], last_position[3]);
    stall(40);
    $display("stall ends at clk_q edge %0d, positions %0d %0d %0d %0d", q_count, last_position[0],
             last_position[1], last_position[2], last_position[3]);

    // dropped positions reach the stream after the queue's content ahead of them
    edge_at = q_count;
    while (drop_count[lead] == 0 && q_count < edge_at + 600)
      wait_q(1);
    if (drop_count[lead] == 0)
      fail($sformatf("no drop on lead lane %0d after a stall of 40 clk_q cycles", lead));
    wait_progress(20);
    for (int lane = 0; lane < lanes; lane++)
      if (lead >= 0 && same_group(lane, lead) && first_drop_position[lane] != first_drop_position[lead])
        fail($sformatf("lane %0d first drop at position %0d, lead lane %0d at %0d", lane, first_drop_position[lane],
                       lead, first_drop_position[lead]));
      else if (lead >= 0 && !same_group(lane, lead) && drop_count[lane] != 0)
        fail($sformatf("lane %0d outside the group dropped", lane));
    $display("lead lane %0d: positions %0d to %0d dropped", lead, gap_start[lead], first_drop_position[lead] - 1);
    for (int lane = 0; lane < lanes; lane++)
      $display("lane %0d: %0d drop flags, first at position %0d", lane, drop_count[lane], first_drop_position[lane]);

    apb_read(ADDR_OVERFLOW, data);
    if (lead >= 0 && !data[lead])
      fail($sformatf("OVERFLOW %08h lacks lead queue %0d", data, lead));
    for (int lane = 0; lane < lanes; lane++)
      if (lead >= 0 && !same_group(lane, lead) && data[lane])
        fail($sformatf("OVERFLOW %08h flags queue %0d, which did not drop", data, lane));
    if (data[31:4] != 0)
      fail($sformatf("OVERFLOW reserved bits %08h", data));
    wait_pclk(2);
    if (!irq)
      fail("irq low with OVERFLOW and IRQ_EN set");
    check_overflow_clear(data[3:0]);
    wait_pclk(2);
    if (irq)
      fail("irq high after OVERFLOW cleared");
    finish_case();
    check_group_positions();
  endtask

  // W1C of the given flags, each read back clear within 8 pclk cycles
  task automatic check_overflow_clear(input logic [3:0] flags);
    logic [31:0] data;
    real written;
    bit cleared;
    apb_write(ADDR_OVERFLOW, {28'h0, flags});
    written = apb_done_time;
    cleared = 1'b0;
    while (!cleared && $realtime < written + 80.0) begin
      apb_read(ADDR_OVERFLOW, data);
      if (apb_done_time <= written + 80.0 && (data[3:0] & flags) == 0)
        cleared = 1'b1;
    end
    if (!cleared)
      fail($sformatf("OVERFLOW %08h not clear 8 pclk cycles after the W1C of %04b", data, flags));
  endtask

  // a stall past the lossless limit, so that the lead queue's overflow flag is set
  task automatic set_overflow(output logic [31:0] flags);
    int reads;
    allow_drop = 1'b1;
    stall(45);
    reads = 0;
    do begin
      wait_q(40);
      apb_read(ADDR_OVERFLOW, flags);
      reads = reads + 1;
    end while (flags[3:0] == 0 && reads < 10);
    if (flags[3:0] == 0)
      fail("no overflow flag after a stall of 45 clk_q cycles");
  endtask

  // traffic runs on without loss through a reset of the given kind
  task automatic reset_pulse(input string which, input int length);
    $display("%s low for %0d cycles at clk_q edge %0d", which, length, q_count);
    if (which == "rst_div_n") begin
      wait_q(1);
      div_want = 1'b0;
      wait_s(length);
      div_want = 1'b1;
    end else if (which == "rst_s_n") begin
      wait_async_point();
      rst_s_n = 1'b0;
      wait_s(length);
      #(0.05 + ($urandom % 800) * 0.001);
      rst_s_n = 1'b1;
    end else if (which == "rst_car_n") begin
      wait_async_point();
      rst_car_n = 1'b0;
      wait_q(length);
      #(0.05 + ($urandom % 800) * 0.001);
      rst_car_n = 1'b1;
    end else if (which == "rst_q_n") begin
      wait_async_point();
      rst_q_n = 1'b0;
      wait_q(length);
      #(0.05 + ($urandom % 3000) * 0.001);
      rst_q_n = 1'b1;
    end
  endtask

  task automatic test_reset_div();
    begin_case("workload");
    wait_lock(enabled_mask());
    wait_progress(30);
    for (int lane = 0; lane < lanes; lane++)
      exact[lane] = 1'b0;
    reset_pulse("rst_div_n", 4);
    wait_progress(30);
    reset_pulse("rst_div_n", 4 + $urandom % 40);
    wait_progress(60);
    stall(10);
    wait_q(2);
    reset_pulse("rst_div_n", 4 + $urandom % 20);
    wait_progress(60);
  endtask

  task automatic test_reset_s();
    begin_case("workload");
    wait_lock(enabled_mask());
    wait_progress(30);
    for (int lane = 0; lane < lanes; lane++)
      exact[lane] = 1'b0;
    reset_pulse("rst_s_n", 8);
    wait_progress(40);
    reset_pulse("rst_s_n", 8 + $urandom % 40);
    wait_progress(60);
    wait_lock(enabled_mask());
  endtask

  // rst_car_n alone at its minimum length. Entries queued before it may still leave while it is
  // held, and they are checked as in traffic, so a row sent twice or never written shows. From
  // the release every lane is disabled until a commit.
  task automatic pulse_rst_car();
    rst_car_n = 1'b0;
    wait_q(4);
    #0.3;
    rst_car_n = 1'b1;
    for (int lane = 0; lane < lanes; lane++) begin
      mode[lane] = MODE_OFF;
      grace_edge[lane] = q_count;
      exact[lane] = 1'b0;
    end
    shadows_reset();
  endtask

  // rst_car_n: lanes disabled until a commit, which may be written during the reset
  task automatic test_reset_car();
    logic [31:0] data;
    logic [31:0] flags;
    logic [3:0] mask;
    int edge_at;
    begin_case("workload");
    mask = enabled_mask();
    wait_lock(mask);
    wait_progress(30);
    set_overflow(flags);

    wait_async_point();
    pulse_rst_car();
    edge_at = q_count;
    wait_q(200);
    if (last_beat_edge > edge_at)
      fail("beats after rst_car_n without a commit");
    apb_read(ADDR_STATUS, data);
    if (data[3:0] != 0)
      fail($sformatf("STATUS %08h shows lock of disabled lanes", data));
    apb_expect(ADDR_COMMIT, 32'h0, "after rst_car_n");
    apb_expect(ADDR_OVERFLOW, flags, "kept through rst_car_n");

    // commit in flight across the reset, taken after release
    wait_async_point();
    rst_car_n = 1'b0;
    wait_q(1);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_read(ADDR_COMMIT, data);
    if (!data[0])
      fail("COMMIT not busy while rst_car_n holds the clk_car side");
    wait_q(2);
    #0.4;
    rst_car_n = 1'b1;
    wait_commit_idle();
    for (int lane = 0; lane < lanes; lane++)
      exact[lane] = 1'b0;
    wait_progress(30, 3000);
    wait_lock(mask);
  endtask

  // rst_car_n alone once every queue's pointers have wrapped, asserted at four places in a
  // clk_q cycle, two of them before the clk_car edge in its middle, and each place at two points
  // of the traffic. Lane 1, at 200 Mbaud, is the last to pass entry 128.
  task automatic test_reset_car_stale();
    int edge_at;
    for (int pass = 0; pass < 8; pass++) begin
      begin_case("singles");
      for (int lane = 0; lane < lanes; lane++)
        wait_entries(lane, 160 + 8 * pass);
      wait_q(1);
      #((pass % 4 + 0.2) * period_ns);
      $display("rst_car_n %0.3f ns after clk_q edge %0d, positions %0d %0d %0d %0d", $realtime - q_edge_time, q_count,
               last_position[0], last_position[1], last_position[2], last_position[3]);
      pulse_rst_car();
      edge_at = q_count;
      wait_q(40);
      if (last_beat_edge > edge_at)
        fail("beats after rst_car_n without a commit");
      apb_expect(ADDR_COMMIT, 32'h0, "after rst_car_n");
    end
  endtask

  // rst_q_n: stream restarts, lanes untouched, so symbols stay bit-exact
  task automatic test_reset_q();
    logic [31:0] flags;
    begin_case("workload");
    wait_lock(enabled_mask());
    wait_progress(30);
    set_overflow(flags);
    for (int pass = 0; pass < 3; pass++) begin
      int released;
      int length;
      length = (pass == 0) ? 4 : 4 + $urandom % 12;
      if (pass == 2)
        stall_request = 20;
      wait_async_point();
      rst_q_n = 1'b0;
      for (int lane = 0; lane < lanes; lane++)
        if (lane_enabled(lane))
          mode[lane] = MODE_RECOVER;
      for (int g = 0; g < groups; g++)
        recover_position[g] = -1;
      wait_q(length);
      #(0.05 + ($urandom % 3000) * 0.001);
      rst_q_n = 1'b1;
      released = q_count;
      wait_progress(1, 400);
      $display("rst_q_n pass %0d: %0d clk_q cycles, first beat %0d cycles after release", pass, length,
               last_beat_edge - released);
      wait_progress(40);
    end
    apb_expect(ADDR_OVERFLOW, flags, "kept through rst_q_n");
    finish_case();
  endtask

  // rst_q_n asserted with a beat presented and m_axis_tready low, at four places in a clk_q
  // cycle, the last after the stream was sampled for the coming edge. m_axis_tready is high from
  // the assertion on, so an m_axis_tvalid still high would complete a handshake in the reset.
  task automatic test_tvalid_reset();
    begin_case("workload");
    wait_progress(30);
    for (int place = 0; place < 4; place++) begin
      stall_request = 12;
      wait (stall_left > 0);
      wait_q(3);
      #((place + 0.2) * period_ns);
      if (!m_axis_tvalid || m_axis_tready)
        fail("no beat presented with m_axis_tready low before rst_q_n");
      rst_q_n = 1'b0;
      stall_left = 0;
      m_axis_tready = 1'b1;
      for (int lane = 0; lane < lanes; lane++)
        if (lane_enabled(lane))
          mode[lane] = MODE_RECOVER;
      for (int g = 0; g < groups; g++)
        recover_position[g] = -1;
      #0.01;
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high after rst_q_n fell %0.3f ns after clk_q edge %0d, with m_axis_tready high",
                       $realtime - 0.01 - q_edge_time, q_count));
      wait_q(4);
      #(0.05 + ($urandom % 3000) * 0.001);
      rst_q_n = 1'b1;
      wait_progress(20);
    end
    finish_case();
  endtask

  // presetn alone: registers reset, traffic and exact symbols continue
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit accepted;
    begin_case("workload");
    wait_lock(enabled_mask());
    wait_progress(30);

    apb_write(ADDR_IRQ_EN, 32'h1);
    allow_drop = 1'b1;
    stall(45);
    wait_progress(20);
    apb_read(ADDR_OVERFLOW, data);
    if (data[3:0] == 0)
      fail("no overflow flag after a stall of 45 clk_q cycles");
    wait_pclk(2);
    if (!irq)
      fail("irq low with an enabled overflow flag");

    // access during the reset is not accepted
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    registers_reset();
    #0.5;
    if (pready)
      fail("pready high after presetn fell");
    apb_access(1'b0, ADDR_ID, 32'h0, data, error, accepted, 3);
    if (accepted)
      fail("APB access accepted while presetn is low");
    if (irq)
      fail("irq high while presetn is low");
    @(posedge pclk);
    #1.7;
    presetn = 1'b1;

    // write in the first pclk cycle after the synchronized release
    apb_access(1'b1, ADDR_LANE + 12'h010, 32'h0000_5A5A, data, error, accepted, 4);
    if (!accepted || error)
      fail("first write after presetn release not taken");
    apb_expect(ADDR_LANE + 12'h010, 32'h0000_5A5A, "written right after presetn");
    check_register_resets(1'b1);
    if (irq)
      fail("irq high after presetn");

    // presetn in each pclk cycle of a commit handshake
    apb_write(ADDR_LANE + 12'h010, 32'h0);
    for (int offset = 0; offset < 8; offset++) begin
      configure(1'b0);
      apb_write(ADDR_COMMIT, 32'h1);
      #((offset * 10.0) + 0.7 + ($urandom % 1000) * 0.005);
      presetn = 1'b0;
      registers_reset();
      #(40.0 + ($urandom % 1000) * 0.01);
      presetn = 1'b1;
      wait_q(4);
      apb_expect(ADDR_COMMIT, 32'h0, $sformatf("after presetn %0d pclk cycles into a commit", offset));
      wait_progress(20);
    end
    finish_case();
  endtask

  // presetn while rst_div_n stops the divided clocks with a commit in flight, asserted 1.5 pclk
  // cycles into the stop and then just before it, and held 5 pclk cycles past the clocks'
  // return. The commit changes only the lock levels, so with the running or the committed
  // configuration in force every lane goes on and locks again.
  task automatic test_commit_stop();
    logic [3:0] mask;
    begin_case("singles");
    mask = enabled_mask();
    wait_lock(mask);
    wait_progress(20);
    for (int pass = 0; pass < 2; pass++) begin
      configure(1'b0);
      for (int lane = 0; lane < lanes; lane++)
        apb_write(lane_address(lane, 4), (pass == 0) ? 32'd1024 : 32'd768);
      for (int lane = 0; lane < lanes; lane++)
        exact[lane] = 1'b0;
      apb_write(ADDR_COMMIT, 32'h1);
      if (pass == 1) begin
        presetn = 1'b0;
        registers_reset();
      end
      div_want = 1'b0;
      wait (rst_div_n == 1'b0);
      $display("rst_div_n %0.3f ns after the commit write, at clk_q edge %0d", $realtime - apb_done_time, q_count);
      if (pass == 0) begin
        #15.0;
        presetn = 1'b0;
        registers_reset();
      end
      #50.0;
      div_want = 1'b1;
      wait (rst_div_n == 1'b1);
      wait_q(1);
      wait_pclk(5);
      presetn = 1'b1;
      wait_q(8);
      apb_expect(ADDR_COMMIT, 32'h0, "after presetn across the stop");
      wait_progress(40, 600);
      wait_lock(mask, 100);
    end
  endtask

  // Sets the divider's phase for a write that ends at write_end: rst_div_n low for its minimum
  // and up to three clk_s cycles more, so that the write ends in the given clk_s cycle of a clk_q
  // cycle (0 when the clk_q edge before the end is the last clk_s edge before it).
  task automatic align_divider(input real write_end, input int phase);
    real first_high;
    int cycles;
    int extra;
    @(negedge clk_s);
    #0.01;
    div_want = 1'b0;
    wait_s(4);
    #0.01;
    first_high = $realtime - 0.01 + period_ns + clk_s_low;
    cycles = $rtoi((write_end - first_high) / period_ns);
    extra = ((cycles - phase) % 4 + 4) % 4;
    wait_s(extra);
    #0.01;
    div_want = 1'b1;
    wait (rst_div_n == 1'b1);
  endtask

  // Where a stop falls against the commit's load. The interface gives the load a range, from 3
  // clk_q cycles to 8 clk_q plus 2 pclk cycles after the write, so the first edge that can load is
  // the fourth clk_q edge after the write.
  localparam int LOAD_NOT_YET = 0;
  localparam int LOAD_OPEN = 1;
  localparam int LOAD_DONE = 2;

  function automatic string load_text(input int state);
    if (state == LOAD_NOT_YET)
      return "before its load";
    if (state == LOAD_DONE)
      return "after its load";
    return "within its load's range";
  endfunction

  // COMMIT as each read phase saw it, by pclk edge after the write (-1 unread, else bit 0), with
  // the write's end and its distance from the last clk_s edge before it
  localparam int PHASE_READS = 48;
  int phase_busy [2][PHASE_READS];
  int phase_last [2];
  real phase_written [2];
  longint phase_delta [2];

  // The two phases see the same order of pclk and clk_s edges, and so the same handshake, when
  // no pclk edge from the first write to the last read passes a rising clk_s edge.
  function automatic bit phases_comparable();
    longint period_ps;
    longint step;
    longint second;
    longint low;
    longint high;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    step = 10000 % period_ps;
    if (2 * step > period_ps)
      step = step - period_ps;
    second = phase_delta[0] + step * longint'($rtoi((phase_written[1] - phase_written[0]) / 10.0 + 0.5));
    low = phase_delta[0];
    high = phase_delta[0];
    foreach (phase_last[p]) begin
      longint first;
      longint last;
      first = (p == 0) ? phase_delta[0] : second;
      last = first + step * phase_last[p];
      low = (first < low) ? first : low;
      low = (last < low) ? last : low;
      high = (first > high) ? first : high;
      high = (last > high) ? last : high;
    end
    return low > 0 && high < period_ps;
  endfunction

  // COMMIT read busy at a pclk edge after it read idle at an earlier one, in either phase
  function automatic int busy_after_idle();
    int idle_edge;
    idle_edge = -1;
    for (int e = 1; e < PHASE_READS; e++) begin
      int busy;
      busy = phase_busy[e % 2 == 1 ? 0 : 1][e];
      if (busy == 0 && idle_edge < 0)
        idle_edge = e;
      if (busy == 1 && idle_edge >= 0)
        return e;
    end
    return -1;
  endfunction

  // A commit write with a new LANE_RATE staged, then rst_div_n low for its minimum from the given
  // falling clk_s edge after the first rising one that follows the write's end, with rst_car_n
  // alongside when asked. The divider is set first, so that a stop repeated with the other read
  // phase meets the same clk_q phase.
  task automatic stop_after_commit(input int offset, input bit with_car, input int read_phase, output int state,
                                   output bit again);
    logic [31:0] data;
    real done_before;
    real written;
    real stopped;
    real latest_load;
    int lane;
    int q_written;
    int q_stopped;
    int edges;
    int released;
    int released_beats;
    int reads;
    int read_edge;
    int idle_reads;
    bit idle;
    bit idle_in_reset;
    bit stop_over;
    bit after_stop;

    lane = offset % lanes;
    apb_write(lane_address(lane, 1), reg_rate[lane] ^ 32'h0000_1000);
    done_before = apb_done_time;
    latest_load = 32.0 * period_ns + 20.0;
    stop_over = 1'b0;
    state = LOAD_OPEN;
    again = 1'b0;
    idle_in_reset = 1'b0;
    fork
      // divider phase, then the stop
      begin
        align_divider(done_before + 20.0, seed % 4);
        wait (apb_done_time != done_before);
        written = apb_done_time;
        @(posedge clk_s);
        for (int n = 0; n <= offset; n++) begin
          if (n == offset)
            div_want = 1'b0;
          @(negedge clk_s);
          #0.01;
          if (n == 0)
            q_written = q_count - ((q_edge_time > written) ? 1 : 0);
        end

        // A clk_q edge on the write's end may count before it, so an edge count of at most 3 is
        // safe. rst_car_n is asserted before the clk_q edge that the stop still lets through.
        stopped = $realtime;
        q_stopped = q_count;
        if (with_car)
          rst_car_n = 1'b0;
        wait_s(3);
        #0.01;
        div_want = 1'b1;
        edges = with_car ? q_stopped - q_written : q_count - q_written;
        if (edges <= 3)
          state = LOAD_NOT_YET;
        else if (stopped - written > latest_load)
          state = LOAD_DONE;
        wait (rst_div_n == 1'b1);

        // rst_car_n released 4 clk_q cycles after the clocks return
        if (with_car) begin
          wait_q(4);
          #0.3;
          rst_car_n = 1'b1;
          released = q_count;
          released_beats = beats;
          for (int other = 0; other < lanes; other++) begin
            mode[other] = MODE_OFF;
            grace_edge[other] = (state == LOAD_NOT_YET) ? released : released + 40;
            exact[other] = 1'b0;
            last_position[other] = -1;
          end
          shadows_reset();
          if (state == LOAD_NOT_YET)
            model_commit();
        end
        stop_over = 1'b1;
      end

      // COMMIT read back to back from the write on, first from the pclk cycle after the write
      // and then from the one after that. A second handshake can read idle for a single pclk
      // cycle, and the two phases read COMMIT at every pclk edge of the stop between them.
      begin
        apb_write(ADDR_COMMIT, 32'h1);
        phase_written[read_phase] = apb_done_time;
        phase_delta[read_phase] = (longint'($rtoi(apb_done_time * 1000.0 + 0.5)) - longint'($rtoi(clk_s_low * 1000.0 + 0.5))) %
                                  longint'($rtoi(period_ns * 1000.0 + 0.5));
        for (int e = 0; e < PHASE_READS; e++)
          phase_busy[read_phase][e] = -1;
        if (read_phase == 1)
          wait_pclk(1);
        reads = 0;
        idle_reads = 0;
        idle = 1'b0;
        do begin
          after_stop = stop_over;
          apb_read(ADDR_COMMIT, data);
          reads = reads + 1;
          read_edge = $rtoi((apb_done_time - phase_written[read_phase]) / 10.0 + 0.5) - 1;
          if (read_edge < PHASE_READS) begin
            phase_busy[read_phase][read_edge] = int'(data[0]);
            phase_last[read_phase] = read_edge;
          end
          if (data[0] && idle && !again) begin
            fail($sformatf("stop %0d clk_s cycles after the COMMIT write, %0s%0s, read phase %0d: COMMIT reads busy again after it read idle, with no write since",
                           offset, load_text(state), with_car ? " and with rst_car_n" : " and alone", read_phase));
            again = 1'b1;
          end
          if (!data[0]) begin
            idle = 1'b1;
            if (with_car && !rst_car_n)
              idle_in_reset = 1'b1;
          end
          idle_reads = (!data[0] && after_stop) ? idle_reads + 1 : 0;
        end while ((!stop_over || idle_reads < 4) && reads < 40);
        if (idle_reads < 4)
          fail($sformatf("stop %0d clk_s cycles after the COMMIT write: COMMIT still busy after %0d reads", offset,
                         reads));
      end
    join

    // Lanes after rst_car_n. A commit loaded before the reset leaves them disabled. Within the
    // load's range either is right, unless COMMIT read idle during the reset, since the handshake
    // can end only after the load. Once lanes are seen running, those that delivered are taken as
    // running, so that the stop is reported once.
    if (with_car && state != LOAD_NOT_YET) begin
      wait (q_count >= released + 40);
      if (beats > released_beats) begin
        if (state == LOAD_DONE) begin
          fail($sformatf("stop %0d clk_s cycles after the COMMIT write, after its load: %0d beats in the 40 clk_q cycles after rst_car_n, so the configuration it cleared was loaded again with no commit write",
                         offset, beats - released_beats));
          again = 1'b1;
        end else if (idle_in_reset) begin
          fail($sformatf("stop %0d clk_s cycles after the COMMIT write, read phase %0d: COMMIT read idle during rst_car_n and %0d beats followed in the 40 clk_q cycles after it, so the configuration it cleared was loaded again with no commit write",
                         offset, read_phase, beats - released_beats));
          again = 1'b1;
        end
        model_commit();
        for (int other = 0; other < lanes; other++)
          if (lane_enabled(other) && last_position[other] >= 0)
            mode[other] = MODE_RUN;
        wait_progress(2, 400);
      end
    end else if (with_car) begin
      wait_progress(2, 400);
    end
  endtask

  // rst_div_n at its minimum from each clk_s cycle of the COMMIT write's end up to 13 pclk cycles
  // after it, once alone and once with rst_car_n, and each stop with COMMIT read in both phases.
  // The seed sets the clk_q cycle in which every write ends.
  task automatic test_commit_div_sweep();
    int last_offset;
    int state_count [3];
    int again_count;
    int uncompared_count;
    int state;
    bit again;
    bit again_here;
    begin_case("singles");
    test_samples = 1'b1;
    wait_progress(20);
    for (int lane = 0; lane < lanes; lane++)
      exact[lane] = 1'b0;
    div_on_any_edge = 1'b1;
    apb_back_to_back = 1'b1;
    last_offset = $rtoi(130.0 / period_ns);
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 3; n++)
        state_count[n] = 0;
      again_count = 0;
      uncompared_count = 0;
      for (int offset = 0; offset <= last_offset; offset++) begin
        int tries;
        int busy_edge;
        again_here = 1'b0;
        tries = 0;
        do begin
          for (int read_phase = 0; read_phase < 2; read_phase++) begin
            stop_after_commit(offset, pass == 1, read_phase, state, again);
            again_here = again_here || again;
          end
          tries = tries + 1;
        end while (!phases_comparable() && !again_here && tries < 2);
        if (!phases_comparable()) begin
          $display("stop %0d clk_s cycles after the COMMIT write: the two read phases met different clock orders",
                   offset);
          uncompared_count = uncompared_count + 1;
        end else if (!again_here) begin
          busy_edge = busy_after_idle();
          if (busy_edge >= 0) begin
            fail($sformatf("stop %0d clk_s cycles after the COMMIT write, %0s%0s: COMMIT reads busy at pclk edge %0d after the write, after it read idle at an earlier one in the other read phase",
                           offset, load_text(state), (pass == 1) ? " and with rst_car_n" : " and alone", busy_edge));
            again_here = 1'b1;
          end
        end
        state_count[state] = state_count[state] + 1;
        if (again_here)
          again_count = again_count + 1;
      end
      $display("%0s: %0d stops from 0 to %0d clk_s cycles after the COMMIT write, in clk_s cycle %0d of a clk_q cycle, %0d before its load, %0d within its range, %0d after it, %0d with a second handshake, %0d with read phases not compared",
               (pass == 0) ? "rst_div_n alone" : "rst_div_n with rst_car_n", last_offset + 1, last_offset, seed % 4,
               state_count[LOAD_NOT_YET], state_count[LOAD_OPEN], state_count[LOAD_DONE], again_count,
               uncompared_count);
    end
    div_on_any_edge = 1'b0;
    apb_back_to_back = 1'b0;
    commit();
    wait_progress(20);
  endtask

  // reset values of the APB registers, with the ones the caller has written excluded
  task automatic check_register_resets(input bit after_lock_write);
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT reset");
    apb_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW reset");
    apb_expect(ADDR_IRQ_EN, 32'h0, "IRQ_EN reset");
    apb_expect(ADDR_BOND, 32'h0, "BOND reset");
    for (int lane = 0; lane < lanes; lane++) begin
      logic [11:0] base;
      base = ADDR_LANE + 12'(lane * 32);
      apb_expect(base + 12'h000, 32'h0, "LANE_CTRL reset");
      apb_expect(base + 12'h004, RATE_RESET, "LANE_RATE reset");
      apb_expect(base + 12'h008, 32'h0, "LANE_GAIN reset");
      apb_expect(base + 12'h00C, 32'h0, "LANE_HOLDBACK reset");
      if (!(after_lock_write && lane == 0))
        apb_expect(base + 12'h010, 32'h0, "LANE_LOCK reset");
    end
  endtask

  // all resets at their minimum length, from a random point and in each clk_q cycle
  // of a commit handshake, then the case again from its first sample
  task automatic assert_all_resets();
    feeding = 1'b0;
    rst_s_n = 1'b0;
    rst_car_n = 1'b0;
    rst_q_n = 1'b0;
    presetn = 1'b0;
    div_want = 1'b0;
    registers_reset();
    shadows_reset();
    for (int lane = 0; lane < lanes; lane++) begin
      mode[lane] = MODE_OFF;
      grace_edge[lane] = q_count;
      exact[lane] = 1'b0;
    end
  endtask

  task automatic reset_all_together(input int delay_edges, input bit with_commit);
    real asserted;
    if (with_commit)
      apb_write(ADDR_COMMIT, 32'h1);
    wait_q(delay_edges);
    #(clk_s_high * 0.3 + ($urandom % 1000) * 0.002 * period_ns);
    asserted = $realtime;
    assert_all_resets();
    wait (rst_div_n == 1'b0);
    wait_s(4);
    div_want = 1'b1;
    wait (rst_div_n == 1'b1);
    wait_s(3);
    #0.2;
    rst_s_n = 1'b1;
    wait_q(3);
    #(clk_s_high * 0.5 + period_ns * 2);
    rst_car_n = 1'b1;
    #0.1;
    rst_q_n = 1'b1;
    if ($realtime < asserted + 40.3)
      #(asserted + 40.3 - $realtime);
    presetn = 1'b1;
  endtask

  // Test mode entered and left under reset. Traffic runs on scan_clk in between, with
  // clk_s still running, and every stream change must follow a scan_clk edge. The
  // minimum reset lengths count scan_clk cycles there, since it clocks every domain.
  task automatic scan_mode_traffic();
    wait_async_point();
    assert_all_resets();
    wait_s(8);
    test_mode = 1'b1;
    scan_follows_pclk = 1'b1;
    wait_pclk(12);
    div_want = 1'b1;
    rst_s_n = 1'b1;
    rst_car_n = 1'b1;
    rst_q_n = 1'b1;
    #3.0;
    presetn = 1'b1;
    wait_pclk(4);

    configure();
    test_samples = 1'b1;
    scan_beats = 0;
    scan_checking = 1'b1;
    wait_pclk(400);
    scan_checking = 1'b0;
    $display("test mode: %0d beats in 400 scan_clk cycles", scan_beats);
    if (scan_beats < 40)
      fail($sformatf("%0d beats in 400 scan_clk cycles of test mode", scan_beats));

    test_samples = 1'b0;
    wait_async_point();
    assert_all_resets();
    wait_pclk(2);
    test_mode = 1'b0;
    wait_pclk(2);
    reset_all_together(0, 1'b0);
  endtask

  task automatic test_reset_all();
    logic [31:0] data;
    int edge_at;
    begin_case("singles");
    wait_progress(10 + $urandom % 30);
    ready_random_pct = 20;
    wait_q($urandom % 50);
    reset_all_together(0, 1'b0);
    ready_random_pct = 0;

    for (int offset = 0; offset < 24; offset++) begin
      edge_at = q_count;
      wait_q(30);
      if (last_beat_edge > edge_at)
        fail("beats after all resets without a commit");
      apb_expect(ADDR_COMMIT, 32'h0, "after all resets");
      apb_expect(ADDR_LANE, 32'h0, "LANE_CTRL after all resets");
      configure();
      start_segment(600);
      for (int lane = 0; lane < lanes; lane++)
        if (lane_enabled(lane))
          wait_entries(lane, 8);
      wait_feed_done();
      reset_all_together(offset, 1'b1);
    end
    scan_mode_traffic();
    edge_at = q_count;
    wait_q(40);
    if (last_beat_edge > edge_at)
      fail("beats after all resets without a commit");

    // Lane 2's last symbol before the gap was discarded at an even position below 0. With
    // its hold-back lowered in the gap, the next symbol has position 1 and no partner, so the
    // lane's first entry is position 1.
    configure();
    if (!has_gap || int'(gap_mem[4]) - 1 - int'(reg_holdback[2]) != -2)
      fail("case singles does not put lane 2's last symbol before the gap at position -2");
    start_segment(gap_mem[0]);
    wait_feed_done();
    drain();
    lower_holdback(2, reg_holdback[2] - (gap_mem[4] - 1));
    commit();
    resume_feed(gap_mem[0]);
    finish_case();
  endtask

  // rate and gain commits, membership changes and a disabled member in traffic, then
  // regrouping with hold-backs raised in traffic
  task automatic test_config();
    logic [31:0] data;
    logic [3:0] mask;
    logic [31:0] bonded1;
    logic [31:0] bonded3;
    begin_case("pair_0_2");
    mask = enabled_mask();
    wait_lock(mask);
    wait_progress(20);

    // rate and gain of every lane
    // The lock level goes from the case's 768 to 1024 with the first commit. With four
    // carriers side by side the model reads locked 83 to 92% of the time at 768, in
    // outages of 32 symbols or more, and 98 to 100% at 1024.
    for (int lane = 0; lane < lanes; lane++) begin
      apb_write(ADDR_LANE + 12'(lane * 32) + 12'h004, reg_rate[lane] + 32'h0000_1000);
      apb_write(ADDR_LANE + 12'(lane * 32) + 12'h010, 32'd1024);
    end
    commit();
    watch_lock(mask, 8, "rate commit");
    wait_progress(20);

    // Staged words without a commit change nothing: every register of every lane and BOND
    // get other values, lanes stay locked and bit-exact, and the old values go back.
    stage_without_commit(mask);
    for (int lane = 0; lane < lanes; lane++)
      if (reg_gain[lane][3:0] != 0)
        apb_write(ADDR_LANE + 12'(lane * 32) + 12'h008, reg_gain[lane] - 32'h1);
    commit();
    watch_lock(mask, 8, "gain commit");
    wait_progress(20);

    // lanes 1 and 3 leave their group, then form it again, then 3 leaves and joins alone
    bonded1 = reg_ctrl[1];
    bonded3 = reg_ctrl[3];
    if (!bonded1[1] || !bonded3[1] || bonded1[2] != bonded3[2])
      fail("case pair_0_2 does not bond lanes 1 and 3");
    for (int step = 0; step < lanes; step++) begin
      logic [31:0] ctrl1;
      logic [31:0] ctrl3;
      ctrl1 = bonded1;
      ctrl3 = bonded3;
      if (step == 0) begin
        ctrl1[1] = 1'b0;
        ctrl3[1] = 1'b0;
      end else if (step == 2) begin
        ctrl3[1] = 1'b0;
      end
      apb_write(ADDR_LANE + 12'h020, ctrl1);
      apb_write(ADDR_LANE + 12'h060, ctrl3);
      commit();
      watch_lock(mask, 8, $sformatf("membership step %0d", step));
      wait_progress(20, 3000);
    end

    // groups of three on lanes 0, 2 and 3 and on lanes 1, 2 and 3, in each group, then the
    // pairs again (LANE_CTRL of lanes 0 to 3 for each step)
    for (int step = 0; step < 5; step++) begin
      logic [3:0][2:0] ctrl;
      case (step)
        0: ctrl = {3'h3, 3'h3, 3'h7, 3'h3};
        1: ctrl = {3'h7, 3'h7, 3'h7, 3'h3};
        2: ctrl = {3'h7, 3'h7, 3'h3, 3'h7};
        3: ctrl = {3'h3, 3'h3, 3'h3, 3'h7};
        default: ctrl = {3'h7, 3'h3, 3'h7, 3'h3};
      endcase
      for (int lane = 0; lane < lanes; lane++)
        if (reg_ctrl[lane] != 32'(ctrl[lane]))
          apb_write(ADDR_LANE + 12'(lane * 32), 32'(ctrl[lane]));
      commit();
      if (step < 4 && group_size(step % 2 == 0 ? 2 : 1) != 3)
        fail($sformatf("step %0d of the groups of three has no group of three", step));
      wait_progress(20, 3000);
    end

    // a bonded member disabled, then enabled again
    apb_write(ADDR_LANE + 12'h040, reg_ctrl[2] & ~32'h1);
    commit();
    wait_progress(20, 3000);
    apb_read(ADDR_STATUS, data);
    if (data[2])
      fail($sformatf("STATUS %08h shows lock on disabled lane 2", data));
    watch_lock(mask & 4'b1011, 8, "lane 2 disabled");
    apb_write(ADDR_LANE + 12'h040, reg_ctrl[2] | 32'h1);
    commit();
    wait_progress(20, 3000);
    watch_lock(mask & 4'b1011, 8, "lane 2 enabled again");
    if (!feeding)
      fail("the case's samples ended before the last step");

    test_regroup();
  endtask

  // Writes COMMIT so that the first clk_q edge after the write has the given parity and lies at
  // least 0.3 ns from the pclk edge that completes it.
  task automatic commit_on_parity(input int parity);
    real q_period;
    real done;
    real margin;
    int first;
    q_period = 4.0 * $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
    do begin
      @(posedge pclk);
      #4.0;
      // a write started here completes on the pclk edge 16 ns later
      done = $realtime + 16.0;
      first = q_count + $rtoi($floor((done - q_edge_time) / q_period)) + 1;
      margin = q_edge_time + (first - q_count) * q_period - done;
    end while (first % 2 != parity || margin < 0.3 || margin > q_period - 0.3);
    apb_write(ADDR_COMMIT, 32'h1);
    if (apb_done_time > done + 0.01 || apb_done_time < done - 0.01)
      fail($sformatf("COMMIT write completed at %0.3f ns, aimed at %0.3f ns", apb_done_time, done));
  endtask

  // A commit takes lane 2 out of the workload's group of three while lane 3, alone, holds the
  // backlog of a stall, so with m_axis_tready high a beat must leave at every clk_q edge. A stall
  // of 24 cycles, inside the lossless 28, leaves about 11 entries in lane 3's queue. It loses one
  // entry in 22 cycles while the group runs beside it and one in 1.8 after the restart, so it
  // still holds entries when lane 3 has sent 10 more after the write.
  task automatic test_triple_restart();
    int parity;
    int sent;
    bit watching;
    for (int pass = 0; pass < 2; pass++) begin
      begin_case("workload");
      wait_progress(40);
      if (group_size(0) != 3 || member_rank(2) != 2 || group_size(3) != 1)
        fail("case workload has no group of three on lanes 0 to 2 beside lane 3");
      apb_write(lane_address(2, 0), 32'h1);
      stall(24);
      watching = 1'b1;
      fork
        begin
          wait_q(6);
          if (pair_edge < q_count - 2)
            fail($sformatf("no beat of the lower pair since clk_q edge %0d", pair_edge));

          // The shadows load on the fourth clk_q edge after the write, and the restart pulse
          // fills the cycle after it. A beat formed on that edge leaves on the fifth, so with a
          // first edge of the parity at which the lower pair leaves, the restart falls in the
          // cycle in which the third member's beat is due. The other parity puts it one later.
          parity = (pass == 0) ? pair_edge % 2 : 1 - pair_edge % 2;
          commit_on_parity(parity);
          $display("commit written at clk_q edge %0d, the lower pair left at edge %0d", q_count, pair_edge);
          sent = delivered[3];
          while (delivered[3] < sent + 10)
            wait_q(1);
          watching = 1'b0;
        end
        begin
          wait (q_count >= ready_rise_edge);
          while (watching) begin
            if (last_beat_edge != q_count)
              fail($sformatf("no beat at clk_q edge %0d with m_axis_tready high and lane 3's backlog queued", q_count));
            wait_q(1);
          end
        end
      join
      wait_progress(20, 3000);
    end
  endtask

  task automatic stage_without_commit(input logic [3:0] mask);
    logic [31:0] saved [4][5];
    logic [31:0] saved_bond;
    saved_bond = reg_bond;
    for (int lane = 0; lane < lanes; lane++) begin
      saved[lane][0] = reg_ctrl[lane];
      saved[lane][1] = reg_rate[lane];
      saved[lane][2] = reg_gain[lane];
      saved[lane][3] = reg_holdback[lane];
      saved[lane][4] = reg_lock[lane];
      apb_write(lane_address(lane, 0), reg_ctrl[lane] ^ 32'h6);
      apb_write(lane_address(lane, 1), reg_rate[lane] + 32'h0100_0000);
      apb_write(lane_address(lane, 2), reg_gain[lane] ^ 32'h0000_0505);
      apb_write(lane_address(lane, 3), reg_holdback[lane] ^ 32'h0000_0011);
      apb_write(lane_address(lane, 4), 32'h0);
    end
    apb_write(ADDR_BOND, reg_bond ^ 32'h0000_0033);
    watch_lock(mask, 8, "staged words without a commit");
    wait_progress(20);
    for (int lane = 0; lane < lanes; lane++)
      for (int field = 0; field < 5; field++)
        apb_write(lane_address(lane, field), saved[lane][field]);
    apb_write(ADDR_BOND, saved_bond);
  endtask

  // lane registers in address order: CTRL, RATE, GAIN, HOLDBACK, LOCK
  function automatic logic [11:0] lane_address(input int lane, input int field);
    return ADDR_LANE + 12'(lane * 32) + 12'(field * 4);
  endfunction

  function automatic logic [31:0] lane_mask(input int field);
    case (field)
      0: return 32'h0000_0007;
      2: return 32'h0000_0F0F;
      3: return 32'h0000_00FF;
      4: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // distinct in every field of every lane; hold-back bit 7 cleared to stay within 240
  function automatic logic [31:0] lane_value(input logic [31:0] pattern, input int lane, input int field);
    logic [7:0] key;
    logic [31:0] value;
    key = 8'(5 * lane + field + 1);
    value = pattern ^ {4{key}};
    if (field == 3)
      value[7] = 1'b0;
    return value;
  endfunction

  // register map, reset values, errors, busy, W1C and irq
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] patterns [3];
    int clamped;
    bit error;
    bit accepted;
    load_case("singles");
    startup();
    check_register_resets(1'b0);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS with lanes disabled");
    if (irq)
      fail("irq high after reset");

    // Every register of every lane gets its own value, in three orders, and all are read
    // back after the last write, so a write that also lands in another register shows.
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    for (int n = 0; n < 3; n++) begin
      apb_write(ADDR_IRQ_EN, patterns[n]);
      apb_write(ADDR_BOND, ~patterns[n]);
      for (int step = 0; step < 20; step++) begin
        int lane;
        int field;
        lane = (n == 2) ? 3 - step / 5 : step / 5;
        field = (n == 1) ? 4 - step % 5 : step % 5;
        apb_write(lane_address(lane, field), lane_value(patterns[n], lane, field));
      end
      apb_expect(ADDR_IRQ_EN, patterns[n] & 32'h0000_000F, "IRQ_EN");
      apb_expect(ADDR_BOND, ~patterns[n] & 32'h0000_00FF, "BOND");
      for (int lane = 0; lane < lanes; lane++)
        for (int field = 0; field < 5; field++)
          apb_expect(lane_address(lane, field), lane_value(patterns[n], lane, field) & lane_mask(field),
                     $sformatf("lane %0d field %0d", lane, field));
    end

    // hold-back limit
    for (int lane = 0; lane < lanes; lane++) begin
      logic [11:0] address;
      address = ADDR_LANE + 12'(lane * 32) + 12'h00C;
      apb_write(address, 32'd240);
      apb_expect(address, 32'd240, "LANE_HOLDBACK at 240");
      apb_write(address, 32'd241, 1'b1);
      apb_expect(address, 32'd240, "LANE_HOLDBACK after a refused 241");
      apb_write(address, 32'd255, 1'b1);
      apb_write(address, 32'd17 + lane);
      apb_expect(address, 32'd17 + lane, "LANE_HOLDBACK");
    end

    // unlisted addresses and read-only registers
    for (int n = 0; n < 9; n++) begin
      logic [11:0] address;
      case (n)
        0: address = 12'h018;
        1: address = 12'h0FC;
        2: address = 12'h114;
        3: address = 12'h11C;
        4: address = 12'h180;
        5: address = 12'h200;
        6: address = 12'hFFC;
        7: address = 12'h001;
        default: address = 12'h106;
      endcase
      apb_access(1'b0, address, 32'h0, data, error, accepted);
      if (!accepted || !error || data != 0)
        fail($sformatf("read of unlisted %03h: accepted %0b pslverr %0b data %08h", address, accepted, error, data));
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(ADDR_BOND, ~patterns[2] & 32'h0000_00FF, "BOND after unlisted writes");
    apb_expect(ADDR_LANE + 12'h004, lane_value(patterns[2], 0, 1), "LANE_RATE 0 after unlisted writes");
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    apb_write(ADDR_COMMIT, 32'h0);
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after writing 0");

    // refused commit: four bonded lanes in group 0
    for (int lane = 0; lane < lanes; lane++)
      apb_write(ADDR_LANE + 12'(lane * 32), 32'h3);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    apb_write(ADDR_COMMIT, 32'h0);
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after a refused commit");
    wait_q(30);
    if (last_beat_edge != 0)
      fail("traffic after a refused commit");

    // the case's configuration; a second commit while busy is refused
    write_reset_values();
    configure(1'b0);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    apb_read(ADDR_COMMIT, data);
    if (!data[0])
      fail("COMMIT not busy after a commit write");
    wait_commit_idle();
    wait_q(16);
    start_segment();
    wait_progress(20);

    // clamp at the lower interval limit shows in STATUS
    apb_write(ADDR_LANE + 12'h064, 32'h0800_0000);
    commit();
    wait_q(20);
    apb_read(ADDR_STATUS, data);
    if (data[11:8] != 4'b1000)
      fail($sformatf("STATUS %08h, expected clamp of lane 3 alone", data));

    // Clamp at the upper limit. P + I changes sign from one detector output to the
    // next, so the sum reaches 2^32 in part of the reads only.
    apb_write(ADDR_LANE + 12'h064, 32'hFFFF_FFFF);
    commit();
    clamped = 0;
    for (int n = 0; n < 40; n++) begin
      apb_read(ADDR_STATUS, data);
      if (data[10:8] != 0)
        fail($sformatf("STATUS %08h, clamp on a lane whose rate did not change", data));
      if (data[11])
        clamped = clamped + 1;
    end
    if (clamped == 0)
      fail("no clamp of lane 3 in 40 STATUS reads with LANE_RATE 3 at FFFFFFFF");
    $display("upper clamp of lane 3 in %0d of 40 STATUS reads", clamped);
    apb_write(ADDR_LANE + 12'h064, RATE_RESET);
    commit();

    // overflow of every queue, irq per enable, W1C per flag
    allow_drop = 1'b1;
    apb_write(ADDR_IRQ_EN, 32'h0);
    // 400 cycles fill even the 200 Mbaud lane's queue (0.36 entries a cycle)
    stall(400);
    wait_progress(5);
    apb_read(ADDR_OVERFLOW, data);
    if (data != 32'hF)
      fail($sformatf("OVERFLOW %08h after a stall of 400 clk_q cycles", data));
    if (irq)
      fail("irq with IRQ_EN clear");
    for (int lane = 0; lane < lanes; lane++) begin
      apb_write(ADDR_IRQ_EN, 32'h1 << lane);
      wait_pclk(2);
      if (!irq)
        fail($sformatf("irq low with OVERFLOW %08h and IRQ_EN bit %0d", data, lane));
    end
    apb_write(ADDR_IRQ_EN, 32'h1);
    apb_write(ADDR_OVERFLOW, 32'h0);
    apb_expect(ADDR_OVERFLOW, 32'hF, "OVERFLOW after writing 0");
    check_overflow_clear(4'b0001);
    wait_pclk(2);
    if (irq)
      fail("irq high after its flag was cleared");
    apb_expect(ADDR_OVERFLOW, 32'hE, "OVERFLOW after clearing bit 0");
    check_overflow_clear(4'b1110);
    apb_write(ADDR_IRQ_EN, 32'h0);

    // A discarded entry is no drop. Lane 0's hold-back is raised by 200 late in a stall
    // that has filled its queue, so its next 100 entries are discarded in a full queue,
    // and its flag must stay clear after a W1C in the rest of the stall.
    stall_request = 480;
    wait_q(300);
    raise_holdback(0, 200);
    commit();
    check_feeding("the hold-back commit in a full queue");
    apb_read(ADDR_OVERFLOW, data);
    if (!data[0])
      fail($sformatf("OVERFLOW %08h, queue 0 not full before its hold-back commit", data));
    check_overflow_clear(4'b0001);
    if (stall_left < 40)
      fail($sformatf("stall ends %0d clk_q cycles after the W1C of queue 0", stall_left));
    wait (stall_left == 0);
    wait_progress(5);
    apb_read(ADDR_OVERFLOW, data);
    if (data[0])
      fail($sformatf("OVERFLOW %08h, queue 0 flagged for entries discarded in a full queue", data));
    finish_case();

    // lock bit of STATUS
    lock_level_segment();
  endtask

  // lock against the carriers
  // STATUS is read back to back while a case's samples are fed. Each read is kept with the
  // index of the input sample being fed when it returns.
  localparam int STATUS_MAX = 4096;
  int status_count;
  int status_sample [STATUS_MAX];
  logic [31:0] status_value [STATUS_MAX];

  // Lanes of never_locked are judged at each read, ahead of any stream error.
  task automatic read_status_while_feeding(input logic [3:0] never_locked = 4'b0000);
    logic [31:0] data;
    logic [3:0] reported;
    status_count = 0;
    reported = 4'b0000;
    while (feeding && status_count < STATUS_MAX) begin
      apb_read(ADDR_STATUS, data);
      status_sample[status_count] = feed_index;
      status_value[status_count] = data;
      status_count = status_count + 1;
      for (int lane = 0; lane < lanes; lane++)
        if (never_locked[lane] && data[lane] && !reported[lane]) begin
          fail($sformatf("lane %0d reads locked at input sample %0d (STATUS %08h), no lock expected", lane, feed_index,
                         data));
          reported[lane] = 1'b1;
        end
      if (data[11:8] != 0)
        fail($sformatf("clamp at input sample %0d, STATUS %08h", feed_index, data));
      if ((data & ~32'h0000_0F0F) != 0)
        fail($sformatf("STATUS reserved bits %08h", data));
    end
    $display("%0d STATUS reads while %0d input samples were fed", status_count, input_len);
  endtask

  // Lock edges of a lane in clk_car cycles, from the line "Lane L: lock rises at ... and
  // clears at ..." of the case text
  int lock_rises [64];
  int lock_clears [64];
  int rise_count;
  int clear_count;

  task automatic read_lock_edges(input string name, input int lane);
    int fd;
    int split;
    int value;
    bit in_number;
    bit found;
    byte character;
    string line;
    string head;
    rise_count = 0;
    clear_count = 0;
    found = 1'b0;
    fd = $fopen({"tests/cases/", name, "/case.txt"}, "r");
    if (fd == 0) begin
      fail({"missing the case text of ", name});
      return;
    end
    head = $sformatf("Lane %0d: lock rises at ", lane);
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > head.len() && line.substr(0, head.len() - 1) == head) begin
        found = 1'b1;
        split = line.len();
        for (int k = head.len(); k + 10 <= line.len(); k++)
          if (line.substr(k, k + 9) == " clears at")
            split = k;
        value = 0;
        in_number = 1'b0;
        character = 8'h20;
        for (int k = head.len(); k <= line.len() && character != 8'h2E; k++) begin
          character = (k < line.len()) ? line[k] : 8'h2E;
          if (character >= 8'h30 && character <= 8'h39) begin
            value = value * 10 + int'(character - 8'h30);
            in_number = 1'b1;
          end else begin
            if (in_number && k <= split && rise_count < 64) begin
              lock_rises[rise_count] = value;
              rise_count = rise_count + 1;
            end else if (in_number && k > split && clear_count < 64) begin
              lock_clears[clear_count] = value;
              clear_count = clear_count + 1;
            end
            value = 0;
            in_number = 1'b0;
          end
        end
      end
    end
    $fclose(fd);
    if (!found)
      fail($sformatf("no lock edges of lane %0d in the case text of %s", lane, name));
  endtask

  // Every STATUS read against the lock edges of the case text. Channel output c is in C
  // while input sample 2c is fed, plus the bank's delay, so a read that returns at input
  // sample f shows lock of a cycle no later than f / 2. LOCK_DELAY_SAMPLES covers the
  // bank, the lane, the STATUS synchronizer and the read the other way.
  localparam int LOCK_DELAY_SAMPLES = 200;

  task automatic expect_lock_edges(input string name, input int lane);
    read_lock_edges(name, lane);
    check_lock_windows(lane, "the case text");
  endtask

  // Every STATUS read of lane against the edges in lock_rises and lock_clears
  task automatic check_lock_windows(input int lane, input string source);
    int edges [130];
    int edge_count;
    int rises;
    int clears;
    int first;
    int last;
    bit locked;
    int reads;
    int wrong;

    // window boundaries in cycles, in order
    edge_count = 0;
    rises = 0;
    clears = 0;
    while (rises < rise_count || clears < clear_count) begin
      if (clears >= clear_count || (rises < rise_count && lock_rises[rises] < lock_clears[clears])) begin
        edges[edge_count] = lock_rises[rises];
        rises = rises + 1;
      end else begin
        edges[edge_count] = lock_clears[clears];
        clears = clears + 1;
      end
      edge_count = edge_count + 1;
    end

    // windows: before the first edge, then between edges, alternating from unlocked
    reads = 0;
    wrong = 0;
    for (int w = 0; w <= edge_count; w++) begin
      locked = w % 2 == 1;
      first = (w == 0) ? 0 : 2 * edges[w - 1] + LOCK_DELAY_SAMPLES;
      last = (w == edge_count) ? input_len + 1 : 2 * edges[w];
      for (int n = 0; n < status_count; n++)
        if (status_sample[n] >= first && status_sample[n] < last) begin
          reads = reads + 1;
          if (status_value[n][lane] != locked) begin
            wrong = wrong + 1;
            if (wrong == 1)
              fail($sformatf("lane %0d reads %0s at input sample %0d (STATUS %08h), %0s gives %0s from cycle %0d",
                             lane, status_value[n][lane] ? "locked" : "unlocked", status_sample[n], status_value[n],
                             source, locked ? "lock" : "no lock", (w == 0) ? 0 : edges[w - 1]));
          end
        end
    end
    if (reads == 0)
      fail($sformatf("lane %0d: no STATUS read inside its lock windows", lane));
    $display("lane %0d: %0d lock edges from %0s, %0d reads inside their windows, %0d wrong", lane, edge_count,
             source, reads, wrong);
  endtask

  // Enabled lanes with no carrier above the floor, bonded or not, never read locked.
  task automatic test_lock_absent(input string name);
    begin_case(name);
    read_status_while_feeding(4'b1111);
    for (int lane = 0; lane < lanes; lane++)
      expect_lock_edges(name, lane);
    finish_case();
    apb_expect(ADDR_STATUS, 32'h0, "after the case, on an input of zeros");
  endtask

  // Lane 0 through an empty channel, a level with dips and the empty channel again, in
  // case empty. Channel 0 carries LEVEL in I and 0 in Q (exactly, since the bank's gain at
  // DC is 1), and the detector gives 0 on a constant, so the lock rule decides on the floor
  // alone. We use a level on the positive I rail because no case has symbols there.
  //
  // Lane 0 runs alone at an interval of 12 samples, so its detector outputs are
  // LEVEL_SPACING cycles apart. A dip of DIP_SAMPLES zeros leaves 166 consecutive channel
  // outputs below the floor (the bank's step goes from 203 to 55 in one output), so it holds
  // 7 detector outputs, or 6, and never 8. From a full score a dip takes the score to 35 or
  // 39, and lock must hold through it. A score that left 63 at a counting output would read
  // 31 after one dip in five, for one spacing. Dips come every 41 outputs, and the second
  // five are moved by half a spacing in case the first five hold only 6 outputs each.
  localparam int LEVEL_FIRST = 1760;
  localparam int LEVEL_SPACING = 24;
  localparam int DIP_FIRST = 5280;
  localparam int DIP_SAMPLES = 332;
  localparam int DIP_PERIOD = 41 * 2 * LEVEL_SPACING;
  localparam int DIPS = 10;
  localparam int LEVEL_END = DIP_FIRST + DIPS * DIP_PERIOD + LEVEL_SPACING;
  localparam int LEVEL_INPUT_LEN = LEVEL_END + 1440;
  localparam logic [11:0] LEVEL = 12'd256;
  localparam logic [31:0] LEVEL_RATE = 32'hC000_0000;

  task automatic lock_level_segment();
    int dip_start;
    load_case("empty");
    for (int n = 0; n < LEVEL_INPUT_LEN; n++)
      input_mem[n] = 32'h0100_0000;
    for (int n = LEVEL_FIRST; n < LEVEL_END; n++)
      input_mem[n][11:0] = LEVEL;
    for (int dip = 0; dip < DIPS; dip++) begin
      dip_start = DIP_FIRST + dip * DIP_PERIOD + ((dip >= DIPS / 2) ? LEVEL_SPACING : 0);
      for (int n = dip_start; n < dip_start + DIP_SAMPLES; n++)
        input_mem[n][11:0] = 12'd0;
    end
    input_len = LEVEL_INPUT_LEN;
    startup();
    configure(1'b0);
    apb_write(ADDR_LANE, 32'h1);
    apb_write(ADDR_LANE + 12'h004, LEVEL_RATE);
    commit();
    start_segment();

    // The steps of the level also reach channels 1 to 3 for a few outputs, below the floor,
    // so the stream is checked for order and loss but not against the model.
    for (int lane = 0; lane < lanes; lane++)
      exact[lane] = 1'b0;
    read_status_while_feeding(4'b1110);
    for (int lane = 1; lane < lanes; lane++)
      expect_lock_edges("empty", lane);

    // Lock comes with the 32nd output at the level, at least 31 spacings after the level
    // is in C, and falls with the 8th output below the floor after its end.
    rise_count = 1;
    lock_rises[0] = LEVEL_FIRST / 2 + 31 * LEVEL_SPACING;
    clear_count = 1;
    lock_clears[0] = LEVEL_END / 2 + 7 * LEVEL_SPACING;
    check_lock_windows(0, "the lock rule");
    finish_case();
    apb_expect(ADDR_STATUS, 32'h0, "after the level and the end of the input");
  endtask

  // Carriers that arrive and fade (case fade). Every lane clears when the input ends, because
  // C then holds no valid channel output.
  task automatic test_lock_fade();
    begin_case("fade");
    read_status_while_feeding();
    for (int lane = 0; lane < lanes; lane++)
      expect_lock_edges("fade", lane);
    finish_case();
    apb_expect(ADDR_STATUS, 32'h0, "after the input ends");
  endtask

  // The lanes locked in the last STATUS read before input sample at either each read
  // unlocked in [at, at + LOCK_FALL_SAMPLES) and locked again before input sample stop, or
  // read locked in every read of that window. A cleared score needs 32 outputs, at least 64
  // cycles, to lock again, so with the margin of LOCK_DELAY_SAMPLES a fall shows in the window.
  localparam int LOCK_FALL_SAMPLES = LOCK_DELAY_SAMPLES + 200;

  task automatic expect_lock_around(input int at, input int stop, input bit lost, input string what);
    int last;
    logic [3:0] held;
    logic [3:0] fell;
    logic [3:0] back;
    last = -1;
    fell = 4'b0000;
    back = 4'b0000;
    for (int n = 0; n < status_count; n++)
      if (status_sample[n] < at) begin
        last = n;
      end else if (status_sample[n] < stop) begin
        if (status_sample[n] < at + LOCK_FALL_SAMPLES)
          fell = fell | ~status_value[n][3:0];
        back = back | (fell & status_value[n][3:0]);
      end
    held = (last < 0) ? 4'b0000 : status_value[last][3:0];
    if (held == 0)
      fail($sformatf("%s at input sample %0d: no lane locked before it", what, at));
    if (lost && (fell & held) != held)
      fail($sformatf("%s at input sample %0d: lanes %04b kept lock", what, at, held & ~fell));
    if (lost && (back & held) != held)
      fail($sformatf("%s at input sample %0d: lanes %04b not locked again before input sample %0d", what, at,
                     held & ~back, stop));
    if (!lost && (fell & held) != 0)
      fail($sformatf("%s at input sample %0d: lanes %04b lost lock", what, at, fell & held));
    $display("%s at input sample %0d: locked %04b before, unlocked %04b in the next %0d samples, locked again %04b",
             what, at, held, fell, LOCK_FALL_SAMPLES, back);
  endtask

  // One-sample gaps of smp_valid in the workload's input, at an odd and at an even input
  // sample, then a shortest rst_div_n pulse. Only the even gap and the pulse put an output
  // with ch_valid = 0 into C, so only they may clear lock. Input sample n is x[n] of the
  // bank, because the input starts on a clk_q edge. The workload's lanes also drop lock on
  // |E| every few hundred cycles, so the odd gap sits where they hold lock without it.
  localparam int GAP_ODD = 701;
  localparam int GAP_EVEN = 2000;
  localparam int DIV_PULSE = 8000;

  task automatic test_lock_gap();
    load_case("workload");
    input_mem[GAP_ODD][24] = 1'b0;
    input_mem[GAP_EVEN][24] = 1'b0;
    startup();
    configure();
    start_segment();

    // The gaps change every later symbol, and the pulse restarts the bank, so from the
    // first gap the stream is checked for order and loss but not against the model.
    fork
      read_status_while_feeding();
      begin
        wait (feed_index >= GAP_ODD);
        for (int lane = 0; lane < lanes; lane++)
          exact[lane] = 1'b0;
        wait (feed_index >= DIV_PULSE);
        reset_pulse("rst_div_n", 4);
      end
    join

    expect_lock_around(GAP_ODD, GAP_EVEN, 1'b0, "odd gap");
    expect_lock_around(GAP_EVEN, DIV_PULSE, 1'b1, "even gap");
    expect_lock_around(DIV_PULSE, input_len + 1, 1'b1, "rst_div_n pulse");
    finish_case();
    apb_expect(ADDR_STATUS, 32'h0, "after the input ends");
  endtask

  // run selection
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;

    // the lane's runs name the period of clk_car, which is two clk_s periods
    if ($value$plusargs("period_of=%s", period_clock) && period_clock == "clk_car")
      period_ns = period_ns / 2.0;
    void'($urandom(seed));
    scan_clock_on = test_name != "workload";
    registers_reset();
    shadows_reset();
    checker_reset();
    start_clocks();

    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, clk_s period %0.3f ns", test_name, seed, period_ns);
    // Icarus cannot compare strings in a case statement, so the run is picked by if.
    if (test_name == "workload")
      test_workload();
    else if (test_name == "holdback")
      test_holdback();
    else if (test_name == "pair")
      test_pair();
    else if (test_name == "stall")
      test_stall();
    else if (test_name == "reset_div")
      test_reset_div();
    else if (test_name == "reset_s")
      test_reset_s();
    else if (test_name == "reset_car")
      test_reset_car();
    else if (test_name == "reset_q")
      test_reset_q();
    else if (test_name == "reset_apb")
      test_reset_apb();
    else if (test_name == "reset_all")
      test_reset_all();
    else if (test_name == "config")
      test_config();
    else if (test_name == "apb")
      test_apb();
    else if (test_name == "lock_empty")
      test_lock_absent("empty");
    else if (test_name == "lock_noise")
      test_lock_absent("noise");
    else if (test_name == "lock_fade")
      test_lock_fade();
    else if (test_name == "lock_gap")
      test_lock_gap();
    else if (test_name == "reset_car_stale")
      test_reset_car_stale();
    else if (test_name == "commit_stop")
      test_commit_stop();
    else if (test_name == "commit_div_sweep")
      test_commit_div_sweep();
    else if (test_name == "tvalid_reset")
      test_tvalid_reset();
    else if (test_name == "triple_restart")
      test_triple_restart();
    else
      fail({"unknown test ", test_name});
    $display("%0d beats, %0d clk_q cycles, %0.1f ns", beats, q_count, $realtime);
    finish_run();
  end

endmodule
