// Spill buffer output side in clk_tx: read FIFO to the packetizer through a
// register slice, and the ring positions that a reset of any one
// domain must not lose.
// The read position counts words handed over, and rd_commit copies it into
// the commit position. A clk_tx reset rewinds the read position to the
// commit position. The release count follows the commit position one step a
// cycle so that it can cross to clk_core in Gray code.
module spill_output (
    input  wire        clk_tx,
    input  wire        rst_tx,

    output wire        rd_valid,
    input  wire        rd_ready,
    output wire [63:0] rd_data,
    input  wire        rd_commit,

    // read FIFO
    output wire        fifo_pop,
    input  wire [63:0] fifo_data,
    input  wire        fifo_empty,
    // the read FIFO's flush from its write side; a flush from this side is
    // rst_tx, which clears the slice asynchronously anyway
    input  wire        fifo_flushing,

    // to the controller, steady while the read FIFO is flushed
    output wire [23:0] read_position,
    // to the input side
    output wire [23:0] release_gray
);

    // Output slice: a two-entry FIFO of registers and an output register. The
    // block RAM output goes straight into the entries' data inputs, each
    // loaded through its enable, so no logic stands between the slow EBR
    // output and a flop; the entry select sits between two flops, and
    // rd_valid, rd_data and the pop come from flops, because the packetizer
    // takes rd_data into wide compares. A flush of the read FIFO empties the
    // slice too, because the controller refetches from the read position,
    // which counts only the words the packetizer took.
    reg [63:0] entry0;
    reg [63:0] entry1;
    reg        write_sel;
    reg        read_sel;
    reg        slice_full;
    reg        slice_valid;
    reg        out_valid;
    reg [63:0] out_data;
    wire       take_out = out_valid && rd_ready;
    wire       take_in  = !slice_full && !fifo_empty;
    wire       move     = slice_valid && (!out_valid || take_out);

    assign fifo_pop = !slice_full;
    assign rd_valid = out_valid;
    assign rd_data  = out_data;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            write_sel   <= 1'b0;
            read_sel    <= 1'b0;
            slice_full  <= 1'b0;
            slice_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else if (fifo_flushing) begin
            write_sel   <= 1'b0;
            read_sel    <= 1'b0;
            slice_full  <= 1'b0;
            slice_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            if (take_in)
                write_sel <= !write_sel;
            if (move)
                read_sel <= !read_sel;
            // two entries: full after a take into one held entry, valid while
            // one is held or one comes in
            if (take_in && !move)
                slice_full <= slice_valid;
            else if (move && !take_in)
                slice_full <= 1'b0;
            if (take_in)
                slice_valid <= 1'b1;
            else if (move)
                slice_valid <= slice_full;
            if (!out_valid || take_out)
                out_valid <= slice_valid;
        end
    end

    always @(posedge clk_tx) begin
        if (take_in && !write_sel)
            entry0 <= fifo_data;
        if (take_in && write_sel)
            entry1 <= fifo_data;
        if (move)
            out_data <= read_sel ? entry1 : entry0;
    end

    // The registers below hold the ring state across a clk_tx reset, so they
    // are set only by configuration. The reset reaches them through a short
    // flop chain and the port strobes through one flop, which keeps a reset
    // that lands close to a clock edge from updating some bits and not others.
    reg        tx_held;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            tx_held <= 1'b1;
        else
            tx_held <= 1'b0;
    end

    /* verilator lint_off PROCASSINIT */
    reg [1:0]  hold_chain = 2'b11;
    reg        taken = 1'b0;
    reg        commit_seen = 1'b0;
    reg [23:0] position = 24'd0;
    reg [23:0] commit_position = 24'd0;
    reg [23:0] release_count = 24'd0;
    reg [23:0] release_ahead = 24'd1;
    reg [23:0] release_code = 24'd0;
    /* verilator lint_on PROCASSINIT */

    wire hold = hold_chain[1];
    wire [23:0] position_now = position + {23'd0, taken};
    wire        release_step = release_count != commit_position;

    always @(posedge clk_tx) begin
        hold_chain  <= {hold_chain[0], tx_held};
        taken       <= rd_valid && rd_ready;
        commit_seen <= rd_commit;

        if (hold)
            position <= commit_position;
        else
            position <= position_now;

        if (commit_seen && !hold)
            commit_position <= position_now;

        if (release_step) begin
            release_count <= release_ahead;
            release_ahead <= release_ahead + 24'd1;
        end

        // the Gray code follows the count a cycle later
        release_code <= release_count ^ (release_count >> 1);
    end

    assign read_position = position;
    assign release_gray  = release_code;

endmodule
