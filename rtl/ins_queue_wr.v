// Write side of one lane's queue. Every symbol from the lane is counted, gets the
// aligned position count - holdback, and is discarded while that is negative. The rest
// are paired into entries (an odd position with the symbol directly before it, if that one
// got an even position), and each entry goes into the SRAM on the clk_car edge that
// captures its second symbol, or is dropped when the queue is full. A raised hold-back
// steps the positions back, so an entry whose position is not above the last one given to
// the queue since the restart is discarded as well. A lowered one steps them forward, and
// the entry after the positions passed over carries the drop flag.
module ins_queue_wr (
    input             clk,
    input             rst_n,
    input             rst_queue_n,    // empties the queue, keeps count and pairing
    input             restart,        // clk_q pulse, seen on two clk_car edges
    input      [7:0]  holdback,
    input      [11:0] sym_i,
    input      [11:0] sym_q,
    input             sym_valid,
    input      [7:0]  rd_ptr,         // entries released or discarded, clk_q register
    output            wen,
    output     [6:0]  waddr,
    output     [63:0] wdata,
    output reg [7:0]  wr_ptr,         // entries written; slots below it hold their entries
    output reg        drop            // one clk_car cycle per dropped entry
);

    reg [14:0] count;
    reg        early;
    reg [11:0] first_i;
    reg [11:0] first_q;
    reg        start_flag;
    reg        drop_flag;
    reg [13:0] last_position;
    reg        written;
    reg        paired;

    // aligned position
    // While the count is below 256 it may still be below the hold-back (at most 240).
    wire [14:0] aligned = count - {7'd0, holdback};
    wire        behind = early & (count[7:0] < holdback);
    wire        accept = sym_valid & ~behind;
    wire        second = accept & aligned[0] & paired;

    // positions already given to the queue, modulo 2^14
    wire [13:0] step = aligned[14:1] - last_position;
    wire        newer = (step != 14'd0) & ~step[13];
    wire        entry = second & (~written | newer);
    wire        passed = written & (step != 14'd1);

    // queue state
    // The read pointer is a clk_q register used without a synchronizer, because every
    // clk_q edge is a clk_car edge. The queue is full at 128 entries.
    wire open = rst_queue_n & ~restart;
    wire full = (wr_ptr[7] != rd_ptr[7]) & (wr_ptr[6:0] == rd_ptr[6:0]);

    assign wen = entry & open & ~full;
    assign waddr = wr_ptr[6:0];
    assign wdata = {drop_flag | passed, start_flag, aligned[14:1], sym_q, sym_i, first_q, first_i};

    // sequence count
    always @(posedge clk) begin
        if (!rst_n || restart) begin
            count <= 15'd0;
            early <= 1'b1;
        end else if (sym_valid) begin
            count <= count + 15'd1;
            if (count[7:0] == 8'hFF) begin
                early <= 1'b0;
            end
        end
    end

    // first symbol of a pair
    // An odd lowering of the hold-back can give two symbols in a row odd positions; the
    // second then has no partner.
    always @(posedge clk) begin
        if (accept && !aligned[0]) begin
            first_i <= sym_i;
            first_q <= sym_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            paired <= 1'b0;
        end else if (sym_valid) begin
            paired <= accept & ~aligned[0];
        end
    end

    // write pointer and flags
    // Both clk_car edges of a restart pulse empty the queue, so it is empty on the clk_q
    // edge where ins_arbiter empties its side. rst_n alone does not clear them: rst_car_n
    // reaches them through the queue reset, which clears the read side on the same clk_q
    // edge, so the read side never sees a write pointer behind its own.
    always @(posedge clk) begin
        if (!open) begin
            wr_ptr <= 8'd0;
            start_flag <= 1'b1;
            drop_flag <= 1'b0;
        end else if (wen) begin
            wr_ptr <= wr_ptr + 8'd1;
            start_flag <= 1'b0;
            drop_flag <= 1'b0;
        end else if (entry && full) begin
            drop_flag <= 1'b1;
        end
    end

    // last position given to the queue
    always @(posedge clk) begin
        if (!rst_n || restart) begin
            last_position <= 14'd0;
            written <= 1'b0;
        end else if (entry && open) begin
            last_position <= aligned[14:1];
            written <= 1'b1;
        end
    end

    // overflow pulse
    always @(posedge clk) begin
        if (!rst_n) begin
            drop <= 1'b0;
        end else begin
            drop <= entry & open & full;
        end
    end

endmodule
