// Receive chain smoke test: frame timer, two lane receivers and one frame decoder
`timescale 1ps/1ps
module tb_receive;

    parameter SLOT_WORDS = 64;
    parameter MAX_LEN = 58;
    parameter STREAM_SLOTS = 14;

    localparam SLOT_CYCLES = SLOT_WORDS * 16;

    `include "chip_stream.vh"

    localparam BIT_PS = 12500;

    // settings
    integer gap = 2;
    integer delay0 = 3000;
    integer delay1 = 9000;
    integer drift_ppm = 0;
    integer jitter_ps = 300;
    integer latency_bits = 120;
    integer counter_start = 1000;
    integer occupancy = 60;
    integer scenario = 0;          // 0 clean, 1 dead D1, 2 restart, 3 format errors, 4 corrupt
    localparam CLEAN = 0, DEAD_D1 = 1, RESTART = 2, FORMAT = 3, CORRUPT = 4;
    integer restart_slot = 7;
    integer restart_shift = 37;
    integer verbose = 0;

    // clocks, edges aligned as behind the two clock selectors
    reg clk_sample = 1'b0;
    reg clk_sensor = 1'b0;
    always begin
        #3125 clk_sample = ~clk_sample;
        if (clk_sample)
            clk_sensor = ~clk_sensor;
    end

    reg rst_power = 1'b1;
    reg rst_sample = 1'b1;
    reg rst_sensor = 1'b1;
    reg run = 1'b0;
    reg clock_switch = 1'b0;
    reg local_clock = 1'b0;
    reg [1:0] sample0 = 2'b00;
    reg [1:0] sample1 = 2'b00;

    wire [31:0] slot_number;
    wire [13:0] slot_cycle;
    wire        timer_running;
    wire        start_pulse;

    frame_timer #(.SLOT_CYCLES(SLOT_CYCLES)) u_timer (
        .clk_sensor(clk_sensor), .rst_power(rst_power), .run(run),
        .slot_number(slot_number), .slot_cycle(slot_cycle),
        .timer_running(timer_running), .start_pulse(start_pulse));

    wire        d0_valid, d0_locked, d0_relock, d1_valid, d1_locked, d1_relock;
    wire [15:0] d0_word, d1_word;
    wire [1:0]  d0_phase, d1_phase;

    lane_rx #(.SLOT_WORDS(SLOT_WORDS), .MAX_LEN(MAX_LEN)) u_lane0 (
        .clk_sample(clk_sample), .clk_sensor(clk_sensor),
        .rst_sample(rst_sample), .rst_sensor(rst_sensor), .sample_in(sample0),
        .word_valid(d0_valid), .word(d0_word), .locked(d0_locked), .relock(d0_relock),
        .phase(d0_phase));

    lane_rx #(.SLOT_WORDS(SLOT_WORDS), .MAX_LEN(MAX_LEN)) u_lane1 (
        .clk_sample(clk_sample), .clk_sensor(clk_sensor),
        .rst_sample(rst_sample), .rst_sensor(rst_sensor), .sample_in(sample1),
        .word_valid(d1_valid), .word(d1_word), .locked(d1_locked), .relock(d1_relock),
        .phase(d1_phase));

    wire         frame_start, data_valid, commit;
    wire [15:0]  data_word;
    wire [127:0] commit_desc;

    frame_decoder #(.SLOT_CYCLES(SLOT_CYCLES), .MAX_LEN(MAX_LEN)) u_decoder (
        .clk_sensor(clk_sensor), .rst_sensor(rst_sensor),
        .d0_word_valid(d0_valid), .d0_word(d0_word), .d0_locked(d0_locked), .d0_relock(d0_relock),
        .d1_word_valid(d1_valid), .d1_word(d1_word), .d1_locked(d1_locked), .d1_relock(d1_relock),
        .slot_number(slot_number), .slot_cycle(slot_cycle), .timer_running(timer_running),
        .clock_switch(clock_switch), .local_clock(local_clock), .out_ready(1'b1),
        .frame_start(frame_start), .start_slot(), .data_valid(data_valid), .data_word(data_word),
        .commit(commit), .commit_desc(commit_desc));

    // chip output, bit 0 in the first sensor cycle with start high
    real start_ps = -1.0;
    always @(posedge clk_sensor)
        if (start_pulse && start_ps < 0.0)
            start_ps = $realtime;

    function tx_bit;
        input integer lane;
        input integer index;
        integer i;
        begin
            i = index - latency_bits;
            if (scenario == RESTART && i >= restart_slot * SLOT_CYCLES)
                i = i - restart_shift;
            if (scenario == DEAD_D1 && lane == 1 && i >= 5 * SLOT_CYCLES - 20 &&
                    i < 9 * SLOT_CYCLES + 200)
                tx_bit = 1'b0;
            else if (start_ps < 0.0 || i < 0)
                tx_bit = gap_word(gap) >> ((i + 1600) % 16);
            else
                tx_bit = lane_bit(lane, i);
        end
    endfunction

    function sample_at;
        input integer lane;
        input real t;
        real position, fraction;
        integer index, delay;
        begin
            delay = lane ? delay1 : delay0;
            position = (t - start_ps - delay - drift_ppm * 1.0e-6 * t) / BIT_PS;
            index = $rtoi(position + 100000.0) - 100000;
            fraction = (position - index) * BIT_PS;
            if (fraction < jitter_ps && ($urandom % 2))
                index = index - 1;
            else if (fraction > BIT_PS - jitter_ps && ($urandom % 2))
                index = index + 1;
            sample_at = tx_bit(lane, index);
        end
    endfunction

    // +x_input drives unknown samples on D0 for a while, which the four-state
    // check below must catch
    integer x_input = 0;
    always @(posedge clk_sample) begin
        if (x_input != 0 && start_ps > 0.0 && $realtime < start_ps + 3.0e6)
            sample0 <= 2'bxx;
        else
            sample0 <= {sample_at(0, $realtime - 3125.0), sample_at(0, $realtime - 6250.0)};
        sample1 <= {sample_at(1, $realtime - 3125.0), sample_at(1, $realtime - 6250.0)};
    end

    // expected descriptors
    reg [1:0]  want_kind [0:STREAM_SLOTS-1];
    reg [31:0] want_status [0:STREAM_SLOTS-1];
    reg        want_parse [0:STREAM_SLOTS-1];
    reg        want_relocked [0:STREAM_SLOTS-1];
    reg        want_lock_lost [0:STREAM_SLOTS-1];
    reg        want_switch [0:STREAM_SLOTS-1];
    reg        want_checked [0:STREAM_SLOTS-1];

    // injected format errors, each with the status it must give
    task inject;
        input integer slot;
        input integer kind;
        integer base, length, i, last_row;
        begin
            base = slot * SLOT_WORDS;
            length = frame_length[slot];
            // data errors need data
            if (frame_words[slot] < 2 && kind != 2 && kind != 3 && kind != 4 && kind != 7)
                kind = 0;
            case (kind)
                3: begin
                    // D1 one data word longer: bit 3, data not parsed
                    lane_word[1][base + 2] = length + 1;
                    lane_word[1][base + 3 + length] = 16'h0001;
                    lane_word[1][base + 4 + length] = 16'h8001;
                    want_status[slot] = 32'hC0000008;
                    want_parse[slot] = 1'b0;
                end
                9: begin
                    // last row address 600: bit 9
                    last_row = 0;
                    for (i = 0; i < frame_words[slot]; i = i + 1)
                        if (is_row(slot, i))
                            last_row = i;
                    frame_data[slot][last_row][14:4] = 11'd600;
                    lane_word[last_row % 2][base + 3 + last_row / 2] = frame_data[slot][last_row];
                    want_status[slot] = 32'hC0000200;
                end
                2: begin
                    // counter 5 ahead: bit 2 here and on the next frame
                    frame_counter[slot] = frame_counter[slot] + 5;
                    lane_word[0][base + 1] = frame_counter[slot][15:0];
                    lane_word[1][base + 1] = frame_counter[slot][31:16];
                    want_status[slot] = 32'hC0000004;
                    want_status[slot + 1] = 32'hC0000004;
                end
                10: begin
                    // overflow bit on a row of fewer than 9 states
                    i = first_row_below(slot, 9);
                    set_data(slot, i, frame_data[slot][i] | 16'h8000);
                    want_status[slot] = 32'hC0000400;
                end
                11: begin
                    // last column of the frame beyond 1151
                    i = frame_words[slot] - 1;
                    set_data(slot, i, {3'b000, 11'd1200, 2'b00});
                    want_status[slot] = 32'hC0000800;
                end
                15: begin
                    // reserved bit in the first state word
                    set_data(slot, 1, frame_data[slot][1] | 16'h2000);
                    want_status[slot] = 32'hC0008000;
                end
                12: begin
                    // last row below the one before
                    last_row = 0;
                    for (i = 0; i < frame_words[slot]; i = i + 1)
                        if (is_row(slot, i))
                            last_row = i;
                    set_data(slot, last_row, {frame_data[slot][last_row][15], 11'd0,
                                              frame_data[slot][last_row][3:0]});
                    want_status[slot] = last_row == 0 ? 32'hC0000000 : 32'hC0001000;
                end
                13: begin
                    // second state of the first row below the first
                    if (frame_data[slot][0][3:0] >= 2) begin
                        set_data(slot, 1, {3'b000, 11'd900, 2'b00});
                        want_status[slot] = 32'hC0002000;
                    end
                end
                14: begin
                    // filler that is not 0x0000
                    if (frame_words[slot] % 2 == 1) begin
                        lane_word[1][base + 2 + length] = 16'h0004;
                        want_status[slot] = 32'hC0004000;
                    end
                end
                7: begin
                    // D0 trailer damaged
                    lane_word[0][base + 3 + length] = 16'h8000;
                    want_status[slot] = 32'h80000080;
                end
                6: begin
                    // D0 trailer in place of its first data word
                    lane_word[0][base + 3] = 16'h8001;
                    want_status[slot] = 32'h80000040;
                    want_parse[slot] = 1'b0;
                end
                5: begin
                    // last row promises one state more than it has
                    if (frame_words[slot] % 2 == 0) begin
                        last_row = 0;
                        for (i = 0; i < frame_words[slot]; i = i + 1)
                            if (is_row(slot, i))
                                last_row = i;
                        if (frame_data[slot][last_row][3:0] < 8) begin
                            set_data(slot, last_row, frame_data[slot][last_row] + 16'd1);
                            want_status[slot] = 32'hC0000020;
                        end
                    end
                end
                4: begin
                    // length beyond MAX_LEN and no trailer: truncated at the deadline
                    lane_word[0][base + 2] = 16'd1000;
                    lane_word[1][base + 2] = 16'd1000;
                    lane_word[0][base + 3 + length] = gap_word(gap);
                    lane_word[1][base + 3 + length] = gap_word(gap);
                    want_kind[slot] = 2'd1;
                    want_status[slot] = 32'h00000011;
                    want_parse[slot] = 1'b0;
                end
                default: ;
            endcase
        end
    endtask

    task set_data;
        input integer slot;
        input integer index;
        input [15:0] value;
        begin
            frame_data[slot][index] = value;
            lane_word[index % 2][slot * SLOT_WORDS + 3 + index / 2] = value;
        end
    endtask

    function integer first_row_below;
        input integer slot;
        input integer states;
        integer i;
        begin
            first_row_below = 0;
            for (i = frame_words[slot] - 1; i >= 0; i = i - 1)
                if (is_row(slot, i) && frame_data[slot][i][3:0] < states)
                    first_row_below = i;
        end
    endfunction

    // row words in a frame, by walking the row and state structure
    function is_row;
        input integer slot;
        input integer index;
        integer i, left;
        begin
            left = 0;
            is_row = 1'b0;
            for (i = 0; i <= index; i = i + 1) begin
                if (left == 0) begin
                    is_row = 1'b1;
                    left = frame_data[slot][i][3:0];
                end else begin
                    is_row = 1'b0;
                    left = left - 1;
                end
            end
        end
    endfunction

    // checks
    integer errors = 0;
    integer commits = 0;
    integer duplicates = 0;
    integer allowed_duplicates = 0;
    integer next_slot = 0;
    integer data_count = 0;
    integer frame_words_out = 0;
    reg     in_frame = 1'b0;
    reg [15:0] data_seen [0:MAX_DATA-1];
    integer s, w;
    reg [31:0] got_slot, got_counter, got_status;
    reg [1:0]  got_kind;
    reg [10:0] got_words;

    // no unknown control output once the resets are released (four-state simulators)
    integer unknowns = 0;
    always @(posedge clk_sensor)
        if (!rst_sensor && ^{frame_start, data_valid, commit, d0_valid, d0_locked, d0_relock,
                             d1_valid, d1_locked, d1_relock, timer_running, start_pulse} === 1'bx) begin
            if (unknowns == 0)
                $display("ERROR unknown control output at %0t", $time);
            unknowns = unknowns + 1;
            errors = errors + 1;
        end

    always @(posedge clk_sensor) begin
        if (verbose > 1 && (u_decoder.acquire || u_decoder.leave_tracking || u_decoder.open_event ||
                u_decoder.close_event || u_decoder.begin_frame || u_decoder.truncate || u_decoder.finish ||
                d0_relock || d1_relock || u_decoder.accept != 0))
            $display("%0t slot %0d.%0d acq %0d leave %0d open %0d close %0d begin %0d trunc %0d fin %0d relock %b%b accept %b busy %0d truncating %0d",
                     $time, slot_number, slot_cycle, u_decoder.acquire, u_decoder.leave_tracking,
                     u_decoder.open_event, u_decoder.close_event, u_decoder.begin_frame, u_decoder.truncate,
                     u_decoder.finish, d1_relock, d0_relock, u_decoder.accept, u_decoder.frame_busy,
                     u_decoder.truncating);
        if (frame_start) begin
            if (in_frame) begin
                $display("ERROR frame_start twice without commit at %0t", $time);
                errors = errors + 1;
            end
            in_frame = 1'b1;
            data_count = 0;
        end
        if (data_valid) begin
            if (!in_frame) begin
                $display("ERROR data word outside a frame at %0t", $time);
                errors = errors + 1;
            end else if (data_count < MAX_DATA)
                data_seen[data_count] = data_word;
            data_count = data_count + 1;
        end
        if (commit) begin
            got_kind = commit_desc[1:0];
            got_words = commit_desc[18:8];
            got_slot = commit_desc[63:32];
            got_counter = commit_desc[95:64];
            got_status = commit_desc[127:96];
            s = got_slot;
            commits = commits + 1;
            if (verbose)
                $display("commit slot %0d kind %0d words %0d counter %h status %h flags %b",
                         got_slot, got_kind, got_words, got_counter, got_status, commit_desc[5:2]);
            if (commit_desc[31:19] != 13'd0 || commit_desc[7:6] != 2'd0) begin
                $display("ERROR start_line or reserved bits set");
                errors = errors + 1;
            end
            if (got_kind != 2'd2 && !in_frame) begin
                $display("ERROR slot %0d committed without frame_start", s);
                errors = errors + 1;
            end
            if (got_kind == 2'd2 && in_frame) begin
                $display("ERROR Missing descriptor inside a frame");
                errors = errors + 1;
            end
            if (got_words != data_count && got_kind == 2'd0) begin
                $display("ERROR slot %0d: %0d words in descriptor, %0d on the data output",
                         s, got_words, data_count);
                errors = errors + 1;
            end
            in_frame = 1'b0;
            // Every slot gets exactly one descriptor, so a repeated slot is
            // counted here and must not occur.
            if (s == next_slot - 1 && commits > 1)
                duplicates = duplicates + 1;
            else if (s != next_slot) begin
                $display("ERROR descriptor for slot %0d, expected slot %0d", s, next_slot);
                errors = errors + 1;
            end
            next_slot = s + 1;
            if (s >= 0 && s < STREAM_SLOTS - 2 && want_checked[s]) begin
                if (got_kind != want_kind[s] || got_status != want_status[s] ||
                        commit_desc[2] != want_relocked[s] || commit_desc[3] != want_lock_lost[s] ||
                        commit_desc[4] != want_switch[s]) begin
                    $display("ERROR slot %0d: kind %0d status %h flags %b, expected kind %0d status %h relocked %0d lock_lost %0d switch %0d",
                             s, got_kind, got_status, commit_desc[5:2], want_kind[s], want_status[s],
                             want_relocked[s], want_lock_lost[s], want_switch[s]);
                    errors = errors + 1;
                end
                if (want_kind[s] == 2'd0 && got_counter != frame_counter[s]) begin
                    $display("ERROR slot %0d: counter %h, expected %h", s, got_counter, frame_counter[s]);
                    errors = errors + 1;
                end
                if (want_kind[s] == 2'd0) begin
                    frame_words_out = want_parse[s] ? frame_words[s] : 0;
                    if (got_words != frame_words_out) begin
                        $display("ERROR slot %0d: %0d words, expected %0d", s, got_words, frame_words_out);
                        errors = errors + 1;
                    end else
                        for (w = 0; w < frame_words_out; w = w + 1)
                            if (data_seen[w] != frame_data[s][w]) begin
                                if (errors < 20)
                                    $display("ERROR slot %0d word %0d: %h, expected %h",
                                             s, w, data_seen[w], frame_data[s][w]);
                                errors = errors + 1;
                            end
                end
            end
        end
    end

    // run
    integer slot, seed;
    // The decoder's ring tag runs from 28 cycles after the first of the two
    // switch events to 99 cycles after the second.
    integer event_count = 0;
    integer first_event = 0;
    integer second_event = 0;
    integer sensor_cycle = 0;
    always @(posedge clk_sensor) begin
        sensor_cycle <= sensor_cycle + 1;
        if (u_decoder.switch_now) begin
            if (event_count == 0)
                first_event <= sensor_cycle;
            else
                second_event <= sensor_cycle;
            event_count <= event_count + 1;
        end
        if (event_count > 0 && sensor_cycle > first_event && sensor_cycle <= first_event + 250 &&
                u_decoder.switch_tag !== (sensor_cycle >= first_event + 28 &&
                                          (event_count == 1 ? sensor_cycle <= first_event + 99
                                                            : sensor_cycle <= second_event + 99))) begin
            $display("ERROR switch tag %b at %0d cycles after the first switch event", u_decoder.switch_tag,
                     sensor_cycle - first_event);
            errors = errors + 1;
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        seed = $urandom(seed);
        if ($value$plusargs("verbose=%d", verbose)) ;
        if ($value$plusargs("gap=%d", gap)) ;
        if ($value$plusargs("delay0=%d", delay0)) ;
        if ($value$plusargs("delay1=%d", delay1)) ;
        if ($value$plusargs("drift=%d", drift_ppm)) ;
        if ($value$plusargs("latency=%d", latency_bits)) ;
        if ($value$plusargs("counter=%d", counter_start)) ;
        if ($value$plusargs("occupancy=%d", occupancy)) ;
        if ($value$plusargs("scenario=%d", scenario)) ;
        if ($value$plusargs("x_input=%d", x_input)) ;

        for (slot = 0; slot < STREAM_SLOTS; slot = slot + 1) begin
            put_slot(slot, counter_start + slot, (2 * MAX_LEN * occupancy) / 100, gap);
            want_kind[slot] = 2'd0;
            want_status[slot] = 32'hC0000000;
            want_parse[slot] = 1'b1;
            want_relocked[slot] = slot == 0;
            want_lock_lost[slot] = 1'b0;
            want_switch[slot] = 1'b0;
            want_checked[slot] = 1'b1;
        end
        want_switch[5] = 1'b1;

        if (scenario == CLEAN) begin
            inject(3, 3);
            inject(6, 9);
            inject(9, 2);
        end
        if (scenario == FORMAT) begin
            inject(1, 10);
            inject(2, 11);
            inject(3, 15);
            inject(4, 12);
            inject(5, 13);
            inject(6, 14);
            inject(7, 7);
            inject(8, 6);
            inject(9, 5);
            // The damaged trailer of slot 7 is a lane miss, so the lane relocks
            // on the header of slot 8 and the decoder acquires that frame. Its
            // early trailer leaves bit 30 clear, so slot 9 is acquired again.
            want_relocked[8] = 1'b1;
            want_relocked[9] = 1'b1;
            if (gap < 2)
                inject(11, 4);
        end
        // A data word changed on the lane but not in the expectation: this
        // scenario checks the testbench, and must fail.
        if (scenario == CORRUPT)
            lane_word[0][4 * SLOT_WORDS + 4] = lane_word[0][4 * SLOT_WORDS + 4] ^ 16'h0010;
        if (scenario == DEAD_D1) begin
            // D1 stuck from slot 5: header missing on D1, lock lost in slot 7,
            // back with a relock in slot 10
            for (slot = 5; slot < 10; slot = slot + 1) begin
                want_status[slot] = 32'h00000002;
                want_parse[slot] = 1'b0;
                want_lock_lost[slot] = slot >= 6;
            end
            want_checked[10] = 1'b0;
        end
        // In a toggling gap the trailer grid still points at the old position
        // after the restart, so the new lock can take one more slot.
        if (scenario == RESTART) begin
            for (slot = restart_slot - 1; slot <= restart_slot + 1; slot = slot + 1)
                want_checked[slot] = 1'b0;
        end

        #200000;
        rst_power = 1'b0;
        rst_sample = 1'b0;
        #50000;
        rst_sensor = 1'b0;
        #1000000;
        run = 1'b1;

        // a one-cycle clock switch event inside slot 5, as the top level gives
        // it, and a second one 60 cycles later, as a loss soon after a return
        wait (slot_number == 32'd5 && slot_cycle == 14'd300);
        @(posedge clk_sensor) clock_switch <= 1'b1;
        @(posedge clk_sensor) clock_switch <= 1'b0;
        repeat (59) @(posedge clk_sensor);
        clock_switch <= 1'b1;
        @(posedge clk_sensor) clock_switch <= 1'b0;

        wait (slot_number == STREAM_SLOTS - 1);
        #100000;

        if (duplicates > allowed_duplicates) begin
            $display("ERROR %0d duplicate descriptors, %0d allowed", duplicates, allowed_duplicates);
            errors = errors + 1;
        end
        if (next_slot < STREAM_SLOTS - 2) begin
            $display("ERROR descriptors only up to slot %0d", next_slot - 1);
            errors = errors + 1;
        end
        $display("receive gap %0d delays %0d/%0d scenario %0d: %0d descriptors, %0d duplicates",
                 gap, delay0, delay1, scenario, commits, duplicates);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
