// Histogram bench: replays a case from histogram_case.py and logs every port event
`timescale 1ns / 1ps
module tb_hit_histogram;

    localparam integer ITEMS = 65536;
    localparam integer SCRIPT = 4096;

    reg clk_sensor = 1'b0;
    always #6.25 clk_sensor = !clk_sensor;

    reg rst_power = 1'b1;
    reg rst = 1'b1;

    reg         feed_state = 1'b0;
    reg  [9:0]  feed_row = 10'd0;
    reg  [10:0] feed_column_before = 11'd0;
    reg  [2:0]  feed_pixels_before = 3'd0;
    reg  [10:0] feed_column_after = 11'd0;
    reg  [2:0]  feed_pixels_after = 3'd0;
    reg         feed_frame = 1'b0;
    reg  [12:0] feed_frame_before = 13'd0;
    reg  [12:0] feed_frame_after = 13'd0;
    reg         feed_clear = 1'b0;
    reg         feed_start = 1'b0;
    reg         feed_freeze = 1'b0;
    wire        feed_ready;
    wire        clear_ready;
    reg  [1:0]  mode = 2'd0;
    reg         after_mask = 1'b0;
    wire        host_read;
    wire [8:0]  host_read_bin;
    wire        host_read_done;
    wire [31:0] host_read_data;
    wire        counting;
    wire [1:0]  mode_in_use;
    wire        after_in_use;
    wire [31:0] frames;

    hit_histogram dut (
        .clk_sensor(clk_sensor), .rst_power(rst_power), .rst(rst),
        .feed_state(feed_state), .feed_row(feed_row),
        .feed_column_before(feed_column_before), .feed_pixels_before(feed_pixels_before),
        .feed_column_after(feed_column_after), .feed_pixels_after(feed_pixels_after),
        .feed_frame(feed_frame), .feed_frame_before(feed_frame_before),
        .feed_frame_after(feed_frame_after),
        .feed_clear(feed_clear), .feed_start(feed_start), .feed_freeze(feed_freeze),
        .feed_ready(feed_ready), .clear_ready(clear_ready), .mode(mode), .after_mask(after_mask),
        .host_read(host_read), .host_read_bin(host_read_bin),
        .host_read_done(host_read_done), .host_read_data(host_read_data),
        .counting(counting), .mode_in_use(mode_in_use), .after_in_use(after_in_use),
        .frames(frames));

    reg [127:0] items [0:ITEMS-1];
    reg [63:0]  script [0:SCRIPT-1];
    reg [1023:0] path;
    integer log;
    integer seed;
    integer read_rate;
    integer cycle = 0;

    always @(posedge clk_sensor)
        cycle <= cycle + 1;

    // Feed. An item waits its gap in idle cycles after the one before was
    // taken, can set HIST_CONTROL and reset the unit first, and is then held
    // until feed_ready takes it. A clear is presented only with clear_ready,
    // as the mask stage does.
    integer    next_item = 0;
    integer    gap = -1;
    integer    reset_left = 0;
    reg        presenting = 1'b0;
    reg        reset_done = 1'b0;
    reg        reset_power_kind = 1'b0;
    reg        reset_read = 1'b0;
    reg [127:0] item;
    integer    clear_waits = 0;
    integer    clear_wait_run = 0;
    integer    power_waits = 0;
    reg        clear_taken_now = 1'b0;

    always @(posedge clk_sensor) begin
        if (dut.power_waiting)
            power_waits = power_waits + 1;
        reset_read <= 1'b0;
        if (reset_left > 0) begin
            reset_left = reset_left - 1;
            if (reset_left == 0) begin
                rst <= 1'b0;
                rst_power <= 1'b0;
                $fwrite(log, "X %0d %0s 0\n", cycle + 1, reset_power_kind ? "power" : "soft");
                reset_read <= item[15];
            end
        end else if (!rst && !rst_power) begin
            // clear_ready does not yet show a clear taken at this edge
            clear_taken_now = presenting && feed_ready && item[93];
            if (presenting && feed_ready) begin
                $fwrite(log, "T %0d %0d\n", cycle, next_item);
                next_item = next_item + 1;
                presenting = 1'b0;
                gap = -1;
            end
            if (!presenting && items[next_item][90] == 1'b0) begin
                item = items[next_item];
                if (gap < 0)
                    gap = item[127:96];
                if (gap > 0)
                    gap = gap - 1;
                else if (item[21:20] != 2'b00 && !reset_done) begin
                    // reset before this item
                    reset_power_kind = item[20];
                    rst <= 1'b1;
                    rst_power <= item[20];
                    reset_left = item[19:16];
                    reset_done = 1'b1;
                    $fwrite(log, "X %0d %0s 1\n", cycle + 1, item[20] ? "power" : "soft");
                end else if (item[93] && (!clear_ready || clear_taken_now)) begin
                    clear_waits = clear_waits + 1;
                    clear_wait_run = clear_wait_run + 1;
                    // A clear held for 100,000 cycles has outlasted any sweep,
                    // so the run ends here instead of at the time-out.
                    if (clear_wait_run == 100000) begin
                        $fwrite(log, "ERROR %0d clear_ready low for 100000 cycles, item %0d\n", cycle, next_item);
                        $fclose(log);
                        $finish;
                    end
                end else begin
                    clear_wait_run = 0;
                    reset_done = 1'b0;
                    presenting = 1'b1;
                    if (item[22]) begin
                        mode <= item[25:24];
                        after_mask <= item[23];
                        $fwrite(log, "H %0d %0d %0d\n", cycle + 1, item[25:24], item[23]);
                    end
                end
            end
        end
        if (rst || rst_power || reset_left > 0)
            presenting = 1'b0;
        feed_state <= presenting && item[95];
        feed_frame <= presenting && item[94];
        feed_clear <= presenting && item[93];
        feed_start <= presenting && item[92];
        feed_freeze <= presenting && item[91];
        feed_row <= item[89:80];
        feed_column_before <= item[79:69];
        feed_pixels_before <= item[68:66];
        feed_column_after <= item[65:55];
        feed_pixels_after <= item[54:52];
        feed_frame_before <= item[51:39];
        feed_frame_after <= item[38:26];
    end

    // host reads: the script's, a read in the first cycle after a reset, and background ones
    reg        script_read = 1'b0;
    reg  [8:0] script_bin = 9'd0;
    reg        background = 1'b0;
    reg        background_read = 1'b0;
    reg  [8:0] background_bin = 9'd0;
    reg  [8:0] reset_bin = 9'd0;
    integer    focus_first = 0;
    integer    focus_last = 511;
    reg        read_out = 1'b0;
    integer    read_cycle = 0;
    reg  [8:0] read_bin = 9'd0;
    assign host_read = script_read || background_read || reset_read;
    assign host_read_bin = script_read ? script_bin : reset_read ? reset_bin : background_bin;

    always @(posedge clk_sensor) begin
        background_read <= background && !rst && !rst_power && !host_read && !read_out &&
                           !host_read_done && ($random(seed) & 32'h7fffffff) % 100 < read_rate;
        background_bin <= focus_first + ($random(seed) & 32'h7fffffff) % (focus_last - focus_first + 1);
        reset_bin <= $random(seed);
    end

    // monitor
    reg [35:0] last_outputs = 36'hx;
    integer    unknown = 0;
    always @(posedge clk_sensor) begin
        if (host_read) begin
            $fwrite(log, "A %0d %0d\n", cycle, host_read_bin);
            read_cycle = cycle;
            read_bin = host_read_bin;
            read_out = 1'b1;
        end
        if (host_read_done && !rst_power) begin
            $fwrite(log, "R %0d %0d %08x %0d %0d\n", cycle, read_bin, host_read_data,
                    cycle - read_cycle, read_out);
            read_out = 1'b0;
        end
        if (!rst_power && !rst) begin
            if (^{counting, mode_in_use, after_in_use, frames, feed_ready, host_read_done} === 1'bx &&
                    unknown < 10) begin
                unknown = unknown + 1;
                $fwrite(log, "U %0d output unknown\n", cycle);
            end
            if ({counting, mode_in_use, after_in_use, frames} !== last_outputs)
                $fwrite(log, "O %0d %0d %0d %0d %0d\n", cycle, counting, mode_in_use, after_in_use,
                        frames);
            if (!feed_ready)
                $fwrite(log, "B %0d\n", cycle);
        end else if (feed_ready === 1'b1)
            $fwrite(log, "Y %0d\n", cycle);
        last_outputs = (rst_power || rst) ? 36'hx : {counting, mode_in_use, after_in_use, frames};
        if (rst && read_out) begin
            $fwrite(log, "Z %0d\n", cycle);
            read_out = 1'b0;
        end
    end

    // script
    integer pc;
    integer wait_count;
    integer bin;
    integer tries;
    reg [63:0] op;

    task read_bin_now(input [8:0] which);
        begin
            script_read <= 1'b1;
            script_bin <= which;
            @(posedge clk_sensor);
            script_read <= 1'b0;
            wait_count = 0;
            while (!host_read_done && wait_count < 64) begin
                @(posedge clk_sensor);
                wait_count = wait_count + 1;
            end
            if (!host_read_done)
                $fwrite(log, "ERROR %0d no answer to the read of bin %0d\n", cycle, which);
            @(posedge clk_sensor);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("read_rate=%d", read_rate)) read_rate = 0;
        if (!$value$plusargs("dir=%s", path)) begin
            $display("FAIL no +dir");
            $finish;
        end
        $readmemh({path, "/items.hex"}, items);
        $readmemh({path, "/script.hex"}, script);
        log = $fopen({path, "/capture.txt"}, "w");
        repeat (3) @(posedge clk_sensor);
        rst_power <= 1'b0;
        rst <= 1'b0;
        $fwrite(log, "X %0d power 0\n", cycle + 1);

        for (pc = 0; pc < SCRIPT; pc = pc + 1) begin
            op = script[pc];
            case (op[63:56])
                8'h01: repeat (op[31:0]) @(posedge clk_sensor);
                8'h02: while (next_item <= op[31:0]) @(posedge clk_sensor);
                8'h03: for (bin = op[40:32]; bin <= op[8:0]; bin = bin + 1)
                    read_bin_now(bin);
                8'h04: begin
                    // preload a bin with the current generation, read from a bin
                    // that the sweep has rewritten since the last clear
                    tries = 0;
                    while ((dut.bin_memory[op[40:32]][31:0] !== op[31:0] ||
                            dut.bin_memory[op[40:32]][35:32] !== dut.bin_memory[op[48:44]][35:32]) &&
                           tries < 4) begin
                        dut.bin_memory[op[40:32]] = {dut.bin_memory[op[48:44]][35:32], op[31:0]};
                        repeat (10) @(posedge clk_sensor);
                        tries = tries + 1;
                    end
                    if (tries == 4)
                        $fwrite(log, "ERROR preload of bin %0d did not hold\n", op[40:32]);
                    $fwrite(log, "V %0d %0d %0d\n", cycle, op[40:32], op[31:0]);
                end
                8'h05: begin
                    @(posedge clk_sensor);
                    background <= op[0];
                    if (!op[0])
                        repeat (16) @(posedge clk_sensor);
                end
                8'h06: begin
                    focus_first = op[40:32];
                    focus_last = op[8:0];
                end
                8'h0f: begin
                    wait_count = 0;
                    while (items[next_item][90] == 1'b0 && wait_count < 4000000) begin
                        @(posedge clk_sensor);
                        wait_count = wait_count + 1;
                    end
                    if (wait_count >= 4000000)
                        $fwrite(log, "ERROR %0d no end, item %0d\n", cycle, next_item);
                    background <= 1'b0;
                    repeat (200) @(posedge clk_sensor);
                    $fwrite(log, "W %0d %0d\n", clear_waits, power_waits);
                    $fwrite(log, "E %0d %0d %0d %0d %0d\n", cycle, counting, mode_in_use,
                            after_in_use, frames);
                    $fclose(log);
                    $display("DONE tb_hit_histogram");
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
