// Hit-rate histogram of one chip. The 512 bins sit in one block RAM and are
// updated by read-modify-write, one access a cycle through a three-stage
// pipeline that also carries the host's reads and, in every free cycle, a
// sweep. A clear only advances the generation held in bits 35:32 of each word,
// and a bin of an older generation counts as zero until it is written back.
// clear_ready is low while the next generation may still be held by a bin
// that the sweep has not rewritten, and the mask stage holds a clear until then.
module hit_histogram (
    input  wire        clk_sensor,
    input  wire        rst_power,
    input  wire        rst,

    // feed from the mask stage, in stream order
    input  wire        feed_state,
    /* verilator lint_off UNUSEDSIGNAL */
    // rows go two to a bin
    input  wire [9:0]  feed_row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [10:0] feed_column_before,
    input  wire [2:0]  feed_pixels_before,
    input  wire [10:0] feed_column_after,
    input  wire [2:0]  feed_pixels_after,
    input  wire        feed_frame,
    input  wire [12:0] feed_frame_before,
    input  wire [12:0] feed_frame_after,
    input  wire        feed_clear,
    input  wire        feed_start,
    input  wire        feed_freeze,
    output wire        feed_ready,
    output reg         clear_ready,

    // HIST_CONTROL, taken at each clear
    input  wire [1:0]  mode,
    input  wire        after_mask,

    input  wire        host_read,
    input  wire [8:0]  host_read_bin,
    output reg         host_read_done,
    output reg  [31:0] host_read_data,

    output reg         counting,
    output reg  [1:0]  mode_in_use,
    output reg         after_in_use,
    output reg  [31:0] frames
);

    wire hold = rst | rst_power;

    // The sweep and the access stage run on through every reset, so their
    // loop and the generation start from power-up values.
    /* verilator lint_off PROCASSINIT */
    reg [3:0]  generation          = 4'd0;
    reg [3:0]  pass_generation     = 4'd0;
    reg [3:0]  previous_generation = 4'd0;
    reg [3:0]  oldest_generation   = 4'd0;
    reg        power_seen          = 1'b0;
    reg        power_waiting       = 1'b0;
    reg [8:0]  sweep_state         = 9'd0;
    reg        read_pending        = 1'b0;
    reg        source_split        = 1'b0;
    reg        access_valid        = 1'b0;
    /* verilator lint_on PROCASSINIT */

    reg [8:0]  read_bin;

    // Source stage. Each kind of bin has its own register, cleared when the
    // stage holds another kind, so the issue stage only ORs them. The clears
    // go to the flops' resets, which is cheaper than a multiplexer.
    reg [8:0]  source_column_after;
    reg [8:0]  source_column_before;
    reg [8:0]  source_row;
    reg [8:0]  source_frame;
    reg        source_frame_over;
    reg [8:0]  source_read;
    reg [8:0]  source_sweep;
    reg [2:0]  source_count;
    reg [2:0]  source_rest;
    reg        source_second;
    reg        source_is_read;

    // issue stage, addresses the block RAM
    reg [8:0]  issue_bin;
    reg [2:0]  issue_count;
    reg        issue_read;

    // access stage
    reg [8:0]  access_bin;
    reg [2:0]  access_count;
    reg        access_read;

    // feed handshake
    wire advance = source_split && !hold;
    assign feed_ready = !hold && !read_pending && !advance;

    wire take        = feed_ready;
    wire clear_taken = take && feed_clear;

    // feed item as configured
    wire [1:0]  offset       = after_in_use ? feed_column_after[1:0] : feed_column_before[1:0];
    wire [2:0]  pixels       = after_in_use ? feed_pixels_after : feed_pixels_before;
    wire [8:0]  frame_pixels = after_in_use ? feed_frame_after[8:0] : feed_frame_before[8:0];
    wire        frame_over   = after_in_use ? feed_frame_after[12:9] != 4'd0 :
                                              feed_frame_before[12:9] != 4'd0;
    wire        by_column    = mode_in_use == 2'd0;
    wire        by_row       = mode_in_use == 2'd1;
    wire        by_frame     = mode_in_use[1];

    // range checks, bin 287 being the last of modes 0 and 1
    wire [8:0] group_after  = feed_column_after[10:2];
    wire [8:0] group_before = feed_column_before[10:2];
    wire       out_after    = group_after[8] && group_after[7:5] != 3'd0;
    wire       out_before   = group_before[8] && group_before[7:5] != 3'd0;
    wire       last_after   = out_after || (group_after[8] && group_after[4:0] == 5'd31);
    wire       last_before  = out_before || (group_before[8] && group_before[4:0] == 5'd31);
    wire       group_out    = after_in_use ? out_after : out_before;
    wire       group_last   = after_in_use ? last_after : last_before;
    wire       row_out      = feed_row[9] && feed_row[8:6] != 3'd0;

    // A run that crosses into the next group of four columns is split. In
    // mode 1 both halves go to the row's bin and the second folds into the
    // first, which keeps one path for both modes.
    wire [3:0] run_end  = {1'b0, pixels} + {2'b00, offset};
    wire       crossing = run_end > 4'd4;
    wire [2:0] first    = crossing ? 3'd4 - {1'b0, offset} : pixels;
    wire [2:0] rest     = {1'b0, run_end[1:0]};

    wire state_counted = feed_state && !by_frame && !group_out && !row_out && pixels != 3'd0;
    wire frame_counted = feed_frame && by_frame;
    wire load_update   = take && counting && (state_counted || frame_counted) && !feed_clear;
    wire load_read     = !hold && !advance && read_pending;
    wire load_sweep    = !advance && !load_read && !load_update;

    wire [2:0] update_count = by_frame ? 3'd1 : first;

    // The sweep order does not matter, so the pointer is a 512-state shift
    // register instead of a counter: the 511-state cycle of x^9 + x^5 + 1 with
    // the zero state spliced in.
    wire sweep_feedback = sweep_state[8] ^ sweep_state[4] ^ (sweep_state[7:0] == 8'd0);

    // host read request and sweep pointer
    always @(posedge clk_sensor) begin
        if (host_read)
            read_bin <= host_read_bin;

        if (hold)
            read_pending <= 1'b0;
        else if (host_read)
            read_pending <= 1'b1;
        else if (load_read)
            read_pending <= 1'b0;

        if (load_sweep)
            sweep_state <= {sweep_state[7:0], sweep_feedback};
    end

    // source stage
    always @(posedge clk_sensor) begin
        if (advance) begin
            source_count  <= source_rest;
            source_split  <= 1'b0;
            source_second <= 1'b1;
        end else begin
            source_column_after  <= (load_update && by_column && after_in_use) ? group_after : 9'd0;
            source_column_before <= (load_update && by_column && !after_in_use) ? group_before : 9'd0;
            source_row           <= (load_update && by_row) ? feed_row[9:1] : 9'd0;
            source_frame         <= (load_update && by_frame) ? frame_pixels : 9'd0;
            source_frame_over    <= load_update && by_frame && frame_over;
            source_read          <= load_read ? read_bin : 9'd0;
            source_sweep         <= load_sweep ? sweep_state : 9'd0;
            source_count         <= load_update ? update_count : 3'd0;
            source_rest          <= rest;
            source_split         <= load_update && !by_frame && !group_last && crossing;
            source_second        <= 1'b0;
            source_is_read       <= load_read;
        end
    end

    // issue stage
    // The updates in the source and issue stages when a clear or a power-up
    // reset is taken belong before it, so they go on with no count, as the
    // clear would erase them. The access stage then always works in the
    // current generation, and a sweep folded into an access still leaves its
    // bin current.
    wire kill = clear_taken || hold;
    wire [8:0] source_bin = source_column_after | source_column_before | source_row |
                            source_frame | {9{source_frame_over}} | source_read | source_sweep;
    wire       next_group = source_second && by_column;

    always @(posedge clk_sensor) begin
        issue_bin   <= source_bin + {8'd0, next_group};
        issue_count <= kill ? 3'd0 : source_count;
        issue_read  <= source_is_read && !hold;
    end

    // access stage
    // An access to the bin being written back in the same cycle would read
    // the old word, so it is folded into that write-back instead. The word
    // read in that cycle is dropped, so the collision behaviour of the block
    // RAM never matters (no_rw_check).
    wire merge = access_valid && issue_bin == access_bin;

    // A read meets no reset on its way to the answer, so an answer never
    // belongs to a read asked before a reset.
    always @(posedge clk_sensor) begin
        access_valid <= !merge;
        access_bin   <= issue_bin;
        access_count <= kill ? 3'd0 : issue_count;
        access_read  <= issue_read && !hold;
    end

    // bin memory, zero after configuration
    (* no_rw_check *)
    reg [35:0] bin_memory [0:511];
    reg [35:0] word;
    integer i;

    initial begin
        for (i = 0; i < 512; i = i + 1)
            bin_memory[i] = 36'd0;
    end

    // read-modify-write
    wire        stale     = word[35:32] != generation;
    wire [3:0]  increment = {1'b0, access_count} + (merge ? {1'b0, issue_count} : 4'd0);
    wire [32:0] sum       = {1'b0, word[31:0]} + {29'd0, increment};
    wire [31:0] value     = stale ? {28'd0, increment} : (sum[32] ? 32'hFFFFFFFF : sum[31:0]);
    wire        answer    = access_valid && (access_read || (merge && issue_read));

    always @(posedge clk_sensor) begin
        word <= bin_memory[issue_bin];
        if (access_valid)
            bin_memory[access_bin] <= {generation, value};
    end

    // The answer is zero outside host_read_done, and also while a power-up
    // reset waits for its generation, when every bin counts as zero.
    wire answer_lost = hold || !answer;
    wire answer_zero = answer_lost || power_waiting;

    always @(posedge clk_sensor) begin
        host_read_done <= answer_lost ? 1'b0 : 1'b1;
        host_read_data <= answer_zero ? 32'd0 : value;
    end

    // Generation. A pass of the sweep starts whenever it takes bin 0, and we
    // note the generation then. Every bin has been rewritten since the start
    // of the pass before last, so none is older than oldest_generation, and
    // an advance onto it would bring old counts back. A power-up reset also
    // advances the generation, and one that finds no room waits for it.
    wire pass_start  = load_sweep && sweep_state == 9'd0;
    wire room        = generation + 4'd1 != oldest_generation;
    wire power_edge  = rst_power && !power_seen;
    wire power_clear = room && (power_edge || power_waiting);

    always @(posedge clk_sensor) begin
        power_seen <= rst_power;
        if (power_clear || clear_taken)
            generation <= generation + 4'd1;

        if (power_edge && !room)
            power_waiting <= 1'b1;
        else if (room)
            power_waiting <= 1'b0;

        if (pass_start) begin
            oldest_generation   <= previous_generation;
            previous_generation <= pass_generation;
            pass_generation     <= generation;
        end

        // low for a cycle after each advance, so it never lags one
        clear_ready <= room && !power_edge && !power_waiting && !clear_taken;
    end

    // frame count
    // Frame descriptors come once a slot, so the count is incremented one bit
    // a cycle in a rotating copy instead of by a 32-bit carry chain. The
    // output takes the whole new value in the 32nd cycle. A second frame in
    // those cycles is counted after the first, and a third would be lost.
    reg [31:0] frame_shift;
    reg [4:0]  frame_step;
    reg        frame_carry;
    reg        frame_busy;
    reg        frame_waiting;

    wire        frame_taken = take && feed_frame && counting;
    wire [31:0] frame_next  = {frame_shift[0] ^ frame_carry, frame_shift[31:1]};

    always @(posedge clk_sensor) begin
        if (rst_power || clear_taken) begin
            frame_shift   <= 32'd0;
            frames        <= 32'd0;
            frame_busy    <= 1'b0;
            frame_waiting <= 1'b0;
        end else begin
            if (frame_busy) begin
                frame_shift <= frame_next;
                frame_carry <= frame_step == 5'd31 || (frame_shift[0] && frame_carry);
                frame_step  <= frame_step + 5'd1;
            end else begin
                frame_carry <= 1'b1;
                frame_step  <= 5'd0;
            end

            if (frame_busy && frame_step == 5'd31) begin
                frames        <= frame_next;
                frame_busy    <= frame_waiting || frame_taken;
                frame_waiting <= 1'b0;
            end else if (frame_taken) begin
                frame_busy    <= 1'b1;
                frame_waiting <= frame_busy;
            end
        end
    end

    // settings
    always @(posedge clk_sensor) begin
        if (rst_power) begin
            counting     <= 1'b0;
            mode_in_use  <= 2'd0;
            after_in_use <= 1'b0;
        end else if (take) begin
            if (feed_clear) begin
                mode_in_use  <= {mode[1], mode[0] && !mode[1]};
                after_in_use <= after_mask;
            end

            if (feed_freeze)
                counting <= 1'b0;
            else if (feed_start)
                counting <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // generation checks
    wire [3:0] word_age   = generation - word[35:32];
    wire [3:0] oldest_age = generation - oldest_generation;

    always @(posedge clk_sensor) begin
        if (clear_taken && !room) begin
            $display("ASSERTION FAILED: %m clear taken with no free generation");
            $stop;
        end
        if (access_valid && word_age > oldest_age) begin
            $display("ASSERTION FAILED: %m bin %0d of generation %0d is older than generation %0d",
                     access_bin, word[35:32], oldest_generation);
            $stop;
        end
    end
`endif

endmodule
