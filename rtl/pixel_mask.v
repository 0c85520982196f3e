// Noisy-pixel mask stage of one chip, between the decode stage and the
// reorder buffer. Every state is judged against the active pixel list, which
// we walk in step with the stream with a galloping search from the entry at
// the walk pointer, and against the column bitmap, at one mask memory read a
// cycle. A row waits in the row store until its last state is judged and is
// then written with its count lowered by the removed states. The unit also
// takes the chip's actions at frame boundaries, or at once while the frame
// timer is stopped and the stage is empty, scans a committed list, serves
// host reads of the mask memory and feeds the histogram in stream order.
module pixel_mask #(
    parameter MAX_LEN = 570
) (
    input  wire         clk_sensor,
    input  wire         rst,
    input  wire         rst_power,

    // decoder
    input  wire         in_start,
    input  wire [3:0]   in_start_slot,
    input  wire         in_valid,
    input  wire [15:0]  in_word,
    input  wire         in_commit,
    /* verilator lint_off UNUSEDSIGNAL */
    // the decoder's word count is replaced by that of the masked block
    input  wire [127:0] in_desc,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          in_ready,

    // reorder buffer
    output reg          frame_start,
    output reg          data_valid,
    output reg  [15:0]  data_word,
    output reg          commit,
    output wire [127:0] commit_desc,
    output reg  [12:0]  commit_removed,

    // actions
    input  wire [31:0]  slot_number,
    input  wire         timer_running,
    input  wire         action_new,
    input  wire [3:0]   action_bits,
    input  wire [31:0]  action_slot,
    output reg          action_pending,
    output reg          active_bank,
    output reg  [31:0]  done_slot,
    output reg  [7:0]   list_length,
    output reg          order_error,
    output reg  [31:0]  removed_total,
    output reg  [31:0]  kept_total,

    // mask memory
    input  wire         clk_core,
    input  wire         host_write,
    input  wire [8:0]   host_write_addr,
    input  wire [31:0]  host_write_data,
    input  wire         host_read,
    input  wire [8:0]   host_read_addr,
    output reg          host_read_done,
    output reg  [31:0]  host_read_data,

    // histogram feed
    output reg          feed_state,
    output reg  [9:0]   feed_row,
    output reg  [10:0]  feed_column_before,
    output reg  [2:0]   feed_pixels_before,
    output reg  [10:0]  feed_column_after,
    output reg  [2:0]   feed_pixels_after,
    output reg          feed_frame,
    output reg  [12:0]  feed_frame_before,
    output reg  [12:0]  feed_frame_after,
    output reg          feed_clear,
    output reg          feed_start,
    output reg          feed_freeze,
    input  wire         feed_ready,
    input  wire         clear_ready
);

    localparam [1:0] ITEM_DATA = 2'd0, ITEM_START = 2'd1, ITEM_COMMIT = 2'd2;
    localparam [7:0] LIST_WORDS = 8'd220;
    localparam [7:0] BITMAP_BASE = 8'd220;

    localparam [3:0] S_ITEM = 4'd0, S_LOAD = 4'd1, S_EVAL = 4'd2, S_GALLOP = 4'd3,
                     S_HITS = 4'd4, S_BITMAP = 4'd5, S_FETCH = 4'd6, S_EDIT = 4'd7,
                     S_WRITE = 4'd8;

    // Three items can still arrive after in_ready falls (the decoder's two
    // output registers and the item it starts in the cycle it sees the fall).
    localparam [4:0] QUEUE_ROOM = 5'd13;

    // x <= limit, written out bit by bit so it maps to LUTs, not a carry chain
    function field_at_most;
        input [10:0] x;
        input [10:0] limit;
        integer i;
        begin
            field_at_most = 1'b1;
            for (i = 0; i < 11; i = i + 1)
                field_at_most = limit[i] ? (!x[i] || field_at_most) : (!x[i] && field_at_most);
        end
    endfunction

    // ------------------------------------------------------------------
    // mask memory
    // ------------------------------------------------------------------

    // The block RAM is loaded with zeros at configuration and never cleared.
    reg [31:0] mask_memory [0:511];
    integer word;
    initial
        for (word = 0; word < 512; word = word + 1)
            mask_memory[word] = 32'd0;

    always @(posedge clk_core) begin
        if (host_write)
            mask_memory[host_write_addr] <= host_write_data;
    end

    wire [8:0]  read_address;
    reg  [31:0] read_data;
    always @(posedge clk_sensor)
        read_data <= mask_memory[read_address];

    wire [20:0] read_key = {read_data[25:16], read_data[10:0]};

    // ------------------------------------------------------------------
    // input queue
    // ------------------------------------------------------------------

    reg  [17:0] queue [0:15];
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    reg  [4:0]  queue_count;
    reg         commit_waiting;
    wire        push = in_start || in_valid || in_commit;
    wire [17:0] push_entry = in_commit ? {ITEM_COMMIT, 16'd0} :
                             in_start  ? {ITEM_START, 12'd0, in_start_slot} : {ITEM_DATA, in_word};
    reg  [17:0] head;
    wire [1:0]  head_kind = head[17:16];
    wire [15:0] head_word = head[15:0];
    wire        head_valid = queue_count != 5'd0;
    reg         pop;

    always @(posedge clk_sensor) begin
        if (push)
            queue[queue_write] <= push_entry;
    end

    // The head is read into a register one cycle ahead, and an item pushed
    // into an empty queue goes there directly, so the stage's decisions
    // start from a flop rather than from the distributed RAM. The entry
    // behind the head is read at an address that does not depend on pop,
    // which comes late from the histogram's feed_ready.
    wire [3:0] read_after = queue_read + 4'd1;
    wire       head_from_push = push && (queue_count == 5'd0 || (pop && queue_count == 5'd1));
    always @(posedge clk_sensor) begin
        if (head_from_push)
            head <= push_entry;
        else if (pop)
            head <= queue[read_after];
    end

    wire [4:0] queue_count_next = queue_count + {4'd0, push} - {4'd0, pop};

    // queue_count_next <= QUEUE_ROOM, without the adder behind pop
    wire       room_next = queue_count < QUEUE_ROOM ||
                           (queue_count == QUEUE_ROOM && (pop || !push)) ||
                           (queue_count == QUEUE_ROOM + 5'd1 && pop && !push);
    wire       commit_popped = pop && head_kind == ITEM_COMMIT;
    wire       commit_waiting_next = in_commit || (commit_waiting && !commit_popped);

    // The decoder's descriptor register is read in place until the commit
    // leaves, so no other commit may enter before that.
    always @(posedge clk_sensor or posedge rst) begin
        if (rst) begin
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            queue_count <= 5'd0;
            commit_waiting <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (push)
                queue_write <= queue_write + 4'd1;
            if (pop)
                queue_read <= queue_read + 4'd1;
            queue_count <= queue_count_next;
            commit_waiting <= commit_waiting_next;
            in_ready <= room_next && !commit_waiting_next;
        end
    end

    // ------------------------------------------------------------------
    // slot of an action against the timer and the frame
    // ------------------------------------------------------------------

    // gap = timer slot - action slot, registered with the timer's low bits.
    // A frame start carries only the low 4 bits of its slot, and frame slots
    // lie within -8..7 of the timer, so a gap outside -16..15 decides on its
    // sign alone. The timer itself never takes an action.
    reg  [31:0] gap;
    reg  [3:0]  timer_low;
    always @(posedge clk_sensor) begin
        gap <= slot_number - action_slot;
        timer_low <= slot_number[3:0];
    end

    wire       timer_past = !gap[31];
    wire       gap_near = gap[31:4] == 28'd0 || gap[31:4] == 28'hFFFFFFF;
    wire [3:0] frame_offset = head_word[3:0] - timer_low;
    wire [5:0] frame_gap = {gap[4], gap[4:0]} + {{2{frame_offset[3]}}, frame_offset};
    wire       frame_reached = gap_near ? $signed(frame_gap) >= 6'sd0 : timer_past;

    // While the timer is stopped the next run begins at the slot after the
    // timer's, or at slot 0 when the timer has never run.
    reg        timer_started;
    reg  [2:0] stopped_age;
    wire [31:0] next_run_slot = slot_number + {31'd0, timer_started};
    wire       stopped_reached = timer_past || (timer_started && gap == 32'hFFFFFFFF);

    // A descriptor carries its whole slot. The decoder holds it from the
    // commit until the stage has passed it on, so the compare registered in
    // the cycle after the commit is ready when the commit reaches the head.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] desc_gap = in_desc[63:32] - action_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         desc_reached;
    always @(posedge clk_sensor)
        desc_reached <= !desc_gap[31];

    // ------------------------------------------------------------------
    // stage registers
    // ------------------------------------------------------------------

    reg  [3:0]  state;

    // frame and row
    reg         frame_open;
    reg         frame_given_up;
    reg         stage_live;
    reg  [3:0]  states_left;
    reg  [3:0]  count_out;
    reg  [3:0]  kept_states;
    reg  [3:0]  write_index;
    reg  [10:0] row;
    reg  [10:0] out_words;
    reg  [12:0] removed_frame;
    reg  [12:0] pixels_frame;
    reg  [2:0]  commit_gap;

    // list walk: the entry at the walk pointer, and the first entry at or
    // after the start of the last state that used the list
    reg         bank_used;
    reg         list_on;
    reg         restart;
    reg  [20:0] entry_key;
    reg         entry_end;
    reg  [7:0]  pointer;
    reg  [7:0]  run_pointer;
    reg  [10:0] previous_row;
    reg  [10:0] previous_column;
    reg  [1:0]  previous_span;
    reg         previous_valid;
    reg  [3:0]  masked;
    reg  [20:0] run_last;

    // Galloping search and run scan. The entry read in a cycle only picks the
    // next read address. Its outcome is registered (decided, decided_above or
    // decided_hit) and applied to the search registers in the next cycle.
    reg  [8:0]  base;
    reg  [8:0]  step;
    reg  [8:0]  probe;
    reg         widening;
    reg         probe_past;
    reg         decided;
    reg         decided_above;
    reg         decided_hit;
    reg  [1:0]  decided_offset;
    reg  [7:0]  decided_index;
    reg         decided_last;
    reg  [20:0] probe_key;
    reg  [8:0]  probe_if_above;
    reg  [8:0]  probe_if_below;
    reg         past_if_above;
    reg         past_if_below;
    reg  [8:0]  add_below_if_above;
    reg  [8:0]  add_below_if_below;
    reg  [8:0]  add_above_if_above;
    reg  [8:0]  add_above_if_below;

    // column bitmap word
    reg  [31:0] bitmap;
    reg  [5:0]  bitmap_index;
    reg         bitmap_valid;
    reg         fetch_high;
    reg         fetched_wanted;
    reg         low_done;
    reg         high_done;

    // outputs held for the commit
    reg  [10:0] words_out;

    // read port
    reg         stage_read;
    reg  [8:0]  stage_address;
    reg         stage_data_ok;

    // actions
    reg  [3:0]  action_kind;
    reg         action_taken;
    reg         clear_blocked;
    reg         done_wait;
    reg         done_known;
    reg  [1:0]  switch_age;
    reg         take_frame;
    reg         take_descriptor;
    wire        take_stopped;
    wire        take_any = take_frame || take_descriptor || take_stopped;

    // list scan
    reg         scan_busy;
    reg  [7:0]  scan_next;
    reg  [7:0]  scan_count;
    reg         scan_data_ok;
    reg         scan_word_valid;
    reg  [20:0] scan_word;
    reg         scan_word_fits;
    reg  [20:0] scan_key;
    reg         scan_order;

    // ------------------------------------------------------------------
    // state under judgement
    // ------------------------------------------------------------------

    wire [10:0] column = head_word[12:2];
    wire [1:0]  pixels_minus1 = head_word[1:0];
    wire [20:0] target = {row[9:0], column};
    wire        row_in_range = field_at_most(row, 11'd575);
    wire [5:0]  word_low = column[10:5];
    wire [5:0]  word_high = word_low + 6'd1;
    wire [4:0]  offset = column[4:0];

    // A state stays at the head for at least one cycle before its bitmap
    // read, so the two word addresses are registered from the head.
    reg  [7:0]  low_address;
    reg  [7:0]  high_address;
    always @(posedge clk_sensor) begin
        low_address <= BITMAP_BASE + {2'd0, word_low};
        high_address <= BITMAP_BASE + 8'd1 + {2'd0, word_low};
    end

    wire [3:0]  present = {pixels_minus1 == 2'd3, pixels_minus1[1], pixels_minus1 != 2'd0, 1'b1};
    // pixels that fall into the next bitmap word
    wire [3:0]  spill = {offset >= 5'd29, offset >= 5'd30, offset == 5'd31, 1'b0};
    wire [3:0]  in_range = {4{row_in_range && word_low <= 6'd35}} & ~({4{word_low == 6'd35}} & spill);

    // Order against the previous state of the frame. A state that starts
    // inside the previous run may need entries that the walk has passed, so
    // the walk goes back to the first entry of that run.
    wire [22:0] order_gap = {1'b0, row, column} - {1'b0, previous_row, previous_column};
    wire        backward = previous_valid && order_gap[22];
    wire        overlap = previous_valid && !order_gap[22] && order_gap[21:2] == 20'd0 &&
                          order_gap[1:0] <= previous_span;
    wire        list_now = list_on && !backward;
    wire        use_list = bank_used && list_now && list_length != 8'd0 && row_in_range &&
                           field_at_most(column, 11'd1151);
    wire [7:0]  load_pointer = restart ? 8'd0 : run_pointer;
    wire        load_needed = restart || overlap;

    // entry at the walk pointer against the state
    wire        entry_below = !entry_end && entry_key < target;
    wire [10:0] entry_offset = entry_key[10:0] - column;
    wire        entry_hit = !entry_end && entry_key[20:11] == row[9:0] &&
                            entry_offset[10:2] == 9'd0 && entry_offset[1:0] <= pixels_minus1;

    // Entry just read against the state. In a run scan the entries are above
    // the state's start, so one compare with the run's last pixel, kept in a
    // register, tells a hit.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] below_gap = {1'b0, read_key} - {1'b0, target};
    wire [21:0] hit_gap = {1'b0, run_last} - {1'b0, read_key};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        read_below = below_gap[21];
    wire        read_hit = !hit_gap[21];
    wire [1:0]  read_offset = read_key[1:0] - column[1:0];

    wire [7:0]  pointer_next = pointer + 8'd1;
    wire        pointer_last = pointer_next >= list_length;

    // search registers with the last outcome applied
    //
    // Every value that the outcome selects is registered for both outcomes,
    // so the next probe's address is one adder behind a 2:1 select. A cycle
    // without an outcome (the first probe, or one whose read a host read
    // took) registers the same values on the above side and marks it as
    // above.
    wire        apply_above = decided && decided_above;
    wire        apply_below = decided && !decided_above;
    wire        keep_widening = apply_below && widening;
    wire [8:0]  base_now = apply_below ? probe : base;
    wire [8:0]  step_now = !decided ? step : keep_widening ? {step[7:0], 1'b0} : {1'b0, step[8:1]};
    wire        widening_now = decided ? keep_widening : widening;
    wire [8:0]  probe_now = decided_above ? probe_if_above : probe_if_below;
    wire        past_now = decided_above ? past_if_above : past_if_below;
    wire [8:0]  add_below = decided_above ? add_below_if_above : add_below_if_below;
    wire [8:0]  add_above = decided_above ? add_above_if_above : add_above_if_below;
    wire        search_done = decided && step == 9'd1 && (decided_above || !widening);

    // the two possible probes after the one whose entry is being read now
    wire [8:0]  next_if_below = probe_now + add_below;
    wire [8:0]  next_if_above = base_now + add_above;
    wire [8:0]  step_half = {1'b0, step_now[8:1]};
    wire [8:0]  step_quarter = {2'b00, step_now[8:2]};
    wire        probe_above = past_now || !read_below;

    // run scan: the entry decided last cycle ends the scan unless it was a hit
    // with another entry after it
    wire        run_ends = decided && (!decided_hit || decided_last);
    wire [7:0]  probe_index_next = probe[7:0] + 8'd1;

    // column bitmap, bits offset to offset + 3 of the word taken round
    wire [34:0] around = {bitmap[2:0], bitmap};
    wire [18:0] shift16 = offset[4] ? around[34:16] : around[18:0];
    wire [10:0] shift8 = offset[3] ? shift16[18:8] : shift16[10:0];
    wire [6:0]  shift4 = offset[2] ? shift8[10:4] : shift8[6:0];
    wire [4:0]  shift2 = offset[1] ? shift4[6:2] : shift4[4:0];
    wire [3:0]  bitmap_bits = offset[0] ? shift2[4:1] : shift2[3:0];
    wire [3:0]  unmasked = present & in_range & ~masked;
    wire        low_cached = bitmap_valid && bitmap_index == word_low;
    wire        high_cached = bitmap_valid && bitmap_index == word_high;
    wire [3:0]  applied = bitmap_bits & unmasked & ((low_cached ? ~spill : 4'd0) | (high_cached ? spill : 4'd0));
    wire        low_left = (unmasked & ~spill) != 4'd0 && !low_done && !low_cached;
    wire        high_left = (unmasked & spill) != 4'd0 && !high_done && !high_cached;

    wire [3:0]  entry_mark = state == S_EVAL && !entry_below && entry_hit ? 4'd1 << entry_offset[1:0] : 4'd0;
    wire [3:0]  decided_mark = state == S_HITS && decided && decided_hit ? 4'd1 << decided_offset : 4'd0;

    // edit of the judged state
    wire [3:0]  kept = present & ~masked;
    wire        state_removed = kept == 4'd0;
    wire [1:0]  first_kept = kept[0] ? 2'd0 : kept[1] ? 2'd1 : kept[2] ? 2'd2 : 2'd3;
    wire [1:0]  last_kept = kept[3] ? 2'd3 : kept[2] ? 2'd2 : kept[1] ? 2'd1 : 2'd0;
    wire [2:0]  kept_count = {2'd0, kept[0]} + {2'd0, kept[1]} + {2'd0, kept[2]} + {2'd0, kept[3]};
    wire [2:0]  pixels = {1'b0, pixels_minus1} + 3'd1;
    wire [2:0]  span = {1'b0, last_kept - first_kept} + 3'd1;
    wire [2:0]  removed_pixels = state_removed ? pixels : pixels - span;
    wire [2:0]  kept_inside = state_removed ? 3'd0 : span - kept_count;
    wire [10:0] column_after = column + {9'd0, first_kept};
    wire [15:0] state_after = {head_word[15:13], column_after, last_kept - first_kept};

    // row store
    reg  [15:0] row_store [0:15];
    wire [15:0] store_word = row_store[write_index];
    reg         store_write;
    reg  [3:0]  store_index;
    reg  [15:0] store_data;

    always @(posedge clk_sensor) begin
        if (store_write)
            row_store[store_index] <= store_data;
    end

    // histogram feed, one item held until taken
    wire feed_busy = feed_state || feed_frame || feed_clear || feed_start || feed_freeze;
    wire feed_free = !feed_busy || feed_ready;

    // Action at a frame start, or at a descriptor that comes with no frame
    // open. A commit waits for its list scan and a clear for a free histogram
    // generation.
    wire action_due = action_pending && !action_taken && (!action_kind[0] || !scan_busy) && !clear_blocked;
    wire take_allowed = action_kind[3:1] == 3'd0 || feed_free;
    wire commit_kind_frame = in_desc[1:0] == 2'd0;
    wire descriptor_boundary = action_due && desc_reached && !frame_open;

    // Stopped timer, nothing in the stage. The decoder hands on its last
    // frame start within three cycles of the stop and discards every frame
    // it has not committed, ending it with a second frame start, so after
    // eight cycles only a given-up frame can still be open here.
    wire stopped_quiet = !timer_running && stopped_age == 3'd7 && stage_live && state == S_ITEM &&
                         queue_count == 5'd0 && !push && (!frame_open || frame_given_up);
    assign take_stopped = action_due && stopped_reached && stopped_quiet && take_allowed;

    // ------------------------------------------------------------------
    // stage control
    // ------------------------------------------------------------------

    wire gallop_probe = state == S_GALLOP && !search_done;
    // The state stays at the head through S_BITMAP and S_FETCH, so one bit
    // names each word read there (low or high) and whether the word read
    // last cycle is the one the fetch waits for.
    wire fetch_arrived = stage_data_ok && fetched_wanted;
    wire [7:0] word_address = (state == S_FETCH ? fetch_high : low_done) ? high_address : low_address;
    wire gallop_ready = past_now || stage_data_ok;

    always @(*) begin
        pop = 1'b0;
        store_write = 1'b0;
        store_index = 4'd0;
        store_data = head_word;
        stage_read = 1'b0;
        stage_address = {active_bank, load_pointer};
        take_frame = 1'b0;
        take_descriptor = 1'b0;

        case (state)
            S_ITEM: begin
                if (head_valid) begin
                    case (head_kind)
                        // While a histogram action is pending and the feed is
                        // busy every frame start waits, so the pop does not
                        // wait for the slot compare.
                        ITEM_START: begin
                            pop = !action_due || take_allowed;
                            take_frame = action_due && frame_reached && take_allowed;
                        end
                        // A descriptor that takes the action leaves a cycle
                        // later, so the histogram sees the action first.
                        ITEM_COMMIT: begin
                            take_descriptor = states_left == 4'd0 && descriptor_boundary && take_allowed;
                            pop = states_left == 4'd0 && commit_gap == 3'd0 && !descriptor_boundary &&
                                  (!commit_kind_frame || feed_free);
                        end
                        default: begin
                            if (states_left == 4'd0) begin
                                pop = 1'b1;
                                store_write = 1'b1;
                            end else begin
                                // read ahead, used when the walk goes back
                                stage_read = 1'b1;
                            end
                        end
                    endcase
                end
            end

            // the walk pointer holds the entry that S_ITEM read ahead
            S_LOAD: begin
                stage_read = !stage_data_ok;
                stage_address = {active_bank, pointer};
            end

            S_FETCH: begin
                stage_read = !fetch_arrived;
                stage_address = {active_bank, word_address};
            end

            S_EVAL: begin
                stage_read = 1'b1;
                stage_address = {active_bank, pointer_next};
            end

            // a probe whose read was taken by a host read is read again
            S_GALLOP: begin
                stage_read = gallop_probe;
                stage_address = {active_bank, gallop_ready ? next_if_below[7:0] : probe_now[7:0]};
            end

            S_HITS: begin
                stage_read = 1'b1;
                stage_address = {active_bank, stage_data_ok ? probe_index_next : probe[7:0]};
            end

            // Read ahead, the first word that is not yet applied. The fetch
            // reads the word it needs again if this was the other one.
            S_BITMAP: begin
                stage_read = 1'b1;
                stage_address = {active_bank, word_address};
            end

            S_EDIT: begin
                if (feed_free) begin
                    pop = 1'b1;
                    store_write = !state_removed;
                    store_index = kept_states + 4'd1;
                    store_data = state_after;
                end
            end

            default: ;
        endcase
    end

    // Host reads go first, then the stage, and the list scan takes the
    // cycles left over. The search's next probe depends on the entry read in
    // the same cycle, so both choices of the read address are formed first
    // and kept as nets, which stops synthesis from folding the final select
    // back into the address logic.
    wire scan_read = scan_busy && scan_next != LIST_WORDS && !host_read && !stage_read;
    wire gallop_go = gallop_probe && gallop_ready;
    (* keep *) wire       go_past = gallop_go && past_now;
    (* keep *) wire       go_read = gallop_go && !past_now;
    (* keep *) wire [8:0] address_below = host_read ? host_read_addr : stage_read ? stage_address :
                                          {!active_bank, scan_next};
    (* keep *) wire [8:0] address_above = host_read ? host_read_addr : {active_bank, next_if_above[7:0]};
    (* keep *) wire [8:0] address_other = go_past ? address_above : address_below;

    mask_read_select u_select (
        .take(go_read), .below(read_below), .address_above(address_above),
        .address_other(address_other), .address(read_address));

    always @(posedge clk_sensor or posedge rst) begin
        if (rst)
            stage_data_ok <= 1'b0;
        else
            stage_data_ok <= stage_read && !host_read;
    end

    reg host_read_last;
    always @(posedge clk_sensor or posedge rst_power) begin
        if (rst_power) begin
            host_read_last <= 1'b0;
            host_read_done <= 1'b0;
            scan_data_ok <= 1'b0;
        end else begin
            host_read_last <= host_read;
            host_read_done <= host_read_last;
            scan_data_ok <= scan_read;
        end
    end

    always @(posedge clk_sensor) begin
        if (host_read_last)
            host_read_data <= read_data;
    end

    // stage sequence
    wire item_start  = state == S_ITEM && head_valid && head_kind == ITEM_START && pop;
    wire item_commit = state == S_ITEM && head_valid && head_kind == ITEM_COMMIT && pop;
    wire item_row    = state == S_ITEM && head_valid && head_kind == ITEM_DATA && states_left == 4'd0;
    wire item_state  = state == S_ITEM && head_valid && head_kind == ITEM_DATA && states_left != 4'd0;
    // A row still held at a Frame descriptor was cut by the frame end and is
    // written with its lowered count. At a Truncated or Missing descriptor the
    // frame was cut off, and the row is dropped as at a frame start.
    wire item_held   = state == S_ITEM && head_valid && head_kind == ITEM_COMMIT && states_left != 4'd0;
    wire item_flush  = item_held && commit_kind_frame;
    wire item_drop   = item_held && !commit_kind_frame;
    wire edit_done   = state == S_EDIT && pop;
    wire row_valid   = head_word[3:0] != 4'd0 && head_word[3:0] <= 4'd9;

    always @(posedge clk_sensor or posedge rst) begin
        if (rst) begin
            state <= S_ITEM;
            frame_open <= 1'b0;
            frame_given_up <= 1'b0;
            stage_live <= 1'b0;
            states_left <= 4'd0;
            commit_gap <= 3'd0;
            list_on <= 1'b0;
            restart <= 1'b1;
            previous_valid <= 1'b0;
            bitmap_valid <= 1'b0;
            decided <= 1'b0;
            frame_start <= 1'b0;
            data_valid <= 1'b0;
            commit <= 1'b0;
            feed_state <= 1'b0;
            feed_frame <= 1'b0;
            feed_clear <= 1'b0;
            feed_start <= 1'b0;
            feed_freeze <= 1'b0;
        end else begin
            frame_start <= item_start;
            data_valid <= state == S_WRITE;
            commit <= item_commit;

            if (item_commit)
                commit_gap <= 3'd4;
            else if (commit_gap != 3'd0)
                commit_gap <= commit_gap - 3'd1;

            stage_live <= 1'b1;

            if (item_start)
                frame_open <= 1'b1;
            else if (item_commit)
                frame_open <= 1'b0;

            // a frame start inside a frame marks that frame given up
            if (item_start)
                frame_given_up <= frame_open && !frame_given_up;
            else if (item_commit || item_row || item_state)
                frame_given_up <= 1'b0;

            if (item_start) begin
                list_on <= 1'b1;
                restart <= 1'b1;
            end else if (item_state) begin
                if (backward)
                    list_on <= 1'b0;
                if (use_list && load_needed)
                    restart <= 1'b0;
            end

            if (item_start)
                previous_valid <= 1'b0;
            else if (edit_done)
                previous_valid <= 1'b1;

            // the row held when a frame ends without a commit goes with it
            if (item_start || item_drop)
                states_left <= 4'd0;
            else if (item_row && row_valid)
                states_left <= head_word[3:0];
            else if (edit_done)
                states_left <= states_left - 4'd1;
            else if (state == S_WRITE && write_index == kept_states)
                states_left <= 4'd0;

            // a commit makes the list of the other bank active
            if (take_any && action_kind[0])
                bitmap_valid <= 1'b0;
            else if (state == S_FETCH && fetch_arrived)
                bitmap_valid <= 1'b1;

            // outcome of this cycle's read, applied in the next cycle
            if (state == S_GALLOP)
                decided <= gallop_probe && gallop_ready;
            else if (state == S_HITS)
                decided <= !run_ends && stage_data_ok;
            else
                decided <= 1'b0;

            if (feed_ready) begin
                feed_state <= 1'b0;
                feed_frame <= 1'b0;
                feed_clear <= 1'b0;
                feed_start <= 1'b0;
                feed_freeze <= 1'b0;
            end
            if (take_any && action_kind[3:1] != 3'd0) begin
                feed_clear <= action_kind[1];
                feed_start <= action_kind[2] && !action_kind[3];
                feed_freeze <= action_kind[3];
            end
            if (edit_done)
                feed_state <= 1'b1;
            if (item_commit && commit_kind_frame)
                feed_frame <= 1'b1;

            case (state)
                S_ITEM: begin
                    if (item_flush || (item_row && !row_valid))
                        state <= S_WRITE;
                    else if (item_state) begin
                        if (!use_list)
                            state <= S_BITMAP;
                        else if (load_needed && load_pointer < list_length)
                            state <= S_LOAD;
                        else
                            state <= S_EVAL;
                    end
                end

                S_LOAD:
                    if (stage_data_ok)
                        state <= S_EVAL;

                S_EVAL:
                    if (entry_below)
                        state <= S_GALLOP;
                    else if (entry_hit && !pointer_last)
                        state <= S_HITS;
                    else
                        state <= S_BITMAP;

                S_GALLOP:
                    if (search_done)
                        state <= S_EVAL;

                S_HITS:
                    if (run_ends)
                        state <= S_BITMAP;

                S_BITMAP:
                    if (bank_used && (low_left || high_left))
                        state <= S_FETCH;
                    else
                        state <= S_EDIT;

                S_FETCH:
                    if (fetch_arrived)
                        state <= S_BITMAP;

                S_EDIT:
                    if (pop) begin
                        if (states_left == 4'd1 && (count_out != 4'd1 || !state_removed))
                            state <= S_WRITE;
                        else
                            state <= S_ITEM;
                    end

                S_WRITE:
                    if (write_index == kept_states)
                        state <= S_ITEM;

                default:
                    state <= S_ITEM;
            endcase
        end
    end

    // stage data, no reset needed: every register here is loaded before use
    always @(posedge clk_sensor) begin
        // frame counts
        if (item_start || item_commit) begin
            out_words <= 11'd0;
            removed_frame <= 13'd0;
            pixels_frame <= 13'd0;
        end else begin
            if (state == S_WRITE)
                out_words <= out_words + 11'd1;
            if (edit_done) begin
                removed_frame <= removed_frame + {10'd0, removed_pixels};
                pixels_frame <= pixels_frame + {10'd0, pixels};
            end
        end

        // row
        if (item_row) begin
            row <= head_word[14:4];
            count_out <= head_word[3:0];
            kept_states <= 4'd0;
        end else if (edit_done) begin
            if (state_removed)
                count_out <= count_out - 4'd1;
            else
                kept_states <= kept_states + 4'd1;
        end

        if (state == S_WRITE)
            write_index <= write_index + 4'd1;
        else
            write_index <= 4'd0;

        if (item_state)
            run_last <= {row[9:0], column + {9'd0, pixels_minus1}};

        if (edit_done) begin
            previous_row <= row;
            previous_column <= column;
            previous_span <= pixels_minus1;
        end

        // walk pointer and its entry
        if (item_state && use_list && load_needed) begin
            pointer <= load_pointer;
            entry_end <= load_pointer >= list_length;
        end
        if (state == S_LOAD && stage_data_ok) begin
            entry_key <= read_key;
            entry_end <= 1'b0;
        end
        if (state == S_EVAL && !entry_below)
            run_pointer <= pointer;
        if (state == S_EVAL && !entry_below && entry_hit && pointer_last) begin
            entry_end <= 1'b1;
            pointer <= list_length;
        end
        if (state == S_GALLOP && apply_above) begin
            entry_key <= probe_key;
            entry_end <= probe_past;
            pointer <= probe_past ? list_length : probe[7:0];
        end
        if (state == S_HITS && run_ends) begin
            entry_key <= probe_key;
            entry_end <= decided_hit;
            pointer <= decided_hit ? list_length : decided_index;
        end

        if (item_state)
            masked <= 4'd0;
        else
            masked <= masked | entry_mark | decided_mark | (state == S_BITMAP && bank_used ? applied : 4'd0);

        // search and run scan
        if (state == S_EVAL) begin
            base <= {1'b0, pointer};
            step <= 9'd1;
            probe <= {1'b0, pointer_next};
            widening <= 1'b1;
            probe_past <= pointer_last;
            decided_above <= 1'b1;
            probe_if_above <= {1'b0, pointer_next};
            past_if_above <= pointer_last;
            add_below_if_above <= 9'd2;
            add_above_if_above <= 9'd0;
        end
        if (state == S_GALLOP) begin
            base <= base_now;
            widening <= widening_now;
            step <= step_now;
            probe <= probe_now;
            probe_past <= past_now;
            probe_key <= read_key;
            if (gallop_ready) begin
                decided_above <= probe_above;
                probe_if_above <= next_if_above;
                probe_if_below <= next_if_below;
                past_if_above <= next_if_above >= {1'b0, list_length};
                past_if_below <= next_if_below >= {1'b0, list_length};
                add_below_if_above <= step_quarter;
                add_above_if_above <= step_quarter;
                add_below_if_below <= widening_now ? {step_now[6:0], 2'b00} : step_quarter;
                add_above_if_below <= widening_now ? step_now : step_quarter;
            end else begin
                decided_above <= 1'b1;
                probe_if_above <= probe_now;
                past_if_above <= past_now;
                add_below_if_above <= widening_now ? {step_now[7:0], 1'b0} : step_half;
                add_above_if_above <= step_half;
            end
        end
        if (state == S_HITS && stage_data_ok && !run_ends) begin
            decided_hit <= read_hit;
            decided_offset <= read_offset;
            decided_index <= probe[7:0];
            decided_last <= probe_index_next >= list_length;
            probe_key <= read_key;
            probe <= {1'b0, probe_index_next};
        end

        // bitmap word
        if (item_state) begin
            low_done <= 1'b0;
            high_done <= 1'b0;
        end else if (state == S_BITMAP) begin
            low_done <= low_done || low_cached || (unmasked & ~spill) == 4'd0;
            high_done <= high_done || high_cached;
        end
        if (state == S_BITMAP) begin
            fetch_high <= !low_left;
            fetched_wanted <= low_done != low_left;
        end else if (state == S_FETCH) begin
            fetched_wanted <= 1'b1;
        end
        if (state == S_FETCH && fetch_arrived) begin
            bitmap <= read_data;
            bitmap_index <= fetch_high ? word_high : word_low;
        end

        // outputs
        if (state == S_WRITE)
            data_word <= write_index == 4'd0 ? {store_word[15:4], count_out} : store_word;

        if (item_commit) begin
            commit_removed <= commit_kind_frame ? removed_frame : 13'd0;
            words_out <= commit_kind_frame ? out_words : 11'd0;
            feed_frame_before <= pixels_frame;
            feed_frame_after <= pixels_frame - removed_frame;
        end

        if (edit_done) begin
            feed_row <= row[9:0] | {10{row[10]}};
            feed_column_before <= column;
            feed_pixels_before <= pixels;
            feed_column_after <= column_after;
            feed_pixels_after <= state_removed ? 3'd0 : span;
        end
    end

    assign commit_desc = {in_desc[127:19], words_out, in_desc[7:0]};

    // ------------------------------------------------------------------
    // actions, list scan and counters, kept over soft resets
    // ------------------------------------------------------------------

    // The scan checks each entry a cycle after it was read, so it may have
    // read one or two entries past the end of the list when it stops.
    wire scan_above = scan_count == 8'd0 || scan_word > scan_key;

    always @(posedge clk_sensor or posedge rst_power) begin
        if (rst_power) begin
            action_pending <= 1'b0;
            active_bank <= 1'b0;
            action_kind <= 4'd0;
            action_taken <= 1'b0;
            clear_blocked <= 1'b0;
            done_wait <= 1'b0;
            done_known <= 1'b0;
            switch_age <= 2'd0;
            done_slot <= 32'd0;
            timer_started <= 1'b0;
            stopped_age <= 3'd0;
            bank_used <= 1'b0;
            list_length <= 8'd0;
            order_error <= 1'b0;
            scan_busy <= 1'b0;
            scan_next <= 8'd0;
            scan_count <= 8'd0;
            scan_word_valid <= 1'b0;
            scan_order <= 1'b0;
            removed_total <= 32'd0;
            kept_total <= 32'd0;
        end else begin
            if (action_pending && action_taken && done_known && switch_age == 2'd2) begin
                action_pending <= 1'b0;
                action_taken <= 1'b0;
            end
            if (action_new && !action_pending) begin
                action_pending <= 1'b1;
                action_kind <= action_bits;
                action_taken <= 1'b0;
                done_wait <= 1'b0;
                done_known <= 1'b0;
            end

            // clear_ready falls only when this clear or a power-up reset is
            // taken, so its value one cycle late is safe
            clear_blocked <= (action_new && !action_pending ? action_bits[1] : action_kind[1]) && !clear_ready;

            // list scan of the shadow bank
            if (action_new && !action_pending && action_bits[0]) begin
                scan_busy <= 1'b1;
                scan_next <= 8'd0;
                scan_count <= 8'd0;
                scan_order <= 1'b0;
                scan_word_valid <= 1'b0;
            end else if (scan_busy) begin
                if (scan_read)
                    scan_next <= scan_next + 8'd1;
                scan_word_valid <= scan_data_ok;
                if (scan_word_valid) begin
                    if (scan_word_fits && scan_above) begin
                        scan_count <= scan_count + 8'd1;
                        if (scan_count == LIST_WORDS - 8'd1)
                            scan_busy <= 1'b0;
                    end else begin
                        scan_order <= scan_word_fits;
                        scan_busy <= 1'b0;
                    end
                end
            end

            if (take_any) begin
                action_taken <= 1'b1;
                switch_age <= 2'd0;
                if (action_kind[0]) begin
                    active_bank <= !active_bank;
                    bank_used <= 1'b1;
                    list_length <= scan_count;
                    order_error <= scan_order;
                end
                if (take_descriptor) begin
                    done_slot <= in_desc[63:32];
                    done_known <= 1'b1;
                end else if (take_stopped) begin
                    done_slot <= next_run_slot;
                    done_known <= 1'b1;
                end else begin
                    done_wait <= 1'b1;
                end
            end else if (action_taken && switch_age != 2'd2) begin
                switch_age <= switch_age + 2'd1;
            end

            // The slot of the first descriptor after a frame took the action.
            // A stop discards that frame, and the next run is then the first
            // under the action.
            if (done_wait && commit_popped) begin
                done_slot <= in_desc[63:32];
                done_wait <= 1'b0;
                done_known <= 1'b1;
            end else if (done_wait && stopped_quiet) begin
                done_slot <= next_run_slot;
                done_wait <= 1'b0;
                done_known <= 1'b1;
            end

            // stopped timer
            if (timer_running) begin
                timer_started <= 1'b1;
                stopped_age <= 3'd0;
            end else if (stopped_age != 3'd7) begin
                stopped_age <= stopped_age + 3'd1;
            end

            if (edit_done) begin
                removed_total <= removed_total + {29'd0, removed_pixels};
                kept_total <= kept_total + {29'd0, kept_inside};
            end
        end
    end

    always @(posedge clk_sensor) begin
        if (scan_data_ok) begin
            scan_word <= read_key;
            scan_word_fits <= read_data[31] && field_at_most({1'b0, read_data[25:16]}, 11'd575) &&
                              field_at_most(read_data[10:0], 11'd1151);
        end
        if (scan_word_valid)
            scan_key <= scan_word;
    end

`ifndef SYNTHESIS
    // Simulation checks, and the queue's fullest point for the lag figures
    reg [4:0] queue_peak;
    always @(posedge clk_sensor or posedge rst_power) begin
        if (rst_power)
            queue_peak <= 5'd0;
        else if (queue_count > queue_peak)
            queue_peak <= queue_count;
    end

    // Once the stage is quiet with the timer stopped, a frame item before the
    // restart would be handled under an action taken then, with a slot before
    // its ACTION_DONE.
    reg stopped_quiet_seen;
    always @(posedge clk_sensor or posedge rst_power) begin
        if (rst_power)
            stopped_quiet_seen <= 1'b0;
        else if (timer_running)
            stopped_quiet_seen <= 1'b0;
        else if (stopped_quiet)
            stopped_quiet_seen <= 1'b1;
    end

    // the decoder's descriptor as it stood at the commit
    reg [127:0] desc_at_commit;
    always @(posedge clk_sensor) begin
        if (in_commit)
            desc_at_commit <= in_desc;
    end

    always @(posedge clk_sensor) begin
        if (in_commit && commit_waiting) begin
            $display("ASSERTION FAILED: %m a commit while the one before is still queued");
            $stop;
        end
        if (commit_waiting && !in_commit && in_desc != desc_at_commit) begin
            $display("ASSERTION FAILED: %m descriptor changed while its commit is queued");
            $stop;
        end
        if ({2'd0, in_start} + {2'd0, in_valid} + {2'd0, in_commit} > 3'd1) begin
            $display("ASSERTION FAILED: %m two decoder items in one cycle");
            $stop;
        end
        if (push && queue_count == 5'd16 && !pop) begin
            $display("ASSERTION FAILED: %m input queue overrun");
            $stop;
        end
        if (stopped_quiet_seen && (in_start || in_valid || (in_commit && in_desc[1:0] != 2'd2))) begin
            $display("ASSERTION FAILED: %m frame item after the stage went quiet with the timer stopped");
            $stop;
        end
        if (frame_open && {21'd0, out_words} > 2 * MAX_LEN) begin
            $display("ASSERTION FAILED: %m more words than a frame holds");
            $stop;
        end
    end
`endif

endmodule
