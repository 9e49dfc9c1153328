// Unit bench of the queues: four ins_queue_wr, four ins_sram_2c and ins_arbiter
`timescale 1ps / 1ps

module queue_tb;

    // clocks
    // clk_car rises every 1818 ps and clk_q on every second clk_car edge, both in the
    // same time step, as the divider makes them.
    reg       clk_car = 1'b0;
    reg       clk_q = 1'b0;
    reg [1:0] tick = 2'd3;

    always begin
        #909;
        tick = tick + 2'd1;
        clk_car = (tick == 2'd0) || (tick == 2'd2);
        clk_q = (tick == 2'd0) || (tick == 2'd1);
    end

    // resets and configuration
    reg        rst_car_n = 1'b0;
    reg        rst_q_n = 1'b0;
    reg        rst_queue_n = 1'b0;
    reg [3:0]  restart = 4'd0;
    reg [3:0]  cfg_enable = 4'd0;
    reg [3:0]  cfg_bonded = 4'd0;
    reg [3:0]  cfg_group = 4'd0;
    reg [7:0]  holdback [0:3];
    reg        m_axis_tready = 1'b0;

    always @(posedge clk_q) begin
        rst_queue_n <= rst_car_n & rst_q_n;
    end

    // lane symbol sources
    // Each lane gives 5 symbols in 11 clk_car cycles (250 Mbaud at 550 MHz) from its own
    // phase. A symbol carries the content of its aligned position, so that the entry at
    // position p holds contents 2p and 2p + 1 of its lane.
    reg [3:0]  running = 4'd0;
    reg [3:0]  accumulator [0:3];
    reg [14:0] lane_count [0:3];
    reg [11:0] sym_i [0:3];
    reg [11:0] sym_q [0:3];
    reg [3:0]  sym_valid = 4'd0;
    reg [3:0]  restart_seen = 4'd0;

    function [11:0] content_q;
        input [14:0] content;
        input [1:0]  lane;
        begin
            content_q = content[11:0] * 12'd37 + {10'd0, lane} * 12'd1000;
        end
    endfunction

    integer m;
    reg [14:0] aligned;

    always @(posedge clk_car) begin
        for (m = 0; m < 4; m = m + 1) begin
            if (!rst_car_n || restart[m]) begin
                lane_count[m] = 15'd0;
            end else if (sym_valid[m]) begin
                lane_count[m] = lane_count[m] + 15'd1;
            end
            accumulator[m] = accumulator[m] + 4'd5;
            if (running[m] && accumulator[m] >= 4'd11) begin
                accumulator[m] = accumulator[m] - 4'd11;
                aligned = lane_count[m] - {7'd0, holdback[m]};
                sym_valid[m] <= 1'b1;
                sym_i[m] <= aligned[11:0];
                sym_q[m] <= content_q(aligned, m[1:0]);
            end else begin
                if (accumulator[m] >= 4'd11) begin
                    accumulator[m] = accumulator[m] - 4'd11;
                end
                sym_valid[m] <= 1'b0;
            end
        end
    end

    // design
    wire [3:0]   wen;
    wire [27:0]  waddr;
    wire [255:0] wdata;
    wire [31:0]  wr_ptr;
    wire [31:0]  rd_ptr;
    wire [3:0]   drop;
    wire [3:0]   ren;
    wire [27:0]  raddr;
    wire [255:0] rdata;
    wire [95:0]  m_axis_tdata;
    wire [11:0]  m_axis_tkeep;
    wire [35:0]  m_axis_tuser;
    wire         m_axis_tvalid;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            ins_queue_wr u_queue_wr (
                .clk         (clk_car),
                .rst_n       (rst_car_n),
                .rst_queue_n (rst_queue_n),
                .restart     (restart[q]),
                .holdback    (holdback[q]),
                .sym_i       (sym_i[q]),
                .sym_q       (sym_q[q]),
                .sym_valid   (sym_valid[q]),
                .rd_ptr      (rd_ptr[8 * q +: 8]),
                .wen         (wen[q]),
                .waddr       (waddr[7 * q +: 7]),
                .wdata       (wdata[64 * q +: 64]),
                .wr_ptr      (wr_ptr[8 * q +: 8]),
                .drop        (drop[q])
            );

            ins_sram_2c u_sram (
                .wclk  (clk_car),
                .wen   (wen[q]),
                .waddr (waddr[7 * q +: 7]),
                .wdata (wdata[64 * q +: 64]),
                .rclk  (clk_q),
                .ren   (ren[q]),
                .raddr (raddr[7 * q +: 7]),
                .rdata (rdata[64 * q +: 64])
            );
        end
    endgenerate

    ins_arbiter u_arbiter (
        .clk           (clk_q),
        .rst_n         (rst_q_n),
        .rst_queue_n   (rst_queue_n),
        .restart       (restart),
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

    // scoreboard state
    integer errors = 0;
    integer entries_seen [0:3];
    integer drops_flagged [0:3];
    integer drop_pulses [0:3];
    integer written [0:3];
    reg     fresh [0:3];
    reg [13:0] last_position [0:3];
    reg [13:0] history [0:3][0:8191];
    integer history_length [0:3];
    reg     third_due = 1'b0;
    reg [1:0]  third_lane;
    reg [13:0] third_position;
    integer q_cycle = 0;
    integer beats = 0;
    integer single_beats = 0;
    reg     checking_gaps = 1'b1;
    reg     tracing = 1'b0;

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("BENCH FAIL at clk_q cycle %0d: %s", q_cycle, text);
            end
        end
    endtask

    function automatic [1:0] group_size(input [1:0] lane);
        integer k;
        begin
            group_size = 0;
            if (cfg_enable[lane] && cfg_bonded[lane]) begin
                for (k = 0; k < 4; k = k + 1) begin
                    if (cfg_enable[k] && cfg_bonded[k] && cfg_group[k] == cfg_group[lane]) begin
                        group_size = group_size + 1;
                    end
                end
            end
        end
    endfunction

    // highest member of a lane's group
    function automatic [1:0] group_top(input [1:0] lane);
        integer k;
        begin
            group_top = lane;
            for (k = 0; k < 4; k = k + 1) begin
                if (cfg_enable[k] && cfg_bonded[k] && cfg_group[k] == cfg_group[lane]) begin
                    group_top = k[1:0];
                end
            end
        end
    endfunction

    // one entry of an accepted beat
    task automatic check_entry(input [47:0] symbols, input [17:0] side);
        reg [13:0] position;
        reg [1:0]  lane;
        reg        start;
        reg        dropped;
        reg [14:0] content;
        reg [13:0] expected;
        begin
            position = side[13:0];
            lane = side[15:14];
            start = side[16];
            dropped = side[17];
            content = {position, 1'b0};
            if (symbols[11:0] != content[11:0] || symbols[23:12] != content_q(content, lane)
                || symbols[35:24] != content[11:0] + 12'd1 || symbols[47:36] != content_q(content + 15'd1, lane)) begin
                fail($sformatf("lane %0d position %0d carries the wrong symbols %h", lane, position, symbols));
            end
            expected = last_position[lane] + 14'd1;
            if (start) begin
                if (!fresh[lane]) begin
                    fail($sformatf("lane %0d position %0d has a start flag without a restart", lane, position));
                end
                if (dropped) begin
                    fail($sformatf("lane %0d position %0d has start and drop", lane, position));
                end
                fresh[lane] = 1'b0;
                history_length[lane] = 0;
            end else begin
                if (entries_seen[lane] == 0 && !fresh[lane]) begin
                    fail($sformatf("lane %0d position %0d: first entry without start flag", lane, position));
                end
                if (position == expected && dropped) begin
                    fail($sformatf("lane %0d position %0d: drop flag without a gap", lane, position));
                end
                if (position != expected && !dropped && entries_seen[lane] > 0) begin
                    fail($sformatf("lane %0d position %0d after %0d without drop flag", lane, position, last_position[lane]));
                end
                if (position != expected && entries_seen[lane] > 0 && checking_gaps) begin
                    fail($sformatf("lane %0d lost positions %0d to %0d", lane, expected, position - 14'd1));
                end
                if (fresh[lane] && position != expected) begin
                    fail($sformatf("lane %0d position %0d: old entry after a restart out of order", lane, position));
                end
            end
            if (dropped) begin
                drops_flagged[lane] = drops_flagged[lane] + 1;
            end
            last_position[lane] = position;
            entries_seen[lane] = entries_seen[lane] + 1;
            history[lane][history_length[lane]] = position;
            history_length[lane] = history_length[lane] + 1;
        end
    endtask

    // stream sink
    reg [1:0] lane_a;
    reg [1:0] lane_b;

    always @(posedge clk_q) begin
        q_cycle = q_cycle + 1;
        if (tracing) begin
            $display("%0d v%0d r%0d keep %h lanes %0d/%0d pos %0d/%0d occ %0d %0d %0d %0d hv %b", q_cycle, m_axis_tvalid, m_axis_tready, m_axis_tkeep,
                m_axis_tuser[15:14], m_axis_tuser[33:32], m_axis_tuser[13:0], m_axis_tuser[31:18],
                wr_ptr[7:0] - rd_ptr[7:0], wr_ptr[15:8] - rd_ptr[15:8], wr_ptr[23:16] - rd_ptr[23:16], wr_ptr[31:24] - rd_ptr[31:24], u_arbiter.head_valid,
                " rs %b cfg %b %b %b rel %0d %0d %0d %0d pend %b known %b", restart, cfg_enable, cfg_bonded, cfg_group, u_arbiter.released[0], u_arbiter.released[1], u_arbiter.released[2], u_arbiter.released[3], u_arbiter.pending, u_arbiter.known);
        end
        if (m_axis_tvalid && m_axis_tready) begin
            beats = beats + 1;
            lane_a = m_axis_tuser[15:14];
            lane_b = m_axis_tuser[33:32];
            if (m_axis_tkeep == 12'h03F) begin
                single_beats = single_beats + 1;
                if (m_axis_tdata[95:48] != 48'd0 || m_axis_tuser[35:18] != 18'd0) begin
                    fail("second entry of a one-entry beat is not 0");
                end
            end else if (m_axis_tkeep != 12'hFFF) begin
                fail($sformatf("tkeep %h", m_axis_tkeep));
            end

            // rule 1 shapes and alignment
            if (third_due) begin
                if (lane_a != third_lane || m_axis_tuser[13:0] != third_position) begin
                    fail($sformatf("third member %0d position %0d not first in the next beat", third_lane, third_position));
                end
                third_due = 1'b0;
            end else if (group_size(lane_a) == 3 && lane_a == group_top(lane_a)) begin
                fail($sformatf("third member %0d leads a beat without its group", lane_a));
            end
            if (m_axis_tkeep == 12'hFFF) begin
                if (group_size(lane_a) >= 2 && group_size(lane_b) >= 2 && cfg_group[lane_a] == cfg_group[lane_b]
                    && m_axis_tuser[13:0] != m_axis_tuser[31:18]) begin
                    fail($sformatf("lanes %0d and %0d of one group at positions %0d and %0d", lane_a, lane_b, m_axis_tuser[13:0], m_axis_tuser[31:18]));
                end
                if (group_size(lane_b) == 3 && lane_b != group_top(lane_b)) begin
                    if (group_top(lane_b) == lane_a || cfg_group[lane_a] != cfg_group[lane_b]) begin
                        fail("lower members of a group of three split");
                    end
                    third_due = 1'b1;
                    third_lane = group_top(lane_b);
                    third_position = m_axis_tuser[31:18];
                end
                if (group_size(lane_b) == 3 && lane_b == group_top(lane_b)) begin
                    fail("third member in the second slot");
                end
                if (group_size(lane_a) == 2 && !(group_size(lane_b) == 2 && cfg_group[lane_a] == cfg_group[lane_b])) begin
                    fail("member of a pair beside another lane");
                end
            end else begin
                if (group_size(lane_a) == 2 || (group_size(lane_a) == 3 && lane_a != group_top(lane_a))) begin
                    fail("a pair or the lower members of a group of three in a one-entry beat");
                end
            end
            check_entry(m_axis_tdata[47:0], m_axis_tuser[17:0]);
            if (m_axis_tkeep == 12'hFFF) begin
                check_entry(m_axis_tdata[95:48], m_axis_tuser[35:18]);
            end
        end
    end

    // beat held steady while not accepted
    reg [143:0] held_beat;
    reg         held = 1'b0;

    always @(posedge clk_q) begin
        if (held && rst_q_n && m_axis_tvalid && {m_axis_tdata, m_axis_tkeep, m_axis_tuser} != held_beat) begin
            fail("beat changed before it was accepted");
        end
        held <= rst_q_n && m_axis_tvalid && !m_axis_tready;
        held_beat <= {m_axis_tdata, m_axis_tkeep, m_axis_tuser};
    end

    // write side counters
    reg [13:0] last_written [0:3];
    integer    occupancy_peak [0:3];
    reg [7:0]  occupancy;

    always @(posedge clk_car) begin
        for (m = 0; m < 4; m = m + 1) begin
            if (drop[m]) begin
                drop_pulses[m] = drop_pulses[m] + 1;
            end
            if (wen[m]) begin
                written[m] = written[m] + 1;
                last_written[m] = wdata[64 * m + 48 +: 14];
            end
            occupancy = wr_ptr[8 * m +: 8] - rd_ptr[8 * m +: 8];
            if (occupancy > occupancy_peak[m]) begin
                occupancy_peak[m] = occupancy;
            end
        end
    end

    // stimulus tasks
    task automatic q_cycles(input integer count);
        begin
            repeat (count) @(posedge clk_q);
        end
    endtask

    task automatic mark_fresh(input [3:0] lanes);
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                if (lanes[k]) begin
                    fresh[k] = 1'b1;
                end
            end
        end
    endtask

    // commit: the shadows load on one clk_q edge and the restarts are high in the clk_q
    // cycle that follows it
    task automatic commit(input [3:0] enable, input [3:0] bonded, input [3:0] group,
                          input [7:0] h0, input [7:0] h1, input [7:0] h2, input [7:0] h3, input [3:0] lanes);
        begin
            @(posedge clk_q);
            cfg_enable <= enable;
            cfg_bonded <= bonded;
            cfg_group <= group;
            holdback[0] <= h0;
            holdback[1] <= h1;
            holdback[2] <= h2;
            holdback[3] <= h3;
            running <= enable;
            restart <= lanes;
            @(posedge clk_q);
            restart <= 4'd0;
            mark_fresh(lanes);
        end
    endtask

    // symbols per clk_q cycle over 256 clk_q cycles, from one read latency (3 clk_q
    // cycles) after m_axis_tready rises at the end of a prefill
    integer accepted_entries = 0;
    integer figure_entries;

    always @(posedge clk_q) begin
        if (m_axis_tvalid && m_axis_tready) begin
            accepted_entries = accepted_entries + ((m_axis_tkeep == 12'hFFF) ? 2 : 1);
        end
    end

    task automatic measure_window(input integer prefill);
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                $display("lane %0d: peak occupancy %0d before the prefill", k, occupancy_peak[k]);
            end
            m_axis_tready <= 1'b0;
            q_cycles(prefill);
            m_axis_tready <= 1'b1;
            q_cycles(3);
            #1;
            figure_entries = accepted_entries;
            q_cycles(256);
            #1;
            figure_entries = accepted_entries - figure_entries;
            $display("FIGURE symbols_per_q_cycle %0.3f (prefill %0d clk_q cycles)", 2.0 * figure_entries / 256.0, prefill);
        end
    endtask

    task automatic expect_no_drops;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                if (drop_pulses[k] != 0 || drops_flagged[k] != 0) begin
                    fail($sformatf("lane %0d: %0d drop pulses, %0d drop flags", k, drop_pulses[k], drops_flagged[k]));
                end
            end
        end
    endtask

    // members deliver the same positions
    task automatic check_members(input [3:0] lanes);
        integer a;
        integer b;
        integer k;
        integer length;
        begin
            for (a = 0; a < 4; a = a + 1) begin
                for (b = a + 1; b < 4; b = b + 1) begin
                    if (lanes[a] && lanes[b]) begin
                        length = (history_length[a] < history_length[b]) ? history_length[a] : history_length[b];
                        if (history_length[a] - history_length[b] > 1 || history_length[b] - history_length[a] > 1) begin
                            fail($sformatf("lanes %0d and %0d delivered %0d and %0d entries", a, b, history_length[a], history_length[b]));
                        end
                        for (k = 0; k < length; k = k + 1) begin
                            if (history[a][k] != history[b][k]) begin
                                fail($sformatf("lanes %0d and %0d differ at entry %0d: %0d and %0d", a, b, k, history[a][k], history[b][k]));
                                k = length;
                            end
                        end
                    end
                end
            end
        end
    endtask

    // after draining, every position that all members of a group have written is delivered
    task automatic check_drained(input [3:0] lanes);
        integer k;
        reg [13:0] least;
        reg        first;
        begin
            first = 1'b1;
            for (k = 0; k < 4; k = k + 1) begin
                if (lanes[k] && (first || $signed(last_written[k] - least) < 0)) begin
                    least = last_written[k];
                    first = 1'b0;
                end
            end
            for (k = 0; k < 4; k = k + 1) begin
                if (lanes[k] && last_position[k] != least) begin
                    fail($sformatf("lane %0d delivered up to position %0d, %0d expected", k, last_position[k], least));
                end
            end
        end
    endtask

    task automatic drain;
        begin
            running <= 4'd0;
            m_axis_tready <= 1'b1;
            q_cycles(64);
        end
    endtask

    // idle latency from the clk_car edge that writes an entry to the clk_q edge after
    // which m_axis_tvalid is high with it, in clk_car cycles
    integer   write_edge [0:3][0:1023];
    integer   car_cycle = 0;
    integer   latency_min = 1000;
    integer   latency_max = 0;
    reg       measuring_latency = 1'b0;
    reg       was_valid = 1'b0;
    integer   latency;

    always @(posedge clk_car) begin
        car_cycle = car_cycle + 1;
        for (m = 0; m < 4; m = m + 1) begin
            if (wen[m]) begin
                write_edge[m][wdata[64 * m + 48 +: 10]] = car_cycle;
            end
        end
    end

    always @(posedge clk_q) begin
        #1;
        if (measuring_latency && m_axis_tvalid && !was_valid) begin
            latency = car_cycle - write_edge[m_axis_tuser[15:14]][m_axis_tuser[9:0]];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
        end
        was_valid = m_axis_tvalid;
    end

    // scenarios
    string test;
    integer prefill;
    reg [15:0] phases;
    integer k;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            holdback[k] = 8'd0;
            accumulator[k] = k * 3;
            lane_count[k] = 15'd0;
            entries_seen[k] = 0;
            drops_flagged[k] = 0;
            drop_pulses[k] = 0;
            written[k] = 0;
            occupancy_peak[k] = 0;
            fresh[k] = 1'b1;
            last_position[k] = 14'd0;
            history_length[k] = 0;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        tracing = $test$plusargs("trace");
        if ($value$plusargs("phases=%h", phases)) begin
            for (k = 0; k < 4; k = k + 1) begin
                accumulator[k] = phases[4 * k +: 4];
            end
        end
        if (!$value$plusargs("prefill=%d", prefill)) begin
            prefill = 31;
        end

        q_cycles(6);
        rst_car_n <= 1'b1;
        rst_q_n <= 1'b1;
        q_cycles(2);

        if (test == "workload") begin
            // group of three at full skew and a single lane
            commit(4'b1111, 4'b0111, 4'b0000, 8'd0, 8'd112, 8'd225, 8'd0, 4'b1111);
            m_axis_tready <= 1'b1;
            q_cycles(700);
            measure_window(prefill);
            if (figure_entries != 512) begin
                fail($sformatf("%0d entries in the window, 512 expected", figure_entries));
            end
            q_cycles(600);
            m_axis_tready <= 1'b0;
            q_cycles(28);
            m_axis_tready <= 1'b1;
            q_cycles(600);
            drain;
            expect_no_drops;
            check_members(4'b0111);
            check_drained(4'b0111);
            check_drained(4'b1000);
        end else if (test == "stall40") begin
            // a longer stall drops aligned positions on every member
            commit(4'b1111, 4'b0111, 4'b0000, 8'd0, 8'd112, 8'd225, 8'd0, 4'b1111);
            m_axis_tready <= 1'b1;
            checking_gaps = 1'b0;
            q_cycles(900);
            m_axis_tready <= 1'b0;
            q_cycles(40);
            m_axis_tready <= 1'b1;
            q_cycles(1200);
            drain;
            if (drop_pulses[0] == 0) begin
                fail("no drop on the earliest member");
            end
            if (drop_pulses[1] != 0 || drop_pulses[2] != 0 || drop_pulses[3] != 0) begin
                fail("drop on a lane other than the earliest member");
            end
            for (k = 0; k < 3; k = k + 1) begin
                if (drops_flagged[k] != 1) begin
                    fail($sformatf("lane %0d: %0d drop flags, 1 expected", k, drops_flagged[k]));
                end
            end
            $display("lane 0 dropped %0d entries", drop_pulses[0]);
            check_members(4'b0111);
        end else if (test == "pairs") begin
            commit(4'b1111, 4'b1111, 4'b1100, 8'd0, 8'd120, 8'd31, 8'd0, 4'b1111);
            m_axis_tready <= 1'b1;
            q_cycles(400);
            measure_window(prefill);
            if (figure_entries != 512) begin
                fail($sformatf("%0d entries in the window, 512 expected", figure_entries));
            end
            q_cycles(200);
            drain;
            expect_no_drops;
            check_members(4'b0011);
            check_members(4'b1100);
            check_drained(4'b0011);
            check_drained(4'b1100);
        end else if (test == "singles") begin
            commit(4'b1111, 4'b0000, 4'b0000, 8'd0, 8'd3, 8'd0, 8'd0, 4'b1111);
            m_axis_tready <= 1'b1;
            measuring_latency = 1'b1;
            q_cycles(400);
            measuring_latency = 1'b0;
            measure_window(prefill);
            if (figure_entries != 512) begin
                fail($sformatf("%0d entries in the window, 512 expected", figure_entries));
            end
            q_cycles(200);
            drain;
            expect_no_drops;
            for (k = 0; k < 4; k = k + 1) begin
                check_drained(4'b0001 << k);
            end
            $display("write to m_axis_tvalid, stream idle: %0d to %0d clk_car cycles", latency_min, latency_max);
        end else if (test == "pair02") begin
            // pair on lanes 0 and 2 (lane 0 late by 225), singles on lanes 1 and 3
            commit(4'b1111, 4'b0101, 4'b0000, 8'd225, 8'd0, 8'd0, 8'd0, 4'b1111);
            m_axis_tready <= 1'b1;
            q_cycles(700);
            measure_window(prefill);
            if (figure_entries != 512) begin
                fail($sformatf("%0d entries in the window, 512 expected", figure_entries));
            end
            q_cycles(400);
            drain;
            expect_no_drops;
            check_members(4'b0101);
            check_drained(4'b0101);
            check_drained(4'b0010);
            check_drained(4'b1000);
        end else if (test == "restart") begin
            // membership changes in traffic, then each reset alone
            commit(4'b1111, 4'b0111, 4'b0000, 8'd0, 8'd112, 8'd225, 8'd0, 4'b1111);
            m_axis_tready <= 1'b1;
            q_cycles(500);
            commit(4'b1111, 4'b1010, 4'b1010, 8'd0, 8'd224, 8'd0, 8'd225, 4'b1111);
            q_cycles(700);
            check_members(4'b1010);
            rst_q_n <= 1'b0;
            mark_fresh(4'b1111);
            q_cycles(4);
            rst_q_n <= 1'b1;
            q_cycles(700);
            check_members(4'b1010);
            rst_car_n <= 1'b0;
            mark_fresh(4'b1111);
            q_cycles(4);
            rst_car_n <= 1'b1;
            q_cycles(2);
            commit(4'b1111, 4'b1010, 4'b1010, 8'd0, 8'd224, 8'd0, 8'd225, 4'b1111);
            q_cycles(700);
            drain;
            expect_no_drops;
            check_members(4'b1010);
            check_drained(4'b1010);
        end else begin
            fail({"unknown test ", test});
        end

        for (k = 0; k < 4; k = k + 1) begin
            $display("lane %0d: %0d written, %0d delivered, %0d drop pulses, peak occupancy %0d", k, written[k], entries_seen[k], drop_pulses[k], occupancy_peak[k]);
        end
        $display("%0d beats, %0d with one entry", beats, single_beats);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #50ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
