// Read side of the four queues and the stream output. Every SRAM is read on every
// clk_q edge at its read pointer, so its read data is the queue's head entry, and the
// pointer moves on when the head goes into a beat or is discarded. A group of bonded
// lanes releases a position once every member's head holds it, and the groups take
// turns in round-robin order into a two-beat output buffer, so m_axis_tready only
// steers the output registers.
module ins_arbiter (
    input             clk,
    input             rst_n,          // stream output and turn
    input             rst_queue_n,    // every queue, read side
    input      [3:0]  restart,        // empties lane L on the clk_q edge that ends the pulse
    input      [3:0]  cfg_enable,
    input      [3:0]  cfg_bonded,
    input      [3:0]  cfg_group,
    input      [31:0] wr_ptr,         // [8L+7:8L] entries written by lane L, clk_car register
    output reg [31:0] rd_ptr,         // [8L+7:8L] entries of lane L released or discarded
    output     [3:0]  ren,            // lane L's SRAM read port
    output     [27:0] raddr,          // [7L+6:7L]
    input      [255:0] rdata,         // [64L+63:64L], valid in the cycle after the read
    output     [95:0] m_axis_tdata,
    output     [11:0] m_axis_tkeep,
    output     [35:0] m_axis_tuser,
    output            m_axis_tvalid,
    input             m_axis_tready
);

    integer lane;
    integer group;

    // first set bit at or after start, in round-robin order
    function automatic [2:0] pick;
        input [3:0] request;
        input [1:0] start;
        reg   [7:0] twice;
        reg   [3:0] rotated;
        reg   [1:0] offset;
        begin
            twice = {request, request} >> start;
            rotated = twice[3:0];
            offset = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
            pick = {|request, start + offset};
        end
    endfunction

    function automatic [1:0] lowest;
        input [3:0] mask;
        begin
            lowest = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
        end
    endfunction

    function automatic [1:0] highest;
        input [3:0] mask;
        begin
            highest = mask[3] ? 2'd3 : mask[2] ? 2'd2 : mask[1] ? 2'd1 : 2'd0;
        end
    endfunction

    // lane state
    reg [3:0]  head_valid;
    reg [3:0]  carry_start;
    reg [3:0]  carry_drop;

    // group state
    reg [13:0] next_position [0:1];
    reg [1:0]  known;
    reg [1:0]  pending;

    // turn and output buffer
    reg [1:0]  turn;
    reg        out_valid;
    reg        out_double;
    reg [65:0] out_first;
    reg [65:0] out_second;
    reg        skid_valid;
    reg        skid_double;
    reg [65:0] skid_first;
    reg [65:0] skid_second;

    // membership
    // The shadows load one clk_q edge before the restarts that go with them, so we take
    // them one edge later and see new groups only together with their emptied queues.
    reg [3:0] lane_enable;
    reg [3:0] lane_bonded;
    reg [3:0] lane_group;

    always @(posedge clk) begin
        lane_enable <= cfg_enable;
        lane_bonded <= cfg_bonded;
        lane_group <= cfg_group;
    end

    wire [3:0] member = lane_enable & lane_bonded;
    wire [3:0] members [0:1];
    assign members[0] = member & ~lane_group;
    assign members[1] = member & lane_group;

    reg [1:0] multi;
    reg [1:0] triple;
    reg [1:0] low [0:1];
    reg [1:0] middle [0:1];
    reg [1:0] high [0:1];

    always @* begin
        for (group = 0; group < 2; group = group + 1) begin
            multi[group] = (members[group] != 4'b0000) && (members[group] & (members[group] - 4'd1)) != 4'b0000;
            triple[group] = (members[group] == 4'b0111) || (members[group] == 4'b1011) || (members[group] == 4'b1101) || (members[group] == 4'b1110);
            low[group] = lowest(members[group]);
            high[group] = highest(members[group]);
            middle[group] = lowest(members[group] & ~(4'b0001 << low[group]));
        end
    end

    // head entries against the group positions
    reg [3:0]  live;
    reg [3:0]  grouped;
    reg [3:0]  below;
    reg [3:0]  equal;
    reg [3:0]  above;
    reg [13:0] position [0:3];
    reg [13:0] distance;

    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            position[lane] = rdata[64 * lane + 48 +: 14];
            live[lane] = head_valid[lane] & ~restart[lane];
            grouped[lane] = member[lane] & multi[lane_group[lane]];
            distance = position[lane] - next_position[lane_group[lane]];
            below[lane] = distance[13];
            equal[lane] = distance == 14'd0;
            above[lane] = ~distance[13] & (distance != 14'd0);
        end
    end

    // group decisions
    reg [1:0]  ready;
    reg [1:0]  step;
    reg [1:0]  start_group;
    reg [13:0] first_position [0:1];
    reg [3:0]  discard;

    always @* begin
        for (group = 0; group < 2; group = group + 1) begin
            ready[group] = multi[group] & known[group] & ~pending[group] & ((~members[group] | (live & equal)) == 4'b1111);
            step[group] = multi[group] & known[group] & ~pending[group] & ((members[group] & live & above) != 4'b0000);
            start_group[group] = multi[group] & ~known[group] & ((members[group] & live) != 4'b0000);
            first_position[group] = position[lowest(members[group] & live)];
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            discard[lane] = grouped[lane] & known[lane_group[lane]] & live[lane] & below[lane];
        end
    end

    // beat selection
    // A single lane that finds no other single lane ready gives way to a ready group,
    // so a beat carries one entry only when nothing else can fill it. The turn stays
    // with the single lane in that case.
    wire [3:0] single_request = ~grouped & live;
    wire [3:0] group_request = ({3'b000, ready[0]} << low[0]) | ({3'b000, ready[1]} << low[1]);
    wire [3:0] unit_request = single_request | group_request;
    // A restart of a member empties the group, so its third member's beat is no longer due
    // and the cycle goes to the other requests.
    wire [1:0] group_restart = {(restart & members[1]) != 4'b0000, (restart & members[0]) != 4'b0000};
    wire [1:0] third_due = pending & triple & ~group_restart;
    wire       third_group = ~third_due[0];
    wire [1:0] third_lane = high[third_group];

    wire [2:0] pick_unit = pick(unit_request, turn);
    wire [1:0] first_unit = pick_unit[1:0];
    wire [2:0] pick_partner = pick(single_request & ~(4'b0001 << first_unit), first_unit + 2'd1);
    wire [2:0] pick_group = pick(group_request, turn);
    wire [2:0] pick_beside = pick(single_request, turn);

    // A ready group passed over on the way to the partner takes the next turn.
    wire [2:0] pick_passed = pick(group_request, first_unit + 2'd1);
    wire [1:0] partner_distance = pick_partner[1:0] - first_unit;
    wire [1:0] passed_distance = pick_passed[1:0] - first_unit;
    wire       passed = pick_passed[2] & (passed_distance < partner_distance);

    reg        beat_valid;
    reg        beat_double;
    reg [1:0]  first_lane;
    reg [1:0]  second_lane;
    reg [1:0]  next_turn;
    reg        group_beat;
    reg        beat_group;
    reg        third_beat;

    always @* begin
        beat_valid = 1'b0;
        beat_double = 1'b0;
        first_lane = first_unit;
        second_lane = pick_partner[1:0];
        next_turn = turn;
        group_beat = 1'b0;
        beat_group = lane_group[first_unit];
        third_beat = 1'b0;

        if (third_due != 2'b00) begin
            // third member first, beside the next single lane
            beat_valid = live[third_lane];
            third_beat = 1'b1;
            beat_group = third_group;
            first_lane = third_lane;
            second_lane = pick_beside[1:0];
            beat_double = pick_beside[2];
            if (pick_beside[2]) begin
                next_turn = pick_beside[1:0] + 2'd1;
            end
        end else if (pick_unit[2] && single_request[first_unit]) begin
            beat_valid = 1'b1;
            if (pick_partner[2]) begin
                beat_double = 1'b1;
                next_turn = passed ? pick_passed[1:0] : pick_partner[1:0] + 2'd1;
            end else if (pick_group[2]) begin
                group_beat = 1'b1;
                beat_group = lane_group[pick_group[1:0]];
            end else begin
                next_turn = first_unit + 2'd1;
            end
        end else if (pick_unit[2]) begin
            beat_valid = 1'b1;
            group_beat = 1'b1;
            next_turn = first_unit + 2'd1;
        end

        if (group_beat) begin
            beat_double = 1'b1;
            first_lane = low[beat_group];
            second_lane = triple[beat_group] ? middle[beat_group] : high[beat_group];
        end
    end

    // A one-entry beat is pushed like a full one. Holding it while the output register
    // was taken cost a bubble per one-entry beat and starved a single lane beside a pair.
    wire       push = beat_valid & ~skid_valid;
    wire [3:0] sent = push ? ((4'b0001 << first_lane) | ({3'b000, beat_double} << second_lane)) : 4'b0000;
    wire [3:0] consume = sent | discard;

    // beat contents
    // An entry carries the start and drop flags of the entries discarded before it in
    // its lane. A start flag hides the drop flag, since nothing before a start is missing.
    reg [65:0] field [0:3];
    reg        start_out;

    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            start_out = rdata[64 * lane + 62] | carry_start[lane];
            field[lane] = {~start_out & (rdata[64 * lane + 63] | carry_drop[lane]), start_out, lane[1:0], position[lane], rdata[64 * lane +: 48]};
        end
    end

    wire [65:0] beat_first = field[first_lane];
    wire [65:0] beat_second = beat_double ? field[second_lane] : 66'd0;

    // read ports
    // The head is read again every cycle that it stays, so the design never relies on
    // the macro holding rdata_out while ren_in is low.
    reg [7:0] read_address [0:3];

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_read
            wire [7:0] current = rd_ptr[8 * port +: 8];
            wire [7:0] following = current + 8'd1;
            wire [7:0] written = wr_ptr[8 * port +: 8];
            wire       filled_current = current != written;
            wire       filled_following = following != written;

            assign ren[port] = consume[port] ? filled_following : filled_current;
            assign raddr[7 * port +: 7] = consume[port] ? following[6:0] : current[6:0];

            always @* begin
                read_address[port] = consume[port] ? following : current;
            end
        end
    endgenerate

    // lane state
    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (!rst_queue_n || restart[lane]) begin
                rd_ptr[8 * lane +: 8] <= 8'd0;
                head_valid[lane] <= 1'b0;
                carry_start[lane] <= 1'b0;
                carry_drop[lane] <= 1'b0;
            end else begin
                rd_ptr[8 * lane +: 8] <= read_address[lane];
                head_valid[lane] <= ren[lane];
                if (discard[lane]) begin
                    carry_start[lane] <= carry_start[lane] | rdata[64 * lane + 62];
                    carry_drop[lane] <= 1'b1;
                end else if (sent[lane]) begin
                    carry_start[lane] <= 1'b0;
                    carry_drop[lane] <= 1'b0;
                end
            end
        end
    end

    // group state
    always @(posedge clk) begin
        for (group = 0; group < 2; group = group + 1) begin
            // A group that loses members at a commit is cleared through their
            // restarts, and one left with a single member is cleared here.
            if (!rst_queue_n || !multi[group] || (restart & members[group]) != 4'b0000) begin
                known[group] <= 1'b0;
                pending[group] <= 1'b0;
            end else if (start_group[group]) begin
                known[group] <= 1'b1;
                next_position[group] <= first_position[group];
            end else if (step[group]) begin
                next_position[group] <= next_position[group] + 14'd1;
            end else if (push && beat_group == group[0] && third_beat) begin
                pending[group] <= 1'b0;
                next_position[group] <= next_position[group] + 14'd1;
            end else if (push && beat_group == group[0] && group_beat) begin
                if (triple[group]) begin
                    pending[group] <= 1'b1;
                end else begin
                    next_position[group] <= next_position[group] + 14'd1;
                end
            end
        end
    end

    // turn
    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else if (push) begin
            turn <= next_turn;
        end
    end

    // output register and skid register
    wire pop = out_valid & m_axis_tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_double <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (pop) begin
                out_double <= skid_double;
                out_first <= skid_first;
                out_second <= skid_second;
                skid_valid <= 1'b0;
            end
        end else if (push) begin
            if (!out_valid || pop) begin
                out_valid <= 1'b1;
                out_double <= beat_double;
                out_first <= beat_first;
                out_second <= beat_second;
            end else begin
                skid_valid <= 1'b1;
                skid_double <= beat_double;
                skid_first <= beat_first;
                skid_second <= beat_second;
            end
        end else if (pop) begin
            out_valid <= 1'b0;
        end
    end

    // rst_n comes from a synchronizer that asserts at once, so TVALID falls with rst_q_n and
    // not on the next clk_q edge.
    assign m_axis_tvalid = out_valid & rst_n;
    assign m_axis_tkeep = {{6{out_double}}, 6'h3F};
    assign m_axis_tdata = {out_second[47:0], out_first[47:0]};
    assign m_axis_tuser = {out_second[65:48], out_first[65:48]};

    // group alignment check
    // Members of a group are released the same number of times, and the lower members
    // may be one release ahead of a higher one while its entry waits for the next beat.
    reg [1:0] released [0:3];
    reg [1:0] ahead;
    integer   other;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (!rst_queue_n || restart[lane]) begin
                released[lane] <= 2'd0;
            end else if (sent[lane]) begin
                released[lane] <= released[lane] + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && rst_queue_n) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (other = lane + 1; other < 4; other = other + 1) begin
                    ahead = released[lane] - released[other];
                    if (grouped[lane] && grouped[other] && lane_group[lane] == lane_group[other] && restart == 4'b0000) begin
                        assert (ahead == 2'd0 || ahead == 2'd1);
                    end
                end
            end
            if (push && beat_double && grouped[first_lane] && grouped[second_lane] && lane_group[first_lane] == lane_group[second_lane]) begin
                assert (position[first_lane] == position[second_lane]);
            end
        end
    end

endmodule
