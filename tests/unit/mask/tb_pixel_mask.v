// Smoke testbench of the mask stage: a decoder stand-in that hands items on
// as they arrive and the stage lets it, a frame timer that can stop, random
// feed refusals and host reads.
`timescale 1ns / 1ps
module tb_pixel_mask;

    localparam integer ITEMS = 8192;

    reg clk_sensor = 1'b0;
    reg clk_core = 1'b0;
    always #6.25 clk_sensor = !clk_sensor;
    always #6.1 clk_core = !clk_core;

    reg rst = 1'b1;
    reg rst_power = 1'b1;

    // stimulus
    reg [63:0] stim [0:ITEMS-1];
    reg [63:0] action_list [0:63];
    reg [31:0] memory [0:511];
    integer slot_cycles;
    integer feed_refuse;
    integer capture;
    integer fault;
    integer host_rate;
    integer max_lag;
    reg [1023:0] path;

    // Decoder stand-in with the decoder's two registers (decode stage and
    // output stage) between its decision on in_ready and the stage, so three
    // items can still arrive after in_ready falls.
    reg         taken_valid;
    reg [63:0]  taken_item;
    reg         in_start;
    reg [3:0]   in_start_slot;
    reg         in_valid;
    reg [15:0]  in_word;
    reg         in_commit;
    reg [127:0] in_desc;
    wire        in_ready;

    reg  [31:0] slot_number;
    reg         timer_running;
    reg         timer_stop;
    reg         action_new;
    reg  [3:0]  action_bits;
    reg  [31:0] action_slot;

    reg         host_write;
    reg  [8:0]  host_write_addr;
    reg  [31:0] host_write_data;
    reg         host_read;
    reg  [8:0]  host_read_addr;
    wire        host_read_done;
    wire [31:0] host_read_data;

    reg         feed_ready;
    wire        clear_ready = 1'b1;

    wire         frame_start;
    wire         data_valid;
    wire [15:0]  data_word;
    wire         commit;
    wire [127:0] commit_desc;
    wire [12:0]  commit_removed;
    wire         action_pending;
    wire         active_bank;
    wire [31:0]  done_slot;
    wire [7:0]   list_length;
    wire         order_error;
    wire [31:0]  removed_total;
    wire [31:0]  kept_total;
    wire         feed_state;
    wire [9:0]   feed_row;
    wire [10:0]  feed_column_before;
    wire [2:0]   feed_pixels_before;
    wire [10:0]  feed_column_after;
    wire [2:0]   feed_pixels_after;
    wire         feed_frame;
    wire [12:0]  feed_frame_before;
    wire [12:0]  feed_frame_after;
    wire         feed_clear;
    wire         feed_start;
    wire         feed_freeze;

    pixel_mask dut (
        .clk_sensor(clk_sensor), .rst(rst), .rst_power(rst_power),
        .in_start(in_start), .in_start_slot(in_start_slot), .in_valid(in_valid), .in_word(in_word),
        .in_commit(in_commit), .in_desc(in_desc), .in_ready(in_ready),
        .frame_start(frame_start), .data_valid(data_valid), .data_word(data_word),
        .commit(commit), .commit_desc(commit_desc), .commit_removed(commit_removed),
        .slot_number(slot_number), .timer_running(timer_running),
        .action_new(action_new), .action_bits(action_bits), .action_slot(action_slot),
        .action_pending(action_pending), .active_bank(active_bank),
        .done_slot(done_slot), .list_length(list_length), .order_error(order_error),
        .removed_total(removed_total), .kept_total(kept_total),
        .clk_core(clk_core), .host_write(host_write), .host_write_addr(host_write_addr),
        .host_write_data(host_write_data),
        .host_read(host_read), .host_read_addr(host_read_addr),
        .host_read_done(host_read_done), .host_read_data(host_read_data),
        .feed_state(feed_state), .feed_row(feed_row),
        .feed_column_before(feed_column_before), .feed_pixels_before(feed_pixels_before),
        .feed_column_after(feed_column_after), .feed_pixels_after(feed_pixels_after),
        .feed_frame(feed_frame), .feed_frame_before(feed_frame_before), .feed_frame_after(feed_frame_after),
        .feed_clear(feed_clear), .feed_start(feed_start), .feed_freeze(feed_freeze),
        .feed_ready(feed_ready), .clear_ready(clear_ready)
    );

    integer now;
    integer next_item;
    integer next_action;
    integer lag;
    integer lag_peak;
    integer errors;
    integer seed;
    integer reads_checked;
    integer last_commit;
    integer quiet;
    integer word;
    reg [8:0] read_pending_addr;
    reg       read_pending;
    reg       read_waiting;
    reg       finished;
    reg       action_pending_last;

    wire [63:0] action_entry = action_list[next_action];
    wire [3:0]  action_kind = action_entry[63:60];
    wire        action_due = action_kind != 4'd15 && action_entry[59:32] <= now;

    wire [63:0] item = stim[next_item];
    wire [3:0]  item_kind = item[63:60];
    wire [27:0] item_arrival = item[59:32];

    initial begin
        if (!$value$plusargs("slot_cycles=%d", slot_cycles)) slot_cycles = 1024;
        if (!$value$plusargs("feed_refuse=%d", feed_refuse)) feed_refuse = 25;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        // +fault=1 writes the first data word with one bit flipped, for the checker
        if (!$value$plusargs("fault=%d", fault)) fault = 0;
        // host reads about once in host_rate + 1 cycles
        if (!$value$plusargs("host_rate=%d", host_rate)) host_rate = 31;
        // longest wait of an item for the stage that the lane rings can absorb
        if (!$value$plusargs("max_lag=%d", max_lag)) max_lag = 1 << 30;
        if (!$value$plusargs("stim=%s", path)) begin $display("FAIL no +stim"); $finish; end
        $readmemh(path, stim);
        if (!$value$plusargs("actions=%s", path)) begin $display("FAIL no +actions"); $finish; end
        $readmemh(path, action_list);
        if (!$value$plusargs("memory=%s", path)) begin $display("FAIL no +memory"); $finish; end
        $readmemh(path, memory);
        if (!$value$plusargs("capture=%s", path)) begin $display("FAIL no +capture"); $finish; end
        capture = $fopen(path, "w");

        host_write = 1'b0;
        host_write_addr = 9'd0;
        host_write_data = 32'd0;
        repeat (5) @(posedge clk_core);
        rst_power = 1'b0;
        for (word = 0; word < 512; word = word + 1) begin
            @(posedge clk_core);
            host_write <= 1'b1;
            host_write_addr <= word;
            host_write_data <= memory[word];
        end
        @(posedge clk_core);
        host_write <= 1'b0;
        repeat (4) @(posedge clk_sensor);
        rst <= 1'b0;
    end

    // decoder stand-in, timer, actions and host reads
    always @(posedge clk_sensor) begin
        if (rst) begin
            now <= 0;
            next_item <= 0;
            next_action <= 0;
            taken_valid <= 1'b0;
            in_start <= 1'b0;
            in_valid <= 1'b0;
            in_commit <= 1'b0;
            in_desc <= 128'd0;
            slot_number <= 32'd0;
            timer_running <= 1'b1;
            timer_stop <= 1'b0;
            action_new <= 1'b0;
            action_slot <= 32'd0;
            action_bits <= 4'd0;
            host_read <= 1'b0;
            read_pending <= 1'b0;
            read_waiting <= 1'b0;
            feed_ready <= 1'b1;
            lag_peak <= 0;
            errors <= 0;
            reads_checked <= 0;
            last_commit <= -100;
            finished <= 1'b0;
            action_pending_last <= 1'b0;
            quiet <= 0;
        end else begin
            now <= now + 1;

            // A stop holds the slot number, and a restart waits for the next
            // slot boundary, so a running timer's slot is always the cycle
            // over slot_cycles. Stops are kept within one slot.
            if (timer_running) begin
                if (timer_stop)
                    timer_running <= 1'b0;
                else
                    slot_number <= (now + 1) / slot_cycles;
            end else if (!timer_stop && (now + 1) % slot_cycles == 0) begin
                timer_running <= 1'b1;
                slot_number <= (now + 1) / slot_cycles;
            end

            // take the next item when it has arrived and the stage is ready
            taken_valid <= 1'b0;
            if (in_ready && item_kind != 4'd15 && item_arrival <= now) begin
                taken_valid <= 1'b1;
                taken_item <= item;
                next_item <= next_item + 1;
                lag = now - item_arrival;
                if (lag > lag_peak)
                    lag_peak <= lag;
            end
            in_start <= taken_valid && taken_item[63:60] == 4'd1;
            in_start_slot <= taken_item[3:0];
            in_valid <= taken_valid && taken_item[63:60] == 4'd2;
            in_word <= taken_item[15:0];
            in_commit <= taken_valid && taken_item[63:60] == 4'd3;
            if (taken_valid && taken_item[63:60] == 4'd3)
                in_desc <= {32'hC0000000, 4'd0, taken_item[27:0], 4'd0, taken_item[27:0],
                            13'd0, 11'h7FF, 6'd0, taken_item[31:30]};

            // Actions, timer stops and restarts. Kind 1 waits until no action
            // is pending. Kind 2 is written at its time, and the chip ignores
            // it while an action is pending, which the capture records.
            action_new <= 1'b0;
            if (action_due && !action_new) begin
                case (action_kind)
                    4'd1, 4'd2: begin
                        if (!action_pending) begin
                            action_new <= 1'b1;
                            action_bits <= action_entry[31:28];
                            action_slot <= {4'd0, action_entry[27:0]};
                            next_action <= next_action + 1;
                        end else if (action_kind == 4'd2) begin
                            $fwrite(capture, "X %0d\n", next_action);
                            next_action <= next_action + 1;
                        end
                    end
                    4'd3: begin
                        timer_stop <= 1'b1;
                        next_action <= next_action + 1;
                    end
                    4'd4: begin
                        timer_stop <= 1'b0;
                        next_action <= next_action + 1;
                    end
                    default: next_action <= next_action + 1;
                endcase
            end
            // ACTION_DONE and the timer when an action stops being pending
            action_pending_last <= action_pending;
            if (action_pending_last && !action_pending)
                $fwrite(capture, "A %0d %0d\n", done_slot, timer_running);

            // feed refusals
            feed_ready <= ($random(seed) % 100 + 100) % 100 >= feed_refuse;

            // host reads, checked against the loaded memory
            host_read <= 1'b0;
            if (!read_waiting && ($random(seed) & host_rate) == 0) begin
                host_read <= 1'b1;
                host_read_addr <= $random(seed);
                read_waiting <= 1'b1;
            end
            if (host_read)
                read_pending_addr <= host_read_addr;
            if (host_read_done) begin
                read_waiting <= 1'b0;
                reads_checked <= reads_checked + 1;
                if (host_read_data !== memory[read_pending_addr]) begin
                    $display("ERROR host read of word %0d gave %h, expected %h", read_pending_addr,
                             host_read_data, memory[read_pending_addr]);
                    errors <= errors + 1;
                end
            end

            // outputs
            if (frame_start)
                $fwrite(capture, "S\n");
            if (data_valid) begin
                $fwrite(capture, "D %04x\n", data_word ^ {15'd0, fault == 1});
                fault = 0;
            end
            if (commit) begin
                $fwrite(capture, "C %0d %0d\n", commit_desc[18:8], commit_removed);
                if (now - last_commit < 5) begin
                    $display("ERROR commits %0d cycles apart", now - last_commit);
                    errors <= errors + 1;
                end
                last_commit <= now;
                if (commit_desc[127:19] !== in_desc[127:19] || commit_desc[7:0] !== in_desc[7:0]) begin
                    $display("ERROR descriptor changed on its way");
                    errors <= errors + 1;
                end
            end
            if ({1'b0, frame_start} + {1'b0, data_valid} + {1'b0, commit} > 2'd1) begin
                $display("ERROR two outputs in one cycle");
                errors <= errors + 1;
            end
            if (feed_ready) begin
                if (feed_state)
                    $fwrite(capture, "F s %0d %0d %0d %0d %0d\n", feed_row, feed_column_before,
                            feed_pixels_before, feed_column_after, feed_pixels_after);
                if (feed_frame)
                    $fwrite(capture, "F f %0d %0d\n", feed_frame_before, feed_frame_after);
                if (feed_clear || feed_start || feed_freeze)
                    $fwrite(capture, "F m %0d %0d %0d\n", feed_clear, feed_start, feed_freeze);
            end

            // end: every item in, the actions taken and the stage quiet
            if (item_kind == 4'd15 && action_kind == 4'd15 && !action_pending &&
                !taken_valid && !data_valid && !commit && !feed_state && !feed_frame &&
                dut.queue_count == 5'd0 && dut.state == 4'd0)
                quiet <= quiet + 1;
            else
                quiet <= 0;
            if (quiet == 200 && !finished) begin
                finished <= 1'b1;
                $fwrite(capture, "T %0d %0d %0d %0d %0d %0d\n", removed_total, kept_total, done_slot,
                        list_length, order_error, active_bank);
                $fwrite(capture, "L %0d cycles lag, queue peak %0d, %0d host reads\n", lag_peak,
                        dut.queue_peak, reads_checked);
                $fclose(capture);
                if (lag_peak > max_lag)
                    $display("FAIL tb_pixel_mask lag, an item waited %0d cycles, more than %0d", lag_peak, max_lag);
                else
                    $display("PASS tb_pixel_mask lag");
                if (errors == 0)
                    $display("PASS tb_pixel_mask checks, 0 errors");
                else
                    $display("FAIL tb_pixel_mask checks, %0d errors", errors);
                $finish;
            end
            if (now > 100 * slot_cycles) begin
                $display("FAIL tb_pixel_mask, no end after %0d cycles (stage state %0d, queue %0d, head %h, rows left %0d, frame %0d of the items)",
                         now, dut.state, dut.queue_count, dut.head, dut.states_left, next_item);
                $finish;
            end
        end
    end

endmodule
