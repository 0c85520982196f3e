// Mask stage and histogram of one chip, between its decoder and its reorder
// buffer. The wrapper holds each action's slot and HIST_CONTROL for the chip,
// passes mask words into the mask block RAM's clk_core port, and serves the
// host's reads: PIXEL_STATUS, ACTION_DONE, PIXELS_REMOVED, PIXELS_KEPT and
// HIST_FRAMES from the status outputs, mask words and bins through the read
// ports of the two block RAMs. Every answer comes with read_done, and
// read_data is zero in every other cycle, so the host side can OR the chips.
module pixel_filter #(
    parameter MAX_LEN = 570
) (
    input  wire         clk_sensor,
    input  wire         rst_early,
    // The histogram samples rst_power as data, our flops take it as a reset.
    // It is released on clk_sensor, so both uses are synchronous.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_power,
    /* verilator lint_on SYNCASYNCNET */

    // from the decoder
    input  wire         in_start,
    input  wire [3:0]   in_start_slot,
    input  wire         in_valid,
    input  wire [15:0]  in_word,
    input  wire         in_commit,
    input  wire [127:0] in_desc,
    output wire         in_ready,

    // to the reorder buffer
    output wire         frame_start,
    output wire         data_valid,
    output wire [15:0]  data_word,
    output wire         commit,
    output wire [127:0] commit_desc,
    output wire [12:0]  commit_removed,

    // slot timing and actions
    input  wire [31:0]  slot_number,
    input  wire         timer_running,
    input  wire         action_new,
    input  wire [3:0]   action_bits,
    input  wire [31:0]  action_slot,
    input  wire [2:0]   action_hist,
    output wire         action_pending,
    output wire         active_bank,

    // mask block RAM writes
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         host_write,
    input  wire [8:0]   host_write_addr,
    input  wire [31:0]  host_write_data,

    // Host reads: target 0 register, 1 mask word, 2 bin. The request and the
    // register lines (offsets 10, 11, 12, 13 and 15, one-hot) are active low,
    // so they drive the set of the pick flops directly.
    input  wire         read_request_n,
    input  wire [1:0]   read_target,
    input  wire [4:0]   read_register_n,
    input  wire [8:0]   read_index,
    output wire         read_done,
    output wire [31:0]  read_data
);

    localparam [1:0] TARGET_MASK     = 2'd1;
    localparam [1:0] TARGET_BIN      = 2'd2;

    // stage reset, released with the decoder's
    wire rst;
    reset_stage u_rst (.clk(clk_sensor), .rst_early(rst_early), .rst_out(rst));

    // The action reaches the mask one cycle after its slot and HIST_CONTROL
    // are taken here, so both are steady when the mask sees it. Slot and
    // HIST_CONTROL come from clk_core registers that stay put until the
    // action unit's acknowledge is back, and the pulse comes only after its
    // request toggle has crossed. The action bits need no copy, because the
    // action unit holds them until the next ACTION and the mask takes them
    // with the pulse.
    reg        chip_action;
    reg [31:0] chip_slot;
    reg [1:0]  chip_mode;
    reg        chip_after;

    always @(posedge clk_sensor or posedge rst_power) begin
        if (rst_power) begin
            chip_action <= 1'b0;
            chip_slot   <= 32'd0;
            chip_mode   <= 2'd0;
            chip_after  <= 1'b0;
        end else begin
            chip_action <= action_new;
            if (action_new) begin
                chip_slot  <= action_slot;
                chip_mode  <= action_hist[1:0];
                chip_after <= action_hist[2];
            end
        end
    end

    // mask words, one more register on the way from the host side
    reg        write_pulse;
    reg [8:0]  write_addr;
    reg [31:0] write_data;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            write_pulse <= 1'b0;
        else
            write_pulse <= host_write;
    end

    always @(posedge clk_core) begin
        write_addr <= host_write_addr;
        write_data <= host_write_data;
    end

    wire mask_request = !read_request_n && read_target == TARGET_MASK;
    wire bin_request  = !read_request_n && read_target == TARGET_BIN;

    // mask stage
    wire        mask_read_done;
    wire [31:0] mask_read_data;
    wire [31:0] done_slot;
    wire [7:0]  list_length;
    wire        order_error;
    wire [31:0] removed_total;
    wire [31:0] kept_total;

    wire        feed_state;
    wire [9:0]  feed_row;
    wire [10:0] feed_column_before;
    wire [2:0]  feed_pixels_before;
    wire [10:0] feed_column_after;
    wire [2:0]  feed_pixels_after;
    wire        feed_frame;
    wire [12:0] feed_frame_before;
    wire [12:0] feed_frame_after;
    wire        feed_clear;
    wire        feed_start;
    wire        feed_freeze;
    wire        feed_ready;
    wire        clear_ready;

    pixel_mask #(.MAX_LEN(MAX_LEN)) u_mask (
        .clk_sensor(clk_sensor), .rst(rst), .rst_power(rst_power),
        .in_start(in_start), .in_start_slot(in_start_slot), .in_valid(in_valid),
        .in_word(in_word), .in_commit(in_commit), .in_desc(in_desc), .in_ready(in_ready),
        .frame_start(frame_start), .data_valid(data_valid), .data_word(data_word),
        .commit(commit), .commit_desc(commit_desc), .commit_removed(commit_removed),
        .slot_number(slot_number), .timer_running(timer_running),
        .action_new(chip_action), .action_bits(action_bits), .action_slot(chip_slot),
        .action_pending(action_pending), .active_bank(active_bank),
        .done_slot(done_slot), .list_length(list_length), .order_error(order_error),
        .removed_total(removed_total), .kept_total(kept_total),
        .clk_core(clk_core), .host_write(write_pulse), .host_write_addr(write_addr),
        .host_write_data(write_data),
        .host_read(mask_request),
        .host_read_addr({~active_bank, read_index[7:0]}),
        .host_read_done(mask_read_done), .host_read_data(mask_read_data),
        .feed_state(feed_state), .feed_row(feed_row),
        .feed_column_before(feed_column_before), .feed_pixels_before(feed_pixels_before),
        .feed_column_after(feed_column_after), .feed_pixels_after(feed_pixels_after),
        .feed_frame(feed_frame), .feed_frame_before(feed_frame_before),
        .feed_frame_after(feed_frame_after),
        .feed_clear(feed_clear), .feed_start(feed_start), .feed_freeze(feed_freeze),
        .feed_ready(feed_ready), .clear_ready(clear_ready)
    );

    // histogram
    wire        bin_read_done;
    wire [31:0] bin_read_data;
    wire        counting;
    wire [1:0]  mode_in_use;
    wire        after_in_use;
    wire [31:0] frames;

    hit_histogram u_hist (
        .clk_sensor(clk_sensor), .rst_power(rst_power), .rst(rst),
        .feed_state(feed_state), .feed_row(feed_row),
        .feed_column_before(feed_column_before), .feed_pixels_before(feed_pixels_before),
        .feed_column_after(feed_column_after), .feed_pixels_after(feed_pixels_after),
        .feed_frame(feed_frame), .feed_frame_before(feed_frame_before),
        .feed_frame_after(feed_frame_after),
        .feed_clear(feed_clear), .feed_start(feed_start), .feed_freeze(feed_freeze),
        .feed_ready(feed_ready), .clear_ready(clear_ready),
        .mode(chip_mode), .after_mask(chip_after),
        .host_read(bin_request), .host_read_bin(read_index),
        .host_read_done(bin_read_done), .host_read_data(bin_read_data),
        .counting(counting), .mode_in_use(mode_in_use), .after_in_use(after_in_use),
        .frames(frames)
    );

    // Host reads. Every source has its own answer register, cleared in every
    // cycle but the one that answers, so the sources meet in a plain OR and
    // the select costs nothing in front of each bit. The mask holds its data
    // after read_done, and its answer counts only for a read asked for here,
    // because a stage reset forgets the reads in flight. The histogram's
    // answer is zero outside its own read_done and never belongs to a read
    // from before a reset, so it joins the OR in the cycle it comes.
    //
    // The picks are kept inverted, so each drives its answer register's
    // reset without a LUT. They take no power-up reset, because the request
    // is held high through it and sets them.
    reg  [4:0] pick_n;
    reg        mask_reading;
    reg        answered;
    wire       mask_answer = mask_read_done && mask_reading;

    always @(posedge clk_sensor)
        pick_n <= read_request_n ? 5'h1F : read_register_n;

    always @(posedge clk_sensor or posedge rst_power) begin
        if (rst_power)
            answered <= 1'b0;
        else
            answered <= pick_n != 5'h1F || mask_answer;
    end

    always @(posedge clk_sensor or posedge rst) begin
        if (rst)
            mask_reading <= 1'b0;
        else if (mask_request)
            mask_reading <= 1'b1;
        else if (mask_read_done)
            mask_reading <= 1'b0;
    end

    assign read_done = answered || bin_read_done;

    reg [13:0] answer_status;
    reg [31:0] answer_done_slot;
    reg [31:0] answer_removed;
    reg [31:0] answer_kept;
    reg [31:0] answer_frames;
    reg [31:0] answer_mask;

    always @(posedge clk_sensor) begin
        answer_status    <= pick_n[0] ? 14'd0 : {after_in_use, mode_in_use, counting, active_bank,
                                                 order_error, list_length};
        answer_done_slot <= pick_n[1] ? 32'd0 : done_slot;
        answer_removed   <= pick_n[2] ? 32'd0 : removed_total;
        answer_kept      <= pick_n[3] ? 32'd0 : kept_total;
        answer_frames    <= pick_n[4] ? 32'd0 : frames;
        answer_mask      <= mask_answer ? mask_read_data : 32'd0;
    end

    // PIXEL_STATUS: 7:0 list length, 8 order error, 9 bank, 16 counting,
    // 18:17 mode, 19 after the mask
    assign read_data = {12'd0, answer_status[13:10], 6'd0, answer_status[9:0]} | answer_done_slot |
                       answer_removed | answer_kept | answer_frames | answer_mask | bin_read_data;

endmodule
