// Lane testbench: ins_lane alone, every output compared with the model in every clk_car cycle
`timescale 1ns/1ps

module ins_lane_tb;

  localparam int CYCLE_MAX = 1 << 14;
  localparam int APB_MAX = 256;
  localparam int ERROR_PRINT_MAX = 30;

  logic clk_car = 1'b0;
  logic rst_n = 1'b0;
  logic [11:0] ch_i = '0;
  logic [11:0] ch_q = '0;
  logic ch_valid = 1'b0;
  logic [31:0] rate_val = '0;
  logic rate_valid = 1'b0;
  logic cfg_enable = 1'b0;
  logic [31:0] cfg_rate = '0;
  logic [3:0] cfg_kp = '0;
  logic [3:0] cfg_ki = '0;
  logic [15:0] cfg_lock_level = '0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [11:0] sym_i;
  wire [11:0] sym_q;
  wire sym_valid;
  wire [15:0] ted_err;
  wire ted_valid;
  wire [31:0] ted_int;
  wire sts_lock;
  wire sts_clamp;
  wire [3:0] scan_out;

  ins_lane dut (
    .clk_car(clk_car),
    .rst_n(rst_n),
    .ch_i(ch_i),
    .ch_q(ch_q),
    .ch_valid(ch_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_valid(sym_valid),
    .ted_err(ted_err),
    .ted_valid(ted_valid),
    .ted_int(ted_int),
    .rate_val(rate_val),
    .rate_valid(rate_valid),
    .cfg_enable(cfg_enable),
    .cfg_rate(cfg_rate),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_lock_level(cfg_lock_level),
    .sts_lock(sts_lock),
    .sts_clamp(sts_clamp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lane;
  bit with_rate;
  string test_name;
  string case_name;
  string case_dir;
  real period_ns;
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_PRINT_MAX)
      $display("ERROR %0.3f ns [lane %0d] %s", $realtime, lane, message);
  endtask

  // Lock checks print past the error limit, since the per-cycle compare fills it first.
  task automatic lock_error(input string message);
    $display("LOCK %s", message);
    fail(message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors on lane %0d", errors, lane);
    $finish;
  endtask

  // case data
  logic [31:0] channel_mem [CYCLE_MAX];
  logic [75:0] output_mem [CYCLE_MAX];
  logic [43:0] apb_mem [APB_MAX];
  int channel_len;
  int output_len;

  // windows of a shared estimate at the rate_ port: start, stop, value
  logic [31:0] rate_mem [12];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    for (int n = 0; n < CYCLE_MAX; n++) begin
      channel_mem[n] = 32'hFFFF_FFFF;
      output_mem[n] = {76{1'b1}};
    end
    for (int n = 0; n < APB_MAX; n++)
      apb_mem[n] = 44'hFFF_FFFF_FFFF;

    path = {case_dir, $sformatf("channel_lane%0d.hex", lane)};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, channel_mem);
    channel_len = 0;
    while (channel_len < CYCLE_MAX && channel_mem[channel_len] != 32'hFFFF_FFFF)
      channel_len = channel_len + 1;

    if (with_rate)
      path = {case_dir, $sformatf("outputs_lane%0d_rate.hex", lane)};
    else
      path = {case_dir, $sformatf("outputs_lane%0d.hex", lane)};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, output_mem);
    output_len = 0;
    while (output_len < CYCLE_MAX && output_mem[output_len] != {76{1'b1}})
      output_len = output_len + 1;
    if (channel_len == 0 || output_len <= channel_len)
      fail($sformatf("case holds %0d channel samples and %0d output cycles", channel_len, output_len));

    for (int n = 0; n < 12; n++)
      rate_mem[n] = 32'hFFFF_FFFF;
    if (with_rate) begin
      path = {case_dir, $sformatf("rate_lane%0d.hex", lane)};
      if (!file_exists(path)) begin
        fail({"missing ", path});
        finish_run();
      end
      $readmemh(path, rate_mem);
    end

    // the lane's configuration from the case's APB writes
    path = {case_dir, "apb.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, apb_mem);
    for (int n = 0; n < APB_MAX && apb_mem[n][43:32] != 12'hFFF; n++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(lane * 32);
      if (apb_mem[n][43:32] == base)
        cfg_enable = apb_mem[n][0];
      else if (apb_mem[n][43:32] == base + 12'h004)
        cfg_rate = apb_mem[n][31:0];
      else if (apb_mem[n][43:32] == base + 12'h008) begin
        cfg_kp = apb_mem[n][3:0];
        cfg_ki = apb_mem[n][11:8];
      end else if (apb_mem[n][43:32] == base + 12'h010)
        cfg_lock_level = apb_mem[n][15:0];
    end
    if (!cfg_enable)
      fail("the case does not enable the lane");
    $display("lane %0d: %0d channel samples, %0d output cycles, rate %08h, kp %0d, ki %0d, lock %0d", lane,
             channel_len, output_len, cfg_rate, cfg_kp, cfg_ki, cfg_lock_level);
  endtask

  // Every output in every cycle, valid or not: ted_err must hold between strobes.
  task automatic check_outputs(input int cycle);
    logic [75:0] seen;
    logic [75:0] want;
    seen = {sts_clamp, sts_lock, ted_int, ted_valid, ted_err, sym_valid, sym_q, sym_i};
    want = output_mem[cycle];
    if (seen !== want)
      fail($sformatf("cycle %0d: sym %03h %03h %0b, ted_err %04h %0b, ted_int %08h, lock %0b, clamp %0b; model sym %03h %03h %0b, ted_err %04h %0b, ted_int %08h, lock %0b, clamp %0b",
                     cycle, seen[11:0], seen[23:12], seen[24], seen[40:25], seen[41], seen[73:42], seen[74], seen[75],
                     want[11:0], want[23:12], want[24], want[40:25], want[41], want[73:42], want[74], want[75]));
  endtask

  // Lock score of the specification, kept beside the lane from its ports. E is valid one
  // cycle before ted_valid, and the score moves on the edge after E from the symbol
  // register and C.valid of that cycle, which the bench saw at the previous negative edge
  // as sym_i, sym_q and ch_valid.
  int lock_score = 0;
  logic [11:0] symbol_i_before = '0;
  logic [11:0] symbol_q_before = '0;
  bit capture_valid_before = 1'b0;
  int counted_outputs = 0;
  int below_floor_outputs = 0;
  bit output_counted = 1'b0;
  bit output_below_floor = 1'b0;
  bit lock_history [CYCLE_MAX];

  function automatic bit at_floor(input logic [11:0] value);
    return $signed(value) >= 12'sd64 || $signed(value) <= -12'sd64;
  endfunction

  task automatic check_lock(input int cycle);
    int magnitude;
    output_counted = 1'b0;
    output_below_floor = 1'b0;
    if (!rst_n || !cfg_enable) begin
      lock_score = 0;
    end else if (!capture_valid_before) begin
      lock_score = 0;
    end else if (ted_valid) begin
      magnitude = ted_err[15] ? 65536 - int'(ted_err) : int'(ted_err);
      if (magnitude >= int'(cfg_lock_level)) begin
        lock_score = 0;
      end else if (at_floor(symbol_i_before) || at_floor(symbol_q_before)) begin
        output_counted = 1'b1;
        counted_outputs = counted_outputs + 1;
        if (lock_score < 63)
          lock_score = lock_score + 1;
      end else begin
        output_below_floor = 1'b1;
        below_floor_outputs = below_floor_outputs + 1;
        lock_score = (lock_score < 4) ? 0 : lock_score - 4;
      end
    end
    if (sts_lock !== (lock_score >= 32))
      fail($sformatf("cycle %0d: sts_lock %0b, the lock score of the specification stands at %0d", cycle, sts_lock,
                     lock_score));
    if (cycle >= 0 && cycle < CYCLE_MAX)
      lock_history[cycle] = sts_lock;
    symbol_i_before = sym_i;
    symbol_q_before = sym_q;
    capture_valid_before = rst_n && cfg_enable && ch_valid;
  endtask

  // Lock edges of the lane from its case text: the first-lock column of the table and the
  // line "Lane L: lock rises at ... and clears at ...", where the case has one.
  int lock_rises [64];
  int lock_clears [64];
  int rise_count;
  int clear_count;
  bit edges_found;
  string first_lock_text;

  // n-th word of a line, from 0
  function automatic string word(input string line, input int n);
    int count;
    int first;
    bit in_word;
    count = 0;
    in_word = 1'b0;
    first = 0;
    for (int k = 0; k <= line.len(); k++) begin
      if (k < line.len() && line[k] != 8'h20 && line[k] != 8'h0A && line[k] != 8'h09) begin
        if (!in_word)
          first = k;
        in_word = 1'b1;
      end else begin
        if (in_word && count == n)
          return line.substr(first, k - 1);
        if (in_word)
          count = count + 1;
        in_word = 1'b0;
      end
    end
    return "";
  endfunction

  task automatic read_case_text();
    int fd;
    int fields;
    int row_lane;
    int split;
    int value;
    bit in_number;
    byte character;
    string line;
    string head;
    edges_found = 1'b0;
    first_lock_text = "";
    rise_count = 0;
    clear_count = 0;
    fd = $fopen({case_dir, "case.txt"}, "r");
    if (fd == 0) begin
      fail({"missing ", case_dir, "case.txt"});
      return;
    end
    head = $sformatf("Lane %0d: lock rises at ", lane);
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));

      // table row of the lane
      fields = $sscanf(line, "%d", row_lane);
      if (fields == 1 && row_lane == lane && word(line, 13) != "")
        first_lock_text = word(line, 13);

      // lock edges
      if (line.len() > head.len() && line.substr(0, head.len() - 1) == head) begin
        edges_found = 1'b1;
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
  endtask

  // sts_lock against the case text in every cycle of the run
  task automatic check_lock_windows();
    int rises;
    int clears;
    int wrong;
    int first_wrong;
    int first_seen;
    bit expected;
    read_case_text();

    first_seen = -1;
    for (int cycle = 0; cycle < output_len && first_seen < 0; cycle++)
      if (lock_history[cycle])
        first_seen = cycle;
    if (first_lock_text == "")
      lock_error("no table row for the lane in the case text");
    else if (!with_rate) begin
      if (first_lock_text == "never" ? first_seen != -1 : first_seen != first_lock_text.atoi())
        lock_error($sformatf("first lock in cycle %0d, the case text gives %s", first_seen, first_lock_text));
      else
        $display("first lock %s, as the case text gives", first_lock_text);
    end

    if (!edges_found) begin
      if (case_name != "singles")
        lock_error("no lock edges for the lane in the case text");
      return;
    end
    rises = 0;
    clears = 0;
    wrong = 0;
    first_wrong = -1;
    for (int cycle = 0; cycle < output_len; cycle++) begin
      while (rises < rise_count && lock_rises[rises] <= cycle)
        rises = rises + 1;
      while (clears < clear_count && lock_clears[clears] <= cycle)
        clears = clears + 1;
      expected = rises > clears;
      if (lock_history[cycle] != expected) begin
        wrong = wrong + 1;
        if (first_wrong < 0)
          first_wrong = cycle;
      end
    end
    if (wrong != 0) begin
      lock_error($sformatf("sts_lock differs from the case text's lock edges in %0d cycles, first in cycle %0d", wrong,
                           first_wrong));
    end else begin
      $display("sts_lock follows the case text's %0d rises and %0d clears in all %0d cycles", rise_count, clear_count,
               output_len);
    end
  endtask

  // one clk_car cycle of a directed test
  int cycle = 0;

  task automatic step(input logic [11:0] level_i, input logic [11:0] level_q, input bit valid);
    ch_i = level_i;
    ch_q = level_q;
    ch_valid = valid;
    @(negedge clk_car);
    check_lock(cycle);
    cycle = cycle + 1;
  endtask

  task automatic start_directed(input logic [15:0] lock_level, input logic [3:0] kp, input logic [3:0] ki,
                                input int cycles);
    cfg_enable = 1'b1;
    cfg_rate = 32'h1199_999A;
    cfg_kp = kp;
    cfg_ki = ki;
    cfg_lock_level = lock_level;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_car = ~clk_car;
      end
      begin
        #(period_ns * (cycles + 100));
        fail("watchdog");
        finish_run();
      end
    join_none
    repeat (6) @(negedge clk_car);
    rst_n = 1'b1;
  endtask

  // Lock floor. A constant channel gives interpolants equal to it at every mu and a
  // detector output of 0, so each level decides lock on the floor alone. A level that
  // counts locks with the 32nd output after the score of the level before has run down
  // to 0, and a level below the floor never adds to the score.
  localparam int FLOOR_LEVELS = 14;
  localparam int FLOOR_CYCLES = 240;
  localparam int SETTLE_CYCLES = 40;

  task automatic test_floor();
    logic [11:0] level_i [FLOOR_LEVELS];
    logic [11:0] level_q [FLOOR_LEVELS];
    bit counts [FLOOR_LEVELS];
    int outputs_from_zero;
    int lock_output;
    int gained;
    bit was_locked;
    {level_i[0], level_q[0], counts[0]} = {12'sd64, 12'sd0, 1'b1};
    {level_i[1], level_q[1], counts[1]} = {12'sd0, 12'sd0, 1'b0};
    {level_i[2], level_q[2], counts[2]} = {12'sd63, 12'sd63, 1'b0};
    {level_i[3], level_q[3], counts[3]} = {-12'sd64, 12'sd0, 1'b1};
    {level_i[4], level_q[4], counts[4]} = {-12'sd63, -12'sd63, 1'b0};
    {level_i[5], level_q[5], counts[5]} = {12'sd0, 12'sd64, 1'b1};
    {level_i[6], level_q[6], counts[6]} = {12'sd63, -12'sd63, 1'b0};
    {level_i[7], level_q[7], counts[7]} = {12'sd0, -12'sd64, 1'b1};
    {level_i[8], level_q[8], counts[8]} = {-12'sd63, 12'sd63, 1'b0};
    {level_i[9], level_q[9], counts[9]} = {12'sd63, 12'sd64, 1'b1};
    {level_i[10], level_q[10], counts[10]} = {-12'sd63, -12'sd1, 1'b0};
    {level_i[11], level_q[11], counts[11]} = {12'sd2047, -12'sd2048, 1'b1};
    {level_i[12], level_q[12], counts[12]} = {12'sd1, 12'sd1, 1'b0};
    {level_i[13], level_q[13], counts[13]} = {-12'sd2048, 12'sd63, 1'b1};

    output_len = FLOOR_LEVELS * FLOOR_CYCLES;
    start_directed(16'd768, 4'd13, 4'd12, output_len);
    for (int n = 0; n < FLOOR_LEVELS; n++) begin
      outputs_from_zero = 0;
      lock_output = 0;
      gained = 0;
      was_locked = sts_lock;
      for (int k = 0; k < FLOOR_CYCLES; k++) begin
        step(level_i[n], level_q[n], 1'b1);
        if (sym_valid && k >= SETTLE_CYCLES && (sym_i !== level_i[n] || sym_q !== level_q[n]))
          fail($sformatf("level %0d %0d: symbol %0d %0d", $signed(level_i[n]), $signed(level_q[n]), $signed(sym_i),
                         $signed(sym_q)));
        if (lock_score == 0)
          outputs_from_zero = 0;
        else if (ted_valid)
          outputs_from_zero = outputs_from_zero + 1;
        if (sts_lock && !was_locked)
          lock_output = outputs_from_zero;
        was_locked = sts_lock;
        if (!counts[n] && k >= SETTLE_CYCLES && (output_counted || sts_lock))
          gained = gained + 1;
      end
      if (counts[n] && (!sts_lock || lock_score != 63 || lock_output != 32))
        lock_error($sformatf("level %0d %0d: sts_lock %0b, score %0d at the end, lock with output %0d of the level",
                       $signed(level_i[n]), $signed(level_q[n]), sts_lock, lock_score, lock_output));
      if (!counts[n] && (gained != 0 || lock_score != 0))
        lock_error($sformatf("level %0d %0d: %0d settled cycles gained score or read locked, score %0d at the end",
                       $signed(level_i[n]), $signed(level_q[n]), gained, lock_score));
      if (counts[n])
        $display("level %0d %0d: lock with output %0d of the level, score %0d", $signed(level_i[n]),
                 $signed(level_q[n]), lock_output, lock_score);
      else
        $display("level %0d %0d: no score gained, sts_lock %0b", $signed(level_i[n]), $signed(level_q[n]), sts_lock);
    end
    $display("%0d cycles, %0d detector outputs counted towards lock", cycle, counted_outputs);
    finish_run();
  endtask

  // Lock score from a full score, at the level (64, 0). cfg_lock_level is above any |E|
  // and kp, ki are 0, so that the dips below move neither the score through |E| nor the
  // symbol clock more than a fraction of a sample.
  localparam int SCORE_CYCLES = 4000;

  task automatic hold_level(input int cycles);
    for (int k = 0; k < cycles; k++)
      step(12'sd64, 12'sd0, 1'b1);
  endtask

  task automatic test_score();
    int below;
    int run;
    int lock_cycle;
    bit done;
    output_len = SCORE_CYCLES;
    start_directed(16'hFFFF, 4'd0, 4'd0, SCORE_CYCLES);

    // full score
    hold_level(300);
    if (lock_score != 63 || !sts_lock)
      lock_error($sformatf("score %0d, sts_lock %0b after 300 cycles at 64", lock_score, sts_lock));

    // One channel sample of 0 falls between two on-time interpolants or gives one
    // below the floor, depending on mu, so try until it gives one.
    done = 1'b0;
    for (int attempt = 0; attempt < 8 && !done; attempt++) begin
      below = 0;
      step(12'sd0, 12'sd0, 1'b1);
      for (int k = 0; k < 60; k++) begin
        if (output_below_floor)
          below = below + 1;
        if (!sts_lock)
          lock_error($sformatf("cycle %0d: lock lost after %0d below-floor output from a full score", cycle - 1, below));
        step(12'sd64, 12'sd0, 1'b1);
      end
      if (below > 1)
        lock_error($sformatf("one channel sample of 0 gave %0d below-floor outputs", below));
      if (lock_score != 63)
        lock_error($sformatf("score %0d, not back at 63, after a single below-floor output", lock_score));
      done = below == 1;
      if (done)
        $display("one below-floor output from a full score in cycle %0d: sts_lock stays 1", cycle - 60);
    end
    if (!done)
      lock_error("no single below-floor output in 8 tries");

    // eight below-floor outputs in a row
    run = 0;
    lock_cycle = -1;
    for (int k = 0; k < 60; k++) begin
      step(12'sd0, 12'sd0, 1'b1);
      if (output_below_floor) begin
        run = run + 1;
        if (run <= 7 && !sts_lock)
          lock_error($sformatf("cycle %0d: lock lost after %0d below-floor outputs from a full score", cycle - 1, run));
        if (run == 8) begin
          lock_cycle = cycle - 1;
          if (sts_lock)
            lock_error($sformatf("cycle %0d: lock kept after 8 below-floor outputs from a full score", cycle - 1));
        end
      end else if (output_counted) begin
        run = 0;
      end
    end
    if (run < 8)
      lock_error($sformatf("only %0d below-floor outputs in the dip", run));
    else
      $display("lock falls with the 8th below-floor output in a row (cycle %0d), %0d in the dip", lock_cycle, run);
    if (lock_score != 0 || sts_lock)
      lock_error($sformatf("score %0d, sts_lock %0b after the dip", lock_score, sts_lock));

    // back to a full score, then a gap of one channel sample
    hold_level(300);
    if (lock_score != 63 || !sts_lock)
      lock_error($sformatf("score %0d, sts_lock %0b after 300 cycles back at 64", lock_score, sts_lock));
    step(12'sd64, 12'sd0, 1'b0);
    if (!sts_lock)
      lock_error($sformatf("cycle %0d: lock lost while C holds the invalid sample", cycle - 1));
    step(12'sd64, 12'sd0, 1'b1);
    if (sts_lock)
      lock_error($sformatf("cycle %0d: lock kept in the cycle after C held an invalid sample", cycle - 1));
    else
      $display("gap in cycle %0d: sts_lock 0 from cycle %0d", cycle - 2, cycle - 1);
    lock_cycle = -1;
    for (int k = 0; k < 300; k++) begin
      step(12'sd64, 12'sd0, 1'b1);
      if (sts_lock && lock_cycle < 0)
        lock_cycle = cycle - 1;
    end
    if (lock_cycle < 0)
      lock_error("no lock in 300 cycles after the gap");
    else
      $display("lock again in cycle %0d", lock_cycle);

    $display("%0d cycles, %0d detector outputs counted towards lock, %0d below the floor", cycle, counted_outputs,
             below_floor_outputs);
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("lane=%d", lane))
      lane = 3;
    with_rate = $test$plusargs("rate");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.818;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "case";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "singles";
    case_dir = {"tests/cases/", case_name, "/"};

    if (test_name == "floor") begin
      test_floor();
    end else if (test_name == "score") begin
      test_score();
    end else if (test_name != "case") begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    load_case();

    fork
      forever begin
        #(period_ns / 2.0);
        clk_car = ~clk_car;
      end
      begin
        #(period_ns * (output_len + 100));
        fail("watchdog");
        finish_run();
      end
    join_none

    // reset, then cycle 0 is the first edge at which C takes channel sample 0
    repeat (6) @(negedge clk_car);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < output_len; cycle++) begin
      if (cycle < channel_len) begin
        ch_valid = channel_mem[cycle][24];
        ch_q = channel_mem[cycle][23:12];
        ch_i = channel_mem[cycle][11:0];
      end else begin
        ch_valid = 1'b0;
        ch_q = '0;
        ch_i = '0;
      end
      rate_valid = 1'b0;
      rate_val = '0;
      for (int w = 0; w < 12; w += 3)
        if (rate_mem[w] != 32'hFFFF_FFFF && cycle >= int'(rate_mem[w]) && cycle < int'(rate_mem[w + 1])) begin
          rate_valid = 1'b1;
          rate_val = rate_mem[w + 2];
        end
      @(negedge clk_car);
      check_outputs(cycle);
      check_lock(cycle);
    end
    check_lock_windows();
    $display("%0d cycles compared, %0d detector outputs counted towards lock", output_len, counted_outputs);
    finish_run();
  end

endmodule
