// Frame decoder: two lanes of one chip to data words and one descriptor per slot.
// The lane fronts write every word into a deskew ring and find structures, and
// all decisions are made one cycle later, when the structures of the same
// words are known. While acquiring, the chip is taken on the latest pair of
// lane structures of equal length whose headers are at most 128 cycles apart.
// While tracking, a header window of +-8 cycles around each lane's last header
// decides each slot. The frame is read back from the two rings in lock step,
// D0 then D1 for every word index, which puts the data words in sequence order.
//
// A frame runs until the later lane window of the next slot opens, so with
// skew the next round can take the leading lane's header while the back end
// still reads the frame before on the lagging lane. The back end reads only
// while the mask stage behind it is ready, and a frame does not start while
// the one before it is read or its descriptor waits for the end of its slot,
// so frame starts, words and descriptors leave in the order they were
// decoded.
//
// A pause of the sensor clock at a clock switch replaces the bit then in
// flight on every lane, and the word that holds it reaches the decoder 35 to
// 51 cycles after the switch event, later by the lane's delay. Every word
// written into a ring 28 to 99 cycles after the event is tagged, and a frame
// whose back end reads a tagged word, on either lane from the header on,
// carries clock_switch in its descriptor.
//
// The hierarchy is kept so that synthesis does not merge the identical slot
// and cycle registers of the sixteen decoders. With LOCAL_RESET set, rst_sensor
// is the stage before the last of the domain synchronizer and the decoder holds
// its own last stage, releasing in the same cycle as the domain reset.
(* keep_hierarchy *)
module frame_decoder #(
    parameter SLOT_CYCLES = 9216,
    parameter MAX_LEN = 570,
    parameter LOCAL_RESET = 0
) (
    input  wire         clk_sensor,
    input  wire         rst_sensor,
    input  wire         d0_word_valid,
    input  wire [15:0]  d0_word,
    input  wire         d0_locked,
    input  wire         d0_relock,
    input  wire         d1_word_valid,
    input  wire [15:0]  d1_word,
    input  wire         d1_locked,
    input  wire         d1_relock,
    input  wire [31:0]  slot_number,
    input  wire [13:0]  slot_cycle,
    input  wire         timer_running,
    input  wire         clock_switch,
    input  wire         local_clock,
    input  wire         out_ready,
    output reg          frame_start,
    output reg  [3:0]   start_slot,
    output reg          data_valid,
    output reg  [15:0]  data_word,
    output reg          commit,
    output reg  [127:0] commit_desc,
    output wire         tracking_state,
    output wire [27:0]  window_centres
);

    localparam [15:0] TRAILER = 16'h8001;
    localparam integer LIMIT = MAX_LEN;
    localparam [15:0] LENGTH_LIMIT = LIMIT[15:0];
    localparam [13:0] LAST_CYCLE = SLOT_CYCLES - 1;

    localparam [1:0] KIND_FRAME = 2'd0, KIND_TRUNCATED = 2'd1, KIND_MISSING = 2'd2;
    localparam [1:0] LANE_WAIT = 2'd0, LANE_RUN = 2'd1, LANE_DONE = 2'd2;

    wire clk = clk_sensor;
    wire rst;
    generate
        if (LOCAL_RESET) begin : g_local_reset
            reset_stage u_rst (.clk(clk_sensor), .rst_early(rst_sensor), .rst_out(rst));
        end else begin : g_domain_reset
            assign rst = rst_sensor;
        end
    endgenerate

    // input registers
    reg [1:0]  in_valid;
    reg [1:0]  in_locked;
    reg [1:0]  in_relock;
    reg [15:0] in_word0;
    reg [15:0] in_word1;
    reg [31:0] slot_now;
    reg [13:0] cycle_now;
    reg        running;
    reg        switch_now;
    reg        local_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_valid <= 2'b00;
            in_locked <= 2'b00;
            in_relock <= 2'b00;
            running <= 1'b0;
            switch_now <= 1'b0;
            local_now <= 1'b0;
        end else begin
            in_valid <= {d1_word_valid, d0_word_valid};
            in_locked <= {d1_locked, d0_locked};
            in_relock <= {d1_relock & d1_word_valid, d0_relock & d0_word_valid};
            running <= timer_running;
            switch_now <= clock_switch;
            local_now <= local_clock;
        end
    end

    always @(posedge clk) begin
        in_word0 <= d0_word;
        in_word1 <= d1_word;
        slot_now <= slot_number;
        cycle_now <= slot_cycle;
    end

    reg [7:0] now;
    always @(posedge clk or posedge rst) begin
        if (rst)
            now <= 8'd0;
        else
            now <= now + 8'd1;
    end

    // Slot number one slot back. A restart also loads it, because the timer
    // then begins the next slot number without passing a last cycle.
    reg [31:0] slot_previous;
    always @(posedge clk) begin
        if (cycle_now == LAST_CYCLE || (timer_running && !running))
            slot_previous <= slot_now;
    end

    // The local clock flag of a slot is the level at its last cycle. The flag
    // of the slot before is kept.
    wire       slot_end = cycle_now == LAST_CYCLE;
    reg        local_before;
    always @(posedge clk or posedge rst) begin
        if (rst)
            local_before <= 1'b0;
        else if (slot_end)
            local_before <= local_now;
    end

    // Cycles since the last clock switch event and since the first event of
    // a run of them less than 100 cycles apart, both held at 127. Words get
    // the tag from 28 cycles after the run's first event to 99 after its
    // last, so a second switch soon after a first keeps the first one's
    // words tagged.
    reg  [6:0] switch_age;
    reg  [6:0] run_age;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            switch_age <= 7'd127;
            run_age <= 7'd127;
        end else begin
            if (switch_now)
                switch_age <= 7'd1;
            else if (switch_age != 7'd127)
                switch_age <= switch_age + 7'd1;
            if (switch_now && switch_age > 7'd99)
                run_age <= 7'd1;
            else if (run_age != 7'd127)
                run_age <= run_age + 7'd1;
        end
    end
    wire       switch_tag = run_age >= 7'd28 && switch_age <= 7'd99;

    // lane fronts
    reg  [13:0] cycle_seen;
    wire [7:0]  write_index;
    reg  [3:0]  read_index0;
    reg  [3:0]  read_index1;
    wire [15:0] read_word0;
    wire [15:0] read_word1;
    wire        read_tag0;
    wire        read_tag1;
    wire [1:0]  found;
    wire [1:0]  found_new;
    wire [19:0] found_length;
    wire [7:0]  found_index;
    wire [15:0] found_age;
    wire [1:0]  found_stale;
    wire [3:0]  found_slot;
    wire [1:0]  centre_here;
    wire        centre_from_found;
    wire [1:0]  window_open;
    wire [1:0]  window_last;
    wire [1:0]  is_header;

    rx_decoder_lane #(.MAX_LEN(MAX_LEN)) u_lane0 (
        .clk(clk), .rst(rst), .word_valid(in_valid[0]), .word(in_word0), .word_tag(switch_tag),
        .relock(in_relock[0]), .now(now), .cycle(cycle_now), .cycle_seen(cycle_seen), .slot(slot_now[3:0]),
        .running(running),
        .is_header(is_header[0]), .write_index(write_index[3:0]), .read_index(read_index0), .read_word(read_word0), .read_tag(read_tag0),
        .found(found[0]), .found_new(found_new[0]), .found_length(found_length[9:0]),
        .found_index(found_index[3:0]), .found_age(found_age[7:0]), .found_stale(found_stale[0]), .found_slot(found_slot),
        .centre_here(centre_here[0]), .centre_from_found(centre_from_found),
        .window_open(window_open[0]), .window_last(window_last[0]),
        .window_centre(window_centres[13:0]));

    // A frame belongs to the slot of its D0 header, so D1's slot stamp is
    // left unconnected.
    /* verilator lint_off PINCONNECTEMPTY */
    rx_decoder_lane #(.MAX_LEN(MAX_LEN)) u_lane1 (
        .clk(clk), .rst(rst), .word_valid(in_valid[1]), .word(in_word1), .word_tag(switch_tag),
        .relock(in_relock[1]), .now(now), .cycle(cycle_now), .cycle_seen(cycle_seen), .slot(slot_now[3:0]),
        .running(running),
        .is_header(is_header[1]), .write_index(write_index[7:4]), .read_index(read_index1), .read_word(read_word1), .read_tag(read_tag1),
        .found(found[1]), .found_new(found_new[1]), .found_length(found_length[19:10]),
        .found_index(found_index[7:4]), .found_age(found_age[15:8]), .found_stale(found_stale[1]), .found_slot(),
        .centre_here(centre_here[1]), .centre_from_found(centre_from_found),
        .window_open(window_open[1]), .window_last(window_last[1]),
        .window_centre(window_centres[27:14]));
    /* verilator lint_on PINCONNECTEMPTY */

    // decision stage: the words of the previous cycle, their ring places and
    // the lock levels that came with them
    reg [1:0] header_seen;
    reg [1:0] relock_seen_now;
    reg [1:0] locked_seen;
    reg [7:0] seen_index;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            header_seen <= 2'b00;
            relock_seen_now <= 2'b00;
            locked_seen <= 2'b00;
        end else begin
            header_seen <= in_valid & is_header;
            relock_seen_now <= in_relock;
            locked_seen <= in_locked;
        end
    end
    always @(posedge clk) begin
        seen_index <= write_index;
        cycle_seen <= cycle_now;
    end

    // x <= limit, written out bit by bit so it maps to LUTs, not a carry chain
    function at_most;
        input [15:0] x;
        input [15:0] limit;
        integer i;
        begin
            at_most = 1'b1;
            for (i = 0; i < 16; i = i + 1)
                at_most = limit[i] ? (!x[i] || at_most) : (!x[i] && at_most);
        end
    endfunction

    // Narrow counters are written out as plain logic, because a carry chain
    // costs more LUTs than it saves at four bits.
    function [3:0] step4;
        input [3:0] a;
        input [3:0] b;
        input       subtract;
        integer i;
        reg carry;
        reg bit_b;
        begin
            carry = subtract;
            for (i = 0; i < 4; i = i + 1) begin
                bit_b = b[i] ^ subtract;
                step4[i] = a[i] ^ bit_b ^ carry;
                carry = (a[i] & bit_b) | (carry & (a[i] ^ bit_b));
            end
        end
    endfunction

    // descriptor bookkeeping
    reg        committed_any;
    reg [3:0]  committed_slot;

    // acquiring
    wire       relock_any = relock_seen_now != 2'b00;
    wire [7:0] age0 = found_age[7:0];
    wire [7:0] age1 = found_age[15:8];
    wire [8:0] age_gap = {1'b0, age0} - {1'b0, age1};
    wire       ages_close = age_gap[8] ? age_gap[7:0] >= 8'd128 : age_gap[7:0] <= 8'd128;
    wire [7:0] age_older = age_gap[8] ? age1 : age0;
    reg        tracking;
    assign tracking_state = tracking;
    reg        acquired_open;
    reg        round_active;

    wire [3:0] acquired_slot = found_slot;
    wire [3:0] acquired_ahead = step4(acquired_slot, committed_slot, 1'b1);
    wire       acquired_new = !committed_any || (acquired_ahead != 4'd0 && !acquired_ahead[3]);

    // tracking rounds, one header window per slot
    reg [1:0]  seen;
    reg [1:0]  lane_opened;
    reg [1:0]  lane_closed;
    reg [3:0]  chip_slot;

    wire       leave_tracking = tracking && (relock_any || !running);
    wire       window_opens = !round_active && window_open != 2'b00;
    wire       open_event = tracking && !leave_tracking && window_opens;
    // The deadline of the frame before the round is the opening of the later
    // lane window, so that a full frame still ends on the lagging lane of a
    // skewed chip. A frame begun after the round opened is the round's own
    // and is not due.
    reg        frame_due;
    wire       deadline_event = tracking && !leave_tracking &&
                                (round_active ? frame_due && lane_opened != 2'b11 &&
                                                (lane_opened | window_open) == 2'b11 :
                                                window_open == 2'b11);
    wire       acquired_deadline;
    wire       round_on = (round_active || open_event) && !acquired_deadline;
    wire       acquire = running && (!tracking || (acquired_open && !window_opens)) && !relock_any &&
                         found_new != 2'b00 && found == 2'b11 && found_length[9:0] == found_length[19:10] &&
                         found_stale == 2'b00 && ages_close && acquired_new;
    wire [1:0] accept = {2{tracking && !leave_tracking && round_on}} & window_open & ~seen & header_seen;
    wire [1:0] closed_next = (open_event ? 2'b00 : lane_closed) | (window_open & window_last);
    wire       close_event = tracking && !leave_tracking && round_on && closed_next == 2'b11;

    // a lane's window centre moves to every header it takes
    assign centre_here = accept;
    assign centre_from_found = acquire;

    // frame starts and Missing descriptors waiting for the back end
    reg [1:0]  start_pending;
    reg [7:0]  start_index;
    reg [1:0]  absent_pending;
    reg [3:0]  pending_slot;
    reg        pending_acquired;
    reg        missing_pending;
    reg [3:0]  missing_slot;
    reg        missing_lock_lost;

    // back end state
    reg        frame_busy;
    reg [1:0]  lane_stage0;
    reg [1:0]  lane_stage1;
    reg [1:0]  absent;
    reg        turn;
    reg [9:0]  word_index;
    reg [15:0] length0;
    reg [9:0]  length1;
    reg        long0;
    reg        long1;
    reg [15:0] counter0;
    reg [15:0] counter1;
    reg [1:0]  trailer_ok;
    reg [4:3]  length_errors;
    reg [7:6]  trailer_errors;
    reg        filler_error;
    reg        cut;
    reg [10:0] words_stored;
    reg [3:0]  frame_slot;
    reg        frame_acquired;
    reg        frame_lock_valid;
    reg        frame_lock_lost;
    reg        frame_switch;
    reg        truncating;
    reg        deadline;
    reg        discard;
    reg [7:0]  snapshot;
    reg [7:0]  frame_age;

    reg        chain;
    reg [31:0] previous_counter;
    reg        relock_seen;

    // current lane of the lock step
    wire [1:0]  stage = turn ? lane_stage1 : lane_stage0;
    wire [15:0] lane_word = turn ? read_word1 : read_word0;
    wire        lane_tag = turn ? read_tag1 : read_tag0;
    wire [3:0]  lane_read = turn ? read_index1 : read_index0;
    wire [3:0]  lane_write = turn ? seen_index[7:4] : seen_index[3:0];
    wire [3:0]  lane_snapshot = turn ? snapshot[7:4] : snapshot[3:0];
    wire [9:0]  lane_length = turn ? length1 : length0[9:0];
    wire        long_length = turn ? long1 : long0;
    wire        word_ready = lane_read != lane_write;
    wire        cut_off = truncating && lane_read == lane_snapshot;

    // data checker
    wire        checker_want_row;
    wire [15:8] checker_errors;
    reg         checker_clear;
    reg         checker_check;

    rx_data_checker u_checker (
        .clk(clk), .rst(rst), .clear(checker_clear), .check(checker_check),
        .word(lane_word), .want_row(checker_want_row), .errors(checker_errors));

    // decode stage outputs
    reg         decoded_start;
    reg         decoded_valid;
    reg [15:0]  decoded_word;
    reg         decoded_commit;
    reg [126:0] decoded_desc;

    // Output stage state, needed here: a descriptor of the current slot
    // waits in it until the slot's last cycle.
    reg  holding;
    wire current_slot = decoded_desc[34:31] == slot_now[3:0];
    wire send = (decoded_commit && !current_slot) || ((decoded_commit || holding) && (slot_end || !running));
    wire flags_now = (decoded_commit && current_slot) || holding;
    wire hold_next = flags_now && !send;

    // word roles by index
    // word_index counts from -3 at the header, so data word j has index j and
    // the trailer the index L. Header, counter and length sit at the top of
    // the range, which data indices never reach.
    localparam [9:0] AT_HEADER = 10'd1021, AT_COUNTER = 10'd1022, AT_LENGTH = 10'd1023;
    wire [9:0]  index_next = word_index + 10'd1;
    wire        past_length = !(word_index[9:2] == 8'hFF && word_index[1:0] != 2'b00);
    wire        at_trailer = past_length && !long_length && word_index == lane_length[9:0];
    wire        in_data = past_length && !at_trailer;
    wire        last_data = in_data && !long_length && index_next == lane_length[9:0];
    wire        parse = absent == 2'b00 && length_errors == 2'b00;
    wire        is_trailer = lane_word == TRAILER;
    wire        filler_place = turn && last_data && checker_want_row;
    wire        take_data = parse && !cut && in_data && !is_trailer && !filler_place;

    // The back end stops while the mask stage is not ready, between any two
    // of its steps, so it never hands on more than the stage can take.
    wire both_done = lane_stage0 == LANE_DONE && lane_stage1 == LANE_DONE;
    wire step_wanted = frame_busy && !both_done && (stage == LANE_DONE ||
                       (stage == LANE_RUN && !cut_off && word_ready));
    wire truncate_wanted = frame_busy && !both_done && truncating &&
                           (stage == LANE_WAIT || (stage == LANE_RUN && cut_off));
    wire finish_wanted = frame_busy && both_done;
    wire step = step_wanted && out_ready;
    wire consume = step && stage == LANE_RUN;
    wire truncate = truncate_wanted && out_ready;
    wire finish = finish_wanted && out_ready;

    // An acquired frame still running at its deadline, or ending without both
    // trailers at L+3, was taken on the wrong words, so the decoder goes back
    // to acquiring and drops the round it had begun.
    assign acquired_deadline = deadline_event && frame_busy && frame_acquired && !truncating;
    wire   acquired_bad = finish && frame_acquired && trailer_ok != 2'b11;
    // A frame starts only once a held descriptor has left, and a Missing
    // descriptor waits until the commit before it has reached the stage,
    // which reads the descriptor register in place.
    wire begin_wanted = !frame_busy && !missing_pending && !leave_tracking && start_pending != 2'b00 && !hold_next;
    wire missing_wanted = !frame_busy && missing_pending && !hold_next && !send && !commit;
    wire begin_frame = begin_wanted && out_ready;
    wire missing_due = missing_wanted && out_ready;
    // slots of one chip never differ by more than a few here
    wire [3:0] missing_ahead = step4(missing_slot, committed_slot, 1'b1);
    wire missing_ordered = !committed_any || (missing_ahead != 4'd0 && !missing_ahead[3]);

    always @* begin
        checker_clear = begin_frame || finish || truncate;
        checker_check = consume && take_data;
    end

    // counter order, bit 2
    // In tracking every descriptor takes the slot after the one before, so a
    // Frame right after a Frame is always one slot on. chain records that.
    wire [31:0] frame_counter = {counter1, counter0};
    wire [31:0] expected_counter = previous_counter + 32'd1;
    wire counter_jump = frame_busy && !frame_acquired && chain && frame_counter != expected_counter;

    wire [31:0] status = {finish && absent == 2'b00, finish && trailer_ok == 2'b11, 14'd0,
                          checker_errors[15], checker_errors[14] | filler_error, checker_errors[13:8],
                          trailer_errors, finish && parse && !cut && !checker_want_row, length_errors,
                          counter_jump, absent != 2'b00, !finish && deadline};
    wire        lock_lost_now = locked_seen != 2'b11;

    // descriptor
    // Frame registers and the checker are cleared at every frame end, so a
    // Missing descriptor takes the same fields and finds counter, status and
    // words at zero. Descriptor
    // slots are kept to 4 bits, and the full number is taken from the timer,
    // which is never more than one slot on at a commit.
    wire [3:0]  desc_slot_low = missing_due ? missing_slot : frame_slot;
    wire        desc_this_slot = desc_slot_low == slot_now[3:0];
    wire [31:0] desc_slot = desc_this_slot ? slot_now : slot_previous;
    wire [1:0]  desc_kind = missing_due ? KIND_MISSING : finish ? KIND_FRAME : KIND_TRUNCATED;
    wire        desc_lock_lost = missing_due ? missing_lock_lost : !frame_acquired && frame_lock_lost;
    wire        desc_relocked = (!missing_due && frame_acquired) | relock_seen | relock_any;
    wire [10:0] desc_words = finish ? words_stored : 11'd0;
    wire        desc_switch = !missing_due && frame_switch;
    wire        dropped = truncate && discard;
    wire        commit_now = (missing_due && missing_ordered) || finish || (truncate && !discard);

    // The back end stops a frame at a relock, its deadline, a newer
    // acquisition or a stop of the timer, after the words that came before
    // it. A replaced frame, one cut early by a relock and one cut by a stop
    // are read to that point and then discarded.
    wire replace = acquire && acquired_open;
    wire cut_start = (leave_tracking || deadline_event || replace) && frame_busy && !truncating;

    // The first header of a round can come while the frame before it still
    // runs, and frame_age then counts for the waiting frame. The running one
    // is more than 128 cycles old by then, which running_older records.
    wire round_first = accept != 2'b00 && (open_event || seen == 2'b00);
    reg  running_older;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tracking <= 1'b0;
            acquired_open <= 1'b0;
            round_active <= 1'b0;
            seen <= 2'b00;
            lane_opened <= 2'b00;
            lane_closed <= 2'b00;
            start_pending <= 2'b00;
            absent_pending <= 2'b00;
            pending_acquired <= 1'b0;
            missing_pending <= 1'b0;
            missing_lock_lost <= 1'b0;
            frame_busy <= 1'b0;
            lane_stage0 <= LANE_DONE;
            lane_stage1 <= LANE_DONE;
            absent <= 2'b00;
            turn <= 1'b0;
            word_index <= AT_HEADER;
            read_index0 <= 4'd0;
            read_index1 <= 4'd0;
            trailer_ok <= 2'b00;
            length_errors <= 2'b00;
            trailer_errors <= 2'b00;
            filler_error <= 1'b0;
            cut <= 1'b0;
            words_stored <= 11'd0;
            frame_acquired <= 1'b0;
            frame_lock_valid <= 1'b0;
            frame_lock_lost <= 1'b0;
            frame_switch <= 1'b0;
            truncating <= 1'b0;
            deadline <= 1'b0;
            discard <= 1'b0;
            committed_any <= 1'b0;
            committed_slot <= 4'd0;
            chain <= 1'b0;
            relock_seen <= 1'b0;
            running_older <= 1'b0;
            frame_due <= 1'b0;
            decoded_start <= 1'b0;
            decoded_valid <= 1'b0;
            decoded_commit <= 1'b0;
        end else begin
            decoded_start <= 1'b0;
            decoded_valid <= 1'b0;
            decoded_commit <= 1'b0;

            relock_seen <= relock_seen | relock_any;

            // acquiring
            if (acquire) begin
                tracking <= 1'b1;
                acquired_open <= 1'b1;
                round_active <= 1'b0;
                start_pending <= 2'b11;
                absent_pending <= 2'b00;
                pending_acquired <= 1'b1;
            end

            if (running && !tracking && !acquire && cycle_now == LAST_CYCLE && !missing_pending) begin
                missing_pending <= 1'b1;
                missing_lock_lost <= lock_lost_now;
            end

            // tracking
            if (open_event && !acquired_deadline) begin
                acquired_open <= 1'b0;
                round_active <= 1'b1;
                seen <= 2'b00;
                frame_due <= 1'b1;
                lane_opened <= window_open;
                lane_closed <= 2'b00;
                pending_acquired <= 1'b0;
            end else if (round_active) begin
                lane_opened <= lane_opened | window_open;
                lane_closed <= closed_next;
            end

            if (accept[0]) begin
                seen[0] <= 1'b1;
                start_pending[0] <= 1'b1;
            end
            if (accept[1]) begin
                seen[1] <= 1'b1;
                start_pending[1] <= 1'b1;
            end

            if (close_event) begin
                round_active <= 1'b0;
                if (seen == 2'b00 && accept == 2'b00) begin
                    missing_pending <= 1'b1;
                    missing_lock_lost <= lock_lost_now;
                end else
                    absent_pending <= ~(seen | accept);
                frame_lock_valid <= 1'b1;
                frame_lock_lost <= lock_lost_now;
            end

            // Leaving tracking comes last, so it also undoes a header that
            // the round took in the same cycle.
            if (leave_tracking || acquired_deadline || acquired_bad) begin
                tracking <= 1'b0;
                acquired_open <= 1'b0;
                round_active <= 1'b0;
                start_pending <= 2'b00;
                absent_pending <= 2'b00;
            end

            // stopping a frame
            if (cut_start) begin
                truncating <= 1'b1;
                deadline <= deadline_event;
                discard <= replace || (leave_tracking && (!running || (relock_any && !frame_age[7] && !running_older)));
                if (!frame_lock_valid || !frame_busy) begin
                    frame_lock_valid <= 1'b1;
                    frame_lock_lost <= lock_lost_now;
                end
            end

            // Missing descriptors
            if (missing_due) begin
                missing_pending <= 1'b0;
                if (missing_ordered)
                    chain <= 1'b0;
            end

            if (round_first && frame_busy)
                running_older <= 1'b1;

            // frame begin
            if (begin_frame && !open_event)
                frame_due <= 1'b0;
            if (begin_frame) begin
                running_older <= 1'b0;
                frame_busy <= 1'b1;
                decoded_start <= 1'b1;
                turn <= 1'b0;
                word_index <= AT_HEADER;
                lane_stage0 <= start_pending[0] ? LANE_RUN : absent_pending[0] ? LANE_DONE : LANE_WAIT;
                lane_stage1 <= start_pending[1] ? LANE_RUN : absent_pending[1] ? LANE_DONE : LANE_WAIT;
                absent <= absent_pending & ~start_pending;
                read_index0 <= start_index[3:0];
                read_index1 <= start_index[7:4];
                start_pending <= accept;
                absent_pending <= 2'b00;
                cut <= 1'b0;
                frame_switch <= 1'b0;
                frame_acquired <= pending_acquired;
                frame_lock_valid <= pending_acquired || close_event;
                frame_lock_lost <= !pending_acquired && lock_lost_now;
            end

            // lanes that were waiting for their header
            if (frame_busy && !truncating) begin
                if (lane_stage0 == LANE_WAIT) begin
                    if (start_pending[0]) begin
                        lane_stage0 <= LANE_RUN;
                        read_index0 <= start_index[3:0];
                        start_pending[0] <= accept[0];
                    end else if (absent_pending[0]) begin
                        lane_stage0 <= LANE_DONE;
                        absent[0] <= 1'b1;
                        absent_pending[0] <= 1'b0;
                    end
                end
                if (lane_stage1 == LANE_WAIT) begin
                    if (start_pending[1]) begin
                        lane_stage1 <= LANE_RUN;
                        read_index1 <= start_index[7:4];
                        start_pending[1] <= accept[1];
                    end else if (absent_pending[1]) begin
                        lane_stage1 <= LANE_DONE;
                        absent[1] <= 1'b1;
                        absent_pending[1] <= 1'b0;
                    end
                end
            end

            // lock step over the two rings
            if (step) begin
                turn <= ~turn;
                if (turn)
                    word_index <= index_next;
            end

            if (consume) begin
                frame_switch <= frame_switch | lane_tag;
                if (turn)
                    read_index1 <= step4(read_index1, 4'd1, 1'b0);
                else
                    read_index0 <= step4(read_index0, 4'd1, 1'b0);

                if (word_index == AT_LENGTH) begin
                    if (!at_most(lane_word, LENGTH_LIMIT))
                        length_errors[4] <= 1'b1;
                    if (turn && !absent[0] && lane_word != length0)
                        length_errors[3] <= 1'b1;
                end

                if (in_data) begin
                    if (is_trailer) begin
                        trailer_errors[6] <= 1'b1;
                        cut <= 1'b1;
                        if (turn) lane_stage1 <= LANE_DONE; else lane_stage0 <= LANE_DONE;
                    end else if (parse && !cut && filler_place && lane_word != 16'd0)
                        filler_error <= 1'b1;
                end

                if (at_trailer) begin
                    if (is_trailer)
                        trailer_ok <= trailer_ok | {turn, !turn};
                    else
                        trailer_errors[7] <= 1'b1;
                    if (turn) lane_stage1 <= LANE_DONE; else lane_stage0 <= LANE_DONE;
                end

                if (take_data) begin
                    decoded_valid <= 1'b1;
                    words_stored <= words_stored + 11'd1;
                end
            end

            // frame end
            if (finish || truncate) begin
                frame_busy <= 1'b0;
                lane_stage0 <= LANE_DONE;
                lane_stage1 <= LANE_DONE;
                truncating <= 1'b0;
                deadline <= 1'b0;
                discard <= 1'b0;
                frame_acquired <= 1'b0;
                if (!dropped)
                    chain <= finish;
                // A frame start with no words after it gives the lines of a
                // discarded frame back to the buffer at once.
                if (dropped)
                    decoded_start <= 1'b1;
                if (frame_acquired && !discard)
                    acquired_open <= 1'b0;
                absent <= 2'b00;
                trailer_ok <= 2'b00;
                length_errors <= 2'b00;
                trailer_errors <= 2'b00;
                filler_error <= 1'b0;
                words_stored <= 11'd0;
            end

            // commit
            if (commit_now) begin
                decoded_commit <= 1'b1;
                committed_any <= 1'b1;
                committed_slot <= desc_slot_low;
                relock_seen <= relock_any;
            end
        end
    end

    // data registers, no reset needed
    always @(posedge clk) begin
        if (acquire) begin
            chip_slot <= acquired_slot;
            pending_slot <= acquired_slot;
        end else if (open_event) begin
            chip_slot <= step4(chip_slot, 4'd1, 1'b0);
            pending_slot <= step4(chip_slot, 4'd1, 1'b0);
        end

        if (running && !tracking && cycle_now == LAST_CYCLE)
            missing_slot <= slot_now[3:0];
        else if (close_event)
            missing_slot <= chip_slot;

        if (acquire)
            start_index <= found_index;
        else begin
            if (accept[0])
                start_index[3:0] <= seen_index[3:0];
            if (accept[1])
                start_index[7:4] <= seen_index[7:4];
        end

        if (cut_start)
            snapshot <= seen_index;

        // age of the newest frame's first header word less one, stopping at 128
        if (acquire)
            frame_age <= age_older;
        else if (round_first)
            frame_age <= 8'd0;
        else if (!frame_age[7])
            frame_age <= frame_age + 8'd1;

        if (begin_frame)
            frame_slot <= pending_slot;

        if (consume && word_index == AT_LENGTH) begin
            if (turn) begin
                length1 <= lane_word[9:0];
                long1 <= lane_word[15:10] != 6'd0;
            end else begin
                length0 <= lane_word;
                long0 <= lane_word[15:10] != 6'd0;
            end
        end

        // Counters stay at zero between frames, for Missing descriptors.
        if (!frame_busy || finish || truncate) begin
            counter0 <= 16'd0;
            counter1 <= 16'd0;
        end else if (consume && word_index == AT_COUNTER) begin
            if (turn) counter1 <= lane_word; else counter0 <= lane_word;
        end

        if (finish)
            previous_counter <= frame_counter;

        if (consume && take_data)
            decoded_word <= lane_word;

        if (commit_now)
            decoded_desc <= {status, frame_counter, desc_slot, 2'b00, 11'd0, desc_words,
                             2'b00, desc_switch, desc_lock_lost, desc_relocked, desc_kind};
    end

    // Output stage. A descriptor of the current slot waits here until the
    // slot's last cycle, because only then is its local clock flag known.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_start <= 1'b0;
            data_valid <= 1'b0;
            commit <= 1'b0;
            holding <= 1'b0;
        end else begin
            frame_start <= decoded_start;
            data_valid <= decoded_valid;
            commit <= send;
            holding <= hold_next;
        end
    end

    always @(posedge clk) begin
        data_word <= decoded_word;
        start_slot <= frame_slot;
        if (send)
            commit_desc <= {decoded_desc[126:5], flags_now ? local_now : local_before, decoded_desc[4:0]};
    end

`ifndef SYNTHESIS
    // Lag figures for the testbench. held_peak is the longest run of cycles in
    // which the back end had work while the mask stage held it, counted until
    // the back end next runs out of work, and ring_peak the most unread words
    // of a lane ring that the back end was reading. A ring word overwritten
    // before it was read, in such a run, is a failure.
    integer held_run;
    integer held_peak;
    integer ring_peak;
    wire    back_end_wants = step_wanted || truncate_wanted || finish_wanted || begin_wanted || missing_wanted;
    wire [3:0] unread0 = write_index[3:0] - read_index0;
    wire [3:0] unread1 = write_index[7:4] - read_index1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held_run <= 0;
        end else begin
            if (back_end_wants && !out_ready)
                held_run <= held_run + 1;
            else if (!back_end_wants)
                held_run <= 0;
            if (held_run > held_peak)
                held_peak <= held_run;
            if (frame_busy && lane_stage0 == LANE_RUN && {28'd0, unread0} > ring_peak)
                ring_peak <= {28'd0, unread0};
            if (frame_busy && lane_stage1 == LANE_RUN && {28'd0, unread1} > ring_peak)
                ring_peak <= {28'd0, unread1};
            if (held_run > 0 && frame_busy &&
                    ((in_valid[0] && lane_stage0 == LANE_RUN && unread0 == 4'd15) ||
                     (in_valid[1] && lane_stage1 == LANE_RUN && unread1 == 4'd15))) begin
                $display("ASSERTION FAILED: %m lane ring overrun while the mask stage held the back end");
                $stop;
            end
        end
    end

    initial begin
        held_peak = 0;
        ring_peak = 0;
    end
`endif

endmodule
