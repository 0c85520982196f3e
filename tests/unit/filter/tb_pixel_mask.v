// Mask stage bench: replays a case from filter_case.py and logs every port event
`timescale 1ns / 1ps
module tb_pixel_mask;

    parameter MAX_LEN = 570;

    localparam integer ITEMS = 32768;
    localparam integer SCRIPT = 4096;
    localparam integer IMAGES = 64;

    reg clk_sensor = 1'b0;
    reg clk_core = 1'b0;
    always #6.25 clk_sensor = !clk_sensor;
    always #6.1 clk_core = !clk_core;

    reg rst = 1'b1;
    reg rst_power = 1'b1;

    // case files
    reg [63:0]  items [0:ITEMS-1];
    reg [127:0] descs [0:ITEMS-1];
    reg [63:0]  script [0:SCRIPT-1];
    reg [31:0]  images [0:IMAGES*256-1];
    reg [31:0]  mirror [0:511];
    reg [1023:0] path;
    integer log;
    integer seed;
    integer slot_cycles;
    integer latency;
    integer refuse;
    integer read_rate;

    // stage ports
    reg          in_start = 1'b0;
    reg  [3:0]   in_start_slot = 4'd0;
    reg          in_valid = 1'b0;
    reg  [15:0]  in_word = 16'd0;
    reg          in_commit = 1'b0;
    reg  [127:0] in_desc = 128'd0;
    wire         in_ready;
    reg  [31:0]  slot_number = 32'd0;
    reg          timer_running = 1'b1;
    reg          timer_stop = 1'b0;
    reg          action_new = 1'b0;
    reg  [3:0]   action_bits = 4'd0;
    reg  [31:0]  action_slot = 32'd0;
    reg          host_write = 1'b0;
    reg  [8:0]   host_write_addr = 9'd0;
    reg  [31:0]  host_write_data = 32'd0;
    reg          script_read = 1'b0;
    reg  [8:0]   script_address = 9'd0;
    reg          background_read = 1'b0;
    reg  [8:0]   background_address = 9'd0;
    wire         host_read = script_read || background_read;
    wire [8:0]   host_read_addr = script_read ? script_address : background_address;
    wire         host_read_done;
    wire [31:0]  host_read_data;
    reg          feed_ready = 1'b1;
    reg          clear_ready = 1'b1;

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

    pixel_mask #(.MAX_LEN(MAX_LEN)) dut (
        .clk_sensor(clk_sensor), .rst(rst), .rst_power(rst_power),
        .in_start(in_start), .in_start_slot(in_start_slot), .in_valid(in_valid),
        .in_word(in_word), .in_commit(in_commit), .in_desc(in_desc), .in_ready(in_ready),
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
        .feed_frame(feed_frame), .feed_frame_before(feed_frame_before),
        .feed_frame_after(feed_frame_after),
        .feed_clear(feed_clear), .feed_start(feed_start), .feed_freeze(feed_freeze),
        .feed_ready(feed_ready), .clear_ready(clear_ready)
    );

    // Frame timer. A stop holds the slot number, and a restart waits for a
    // slot boundary, so the slot number is always the cycle over slot_cycles.
    integer cycle = 0;
    always @(posedge clk_sensor) begin
        cycle <= cycle + 1;
        if (timer_running) begin
            if (timer_stop)
                timer_running <= 1'b0;
            else
                slot_number <= (cycle + 1) / slot_cycles;
        end else if (!timer_stop && (cycle + 1) % slot_cycles == 0) begin
            timer_running <= 1'b1;
            slot_number <= (cycle + 1) / slot_cycles;
        end
    end

    // Decoder stand-in. An item is taken in a cycle where in_ready is high and
    // its arrival time has come, and is presented on in_* latency cycles later.
    // After a stage reset the rest of the interrupted frame is skipped, as the
    // decoder loses it.
    integer next_item = 0;
    integer taken_cycle [0:ITEMS-1];
    reg [63:0] pipe_item [1:4];
    reg        pipe_valid [1:4];
    integer    pipe_index [1:4];
    reg        skipping = 1'b0;
    integer    stage;
    wire [63:0] head = items[next_item];
    wire [3:0]  head_kind = head[63:60];
    wire [27:0] head_arrival = head[59:32];
    reg  [63:0] shown;
    integer     shown_index;
    reg         shown_valid;
    reg         take;
    integer     last_commit = -100;

    always @(posedge clk_sensor) begin
        if (rst) begin
            for (stage = 1; stage <= 4; stage = stage + 1)
                pipe_valid[stage] <= 1'b0;
            in_start <= 1'b0;
            in_valid <= 1'b0;
            in_commit <= 1'b0;
            skipping <= 1'b1;
        end else begin
            take = 1'b0;
            if (skipping && head_kind != 4'd1 && head_kind != 4'd15) begin
                $fwrite(log, "K %0d %0d\n", cycle, next_item);
                next_item <= next_item + 1;
            end else if (in_ready && head_kind != 4'd15 && head_arrival <= cycle &&
                         (head_kind != 4'd3 || cycle - last_commit >= 5)) begin
                take = 1'b1;
                if (head_kind == 4'd3)
                    last_commit = cycle;
                skipping <= 1'b0;
                taken_cycle[next_item] = cycle;
                next_item <= next_item + 1;
            end else if (head_kind == 4'd1)
                skipping <= 1'b0;
            pipe_valid[1] <= take;
            pipe_item[1] <= head;
            pipe_index[1] <= next_item;
            for (stage = 2; stage <= 4; stage = stage + 1) begin
                pipe_valid[stage] <= pipe_valid[stage - 1];
                pipe_item[stage] <= pipe_item[stage - 1];
                pipe_index[stage] <= pipe_index[stage - 1];
            end

            // the item of this latency goes out on the next edge
            if (latency == 1) begin
                shown_valid = take; shown = head; shown_index = next_item;
            end else begin
                shown_valid = pipe_valid[latency - 1];
                shown = pipe_item[latency - 1];
                shown_index = pipe_index[latency - 1];
            end
            in_start <= shown_valid && shown[63:60] == 4'd1;
            in_valid <= shown_valid && shown[63:60] == 4'd2;
            in_commit <= shown_valid && shown[63:60] == 4'd3;
            in_start_slot <= shown_valid && shown[63:60] == 4'd1 ? shown[3:0] : $random(seed);
            in_word <= shown_valid && shown[63:60] == 4'd2 ? shown[15:0] : $random(seed);
            // the decoder's descriptor register holds until its next commit
            if (shown_valid && shown[63:60] == 4'd3)
                in_desc <= descs[shown[15:0]];
            if (shown_valid)
                $fwrite(log, "I %0d %0d %0d\n", cycle + 1, shown_index,
                        taken_cycle[shown_index] - shown[59:32]);
        end
    end

    // feed refusals
    always @(posedge clk_sensor)
        feed_ready <= ($random(seed) % 100 + 100) % 100 >= refuse;

    // port monitor
    reg [1:0]  last_pair = 2'bxx;
    reg [31:0] last_done = 32'hx;
    reg [7:0]  last_length = 8'hx;
    reg        last_error = 1'bx;
    reg [31:0] last_removed = 32'hx;
    reg [31:0] last_kept = 32'hx;
    reg        last_ready = 1'bx;
    reg        last_running = 1'bx;
    integer    read_cycle = 0;
    reg  [8:0] read_addr = 9'd0;
    reg        read_out = 1'b0;
    integer    unknown = 0;

    always @(posedge clk_sensor) begin
        if (!rst_power) begin
            if (^{frame_start, data_valid, commit, in_ready, action_pending, active_bank,
                  feed_state, feed_frame, feed_clear, feed_start, feed_freeze, host_read_done} === 1'bx &&
                    unknown < 10) begin
                unknown = unknown + 1;
                $fwrite(log, "U %0d control output unknown\n", cycle);
            end
            if (frame_start)
                $fwrite(log, "S %0d\n", cycle);
            if (data_valid)
                $fwrite(log, "D %0d %04x\n", cycle, data_word);
            if (commit)
                $fwrite(log, "C %0d %032x %0d\n", cycle, commit_desc, commit_removed);
            if (feed_ready && (feed_state || feed_frame || feed_clear || feed_start || feed_freeze))
                $fwrite(log, "F %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle,
                        feed_state, feed_state ? feed_row : 10'd0,
                        feed_state ? feed_column_before : 11'd0,
                        feed_state ? feed_pixels_before : 3'd0,
                        feed_state ? feed_column_after : 11'd0,
                        feed_state ? feed_pixels_after : 3'd0,
                        feed_frame, feed_frame ? feed_frame_before : 13'd0,
                        feed_frame ? feed_frame_after : 13'd0,
                        feed_clear, feed_start, feed_freeze);
            if ({action_pending, active_bank} !== last_pair)
                $fwrite(log, "P %0d %0d %0d\n", cycle, action_pending, active_bank);
            if (done_slot !== last_done || list_length !== last_length || order_error !== last_error)
                $fwrite(log, "Z %0d %0d %0d %0d\n", cycle, done_slot, list_length, order_error);
            if (removed_total !== last_removed || kept_total !== last_kept)
                $fwrite(log, "T %0d %0d %0d\n", cycle, removed_total, kept_total);
            if (in_ready !== last_ready)
                $fwrite(log, "Q %0d %0d\n", cycle, in_ready);
            if (timer_running !== last_running)
                $fwrite(log, "G %0d %0d %0d\n", cycle, timer_running, slot_number);
            if (action_new)
                $fwrite(log, "N %0d %0d %0d\n", cycle, action_bits, action_slot);
            if (host_read) begin
                read_cycle = cycle;
                read_addr = host_read_addr;
                read_out = 1'b1;
            end
            if (host_read_done) begin
                $fwrite(log, "R %0d %0d %08x %08x %0d %0d\n", cycle, read_addr, host_read_data,
                        mirror[read_addr], cycle - read_cycle, read_out);
                read_out = 1'b0;
            end
        end
        // everything is logged again after a power-up reset
        last_pair = rst_power ? 2'bxx : {action_pending, active_bank};
        last_done = rst_power ? 32'hx : done_slot;
        last_length = rst_power ? 8'hx : list_length;
        last_error = rst_power ? 1'bx : order_error;
        last_removed = rst_power ? 32'hx : removed_total;
        last_kept = rst_power ? 32'hx : kept_total;
        last_ready = rst_power ? 1'bx : in_ready;
        last_running = rst_power ? 1'bx : timer_running;
    end

    // background host reads
    reg background = 1'b0;
    always @(posedge clk_sensor) begin
        background_read <= background && !rst && !host_read && !read_out && !host_read_done &&
                           ($random(seed) & 32'h7fffffff) % 100 < read_rate;
        background_address <= $random(seed);
    end

    // script
    integer pc;
    integer word;
    integer wait_count;
    integer quiet;
    integer activity;
    reg [63:0] op;
    reg [8:0]  addr;

    task write_word(input [8:0] where, input [31:0] data);
        begin
            @(posedge clk_core);
            if (action_pending)
                $fwrite(log, "ERROR bench wrote while an action was pending\n");
            host_write <= 1'b1;
            host_write_addr <= where;
            host_write_data <= data;
            mirror[where] = data;
            @(posedge clk_core);
            host_write <= 1'b0;
        end
    endtask

    task read_word(input [8:0] where);
        begin
            script_read <= 1'b1;
            script_address <= where;
            @(posedge clk_sensor);
            script_read <= 1'b0;
            wait_count = 0;
            while (!host_read_done && wait_count < 64) begin
                @(posedge clk_sensor);
                wait_count = wait_count + 1;
            end
            if (!host_read_done)
                $fwrite(log, "ERROR %0d no answer to the read of word %0d\n", cycle, where);
            @(posedge clk_sensor);
        end
    endtask

    always @(posedge clk_sensor)
        activity <= frame_start || data_valid || commit || feed_state || feed_frame ||
                    feed_clear || feed_start || feed_freeze;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("slot_cycles=%d", slot_cycles)) slot_cycles = 1024;
        if (!$value$plusargs("latency=%d", latency)) latency = 2;
        if (!$value$plusargs("refuse=%d", refuse)) refuse = 0;
        if (!$value$plusargs("read_rate=%d", read_rate)) read_rate = 0;
        if (!$value$plusargs("dir=%s", path)) begin
            $display("FAIL no +dir");
            $finish;
        end
        $readmemh({path, "/items.hex"}, items);
        $readmemh({path, "/descs.hex"}, descs);
        $readmemh({path, "/script.hex"}, script);
        $readmemh({path, "/images.hex"}, images);
        log = $fopen({path, "/capture.txt"}, "w");
        for (word = 0; word < 512; word = word + 1)
            mirror[word] = 32'd0;

        repeat (3) @(posedge clk_sensor);
        rst_power <= 1'b0;
        repeat (3) @(posedge clk_sensor);
        rst <= 1'b0;
        $fwrite(log, "X %0d power 0\n", cycle);

        for (pc = 0; pc < SCRIPT; pc = pc + 1) begin
            op = script[pc];
            case (op[63:56])
                8'h01: while (cycle < op[31:0]) @(posedge clk_sensor);
                8'h02: begin
                    addr = op[41] ? {!active_bank, op[39:32]} : op[40:32];
                    write_word(addr, op[31:0]);
                    $fwrite(log, "W %0d %0d %08x\n", cycle, addr, op[31:0]);
                end
                8'h03: begin
                    @(posedge clk_sensor);
                    action_new <= 1'b1;
                    action_bits <= op[35:32];
                    action_slot <= op[36] ? slot_number + op[31:0] : op[31:0];
                    @(posedge clk_sensor);
                    action_new <= 1'b0;
                end
                8'h04: begin
                    wait_count = 0;
                    @(posedge clk_sensor);
                    while (action_pending && wait_count < 400000) begin
                        @(posedge clk_sensor);
                        wait_count = wait_count + 1;
                    end
                    if (action_pending)
                        $fwrite(log, "ERROR %0d action still pending\n", cycle);
                    repeat (4) @(posedge clk_sensor);
                end
                8'h05: read_word(op[41] ? {!active_bank, op[39:32]} : op[40:32]);
                8'h06: while (next_item <= op[31:0]) @(posedge clk_sensor);
                8'h07: begin
                    @(posedge clk_sensor);
                    rst <= 1'b1;
                    $fwrite(log, "X %0d soft 1\n", cycle + 1);
                    repeat (op[31:0]) @(posedge clk_sensor);
                    rst <= 1'b0;
                    $fwrite(log, "X %0d soft 0\n", cycle + 1);
                end
                8'h08: begin
                    @(posedge clk_sensor);
                    rst <= 1'b1;
                    rst_power <= 1'b1;
                    $fwrite(log, "X %0d power 1\n", cycle + 1);
                    repeat (op[31:0]) @(posedge clk_sensor);
                    rst_power <= 1'b0;
                    rst <= 1'b0;
                    $fwrite(log, "X %0d power 0\n", cycle + 1);
                end
                8'h09: for (word = 0; word < op[31:0]; word = word + 1)
                    read_word($random(seed));
                8'h0b: while (slot_number < op[31:0]) @(posedge clk_sensor);
                8'h0c: begin
                    // a whole image into the shadow bank, or into bank op[40] when op[41] is clear
                    addr = op[41] ? {!active_bank, 8'd0} : {op[40], 8'd0};
                    for (word = 0; word < 256; word = word + 1)
                        write_word(addr + word, images[op[15:0] * 256 + word]);
                    $fwrite(log, "L %0d %0d %0d\n", cycle, addr[8], op[15:0]);
                end
                8'h0d: begin
                    @(posedge clk_sensor);
                    background <= op[0];
                    if (!op[0])
                        repeat (16) @(posedge clk_sensor);
                end
                8'h10: timer_stop <= !op[0];
                8'h0e: $fwrite(log, "M %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, removed_total,
                               kept_total, done_slot, list_length, order_error, action_pending,
                               active_bank);
                8'h0f: begin
                    // wait for every item, then for a quiet stage
                    wait_count = 0;
                    while (items[next_item][63:60] != 4'd15 && wait_count < 2000000) begin
                        @(posedge clk_sensor);
                        wait_count = wait_count + 1;
                    end
                    quiet = 0;
                    while (quiet < 400 && wait_count < 2000000) begin
                        @(posedge clk_sensor);
                        quiet = activity ? 0 : quiet + 1;
                        wait_count = wait_count + 1;
                    end
                    if (wait_count >= 2000000)
                        $fwrite(log, "ERROR %0d no end, item %0d\n", cycle, next_item);
                    $fwrite(log, "M %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, removed_total,
                            kept_total, done_slot, list_length, order_error, action_pending,
                            active_bank);
                    $fwrite(log, "E %0d\n", cycle);
                    $fclose(log);
                    $display("DONE tb_pixel_mask");
                    $finish;
                end
                default: begin
                    $fwrite(log, "ERROR bad script op %h\n", op);
                    $fclose(log);
                    $finish;
                end
            endcase
        end
    end

endmodule
