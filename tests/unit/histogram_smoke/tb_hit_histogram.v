// Smoke testbench of hit_histogram against a bin model in the bench
`timescale 1ns / 1ps

module tb_hit_histogram;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst_power = 1'b1;
    reg         rst = 1'b1;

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
    reg         host_read = 1'b0;
    reg  [8:0]  host_read_bin = 9'd0;
    wire        host_read_done;
    wire [31:0] host_read_data;
    wire        counting;
    wire [1:0]  mode_in_use;
    wire        after_in_use;
    wire [31:0] frames;

    hit_histogram dut (
        .clk_sensor(clk), .rst_power(rst_power), .rst(rst),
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

    // planted faults
    reg [8*24-1:0] fault;
    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (fault == "no_merge")
            force dut.merge = 1'b0;
        else if (fault == "no_sweep")
            force dut.load_sweep = 1'b0;
        else if (fault == "no_stale")
            force dut.stale = 1'b0;
        else if (fault == "no_split_wait")
            force dut.advance = 1'b0;
        else if (fault == "no_kill")
            force dut.kill = 1'b0;
        else if (fault != "none") begin
            $display("RESULT: FAIL unknown fault %0s", fault);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // model
    // ------------------------------------------------------------------
    reg [31:0] model_bin [0:511];
    reg [31:0] model_frames;
    reg        model_counting;
    reg [1:0]  model_mode;
    reg        model_after;
    integer    errors = 0;
    integer    checks = 0;
    integer    k;
    integer    cycle = 0;

    always @(posedge clk)
        cycle = cycle + 1;

    task model_reset;
        begin
            for (k = 0; k < 512; k = k + 1)
                model_bin[k] = 32'd0;
            model_frames = 32'd0;
            model_counting = 1'b0;
            model_mode = 2'd0;
            model_after = 1'b0;
        end
    endtask

    task model_add;
        input [8:0] bin;
        begin
            if (model_bin[bin] != 32'hFFFFFFFF)
                model_bin[bin] = model_bin[bin] + 32'd1;
        end
    endtask

    task model_take;
        integer pixel;
        integer column;
        integer count;
        integer pixels;
        begin
            if (feed_state && model_counting && model_mode != 2'd2 && feed_row <= 10'd575) begin
                column = model_after ? feed_column_after : feed_column_before;
                pixels = model_after ? feed_pixels_after : feed_pixels_before;
                for (pixel = 0; pixel < pixels; pixel = pixel + 1)
                    if (column + pixel <= 1151)
                        model_add(model_mode == 2'd0 ? (column + pixel) / 4 : feed_row / 2);
            end
            if (feed_frame && model_counting) begin
                model_frames = model_frames + 32'd1;
                if (model_mode == 2'd2) begin
                    count = model_after ? feed_frame_after : feed_frame_before;
                    model_add(count > 511 ? 9'd511 : count);
                end
            end
            if (feed_clear) begin
                for (k = 0; k < 512; k = k + 1)
                    model_bin[k] = 32'd0;
                model_frames = 32'd0;
                model_mode = mode[1] ? 2'd2 : mode;
                model_after = after_mask;
            end
            if (feed_freeze)
                model_counting = 1'b0;
            else if (feed_start)
                model_counting = 1'b1;
        end
    endtask

    // The bench drives on the falling edge and the model takes an item on the
    // rising edge at which feed_ready is high.
    reg item_valid = 1'b0;
    always @(posedge clk) begin
        if (item_valid && feed_ready)
            model_take;
    end

    // The settings follow the model after every edge. The frame count may
    // lag a counted frame by up to 64 cycles and must never run ahead.
    reg [31:0] model_frames_seen = 32'd0;
    integer    frames_lag = 0;
    integer    frames_lag_max = 0;

    always @(posedge clk) begin
        #1;
        if (model_frames != model_frames_seen)
            frames_lag = 0;
        else if (frames !== model_frames)
            frames_lag = frames_lag + 1;
        model_frames_seen = model_frames;
        if (frames === model_frames && frames_lag > frames_lag_max)
            frames_lag_max = frames_lag;
        if (frames === model_frames)
            frames_lag = 0;
        if (!rst_power && (counting !== model_counting || mode_in_use !== model_mode ||
                           after_in_use !== model_after || frames_lag > 64 ||
                           (frames > model_frames && model_frames != 32'd0) ||
                           frames + 32'd2 < model_frames)) begin
            errors = errors + 1;
            if (errors < 10)
                $display("ERROR settings at %0t: frames %0d/%0d counting %b/%b mode %0d/%0d after %b/%b",
                         $time, frames, model_frames, counting, model_counting,
                         mode_in_use, model_mode, after_in_use, model_after);
        end
    end

    // ------------------------------------------------------------------
    // host reads, each checked against the values the model's bin held
    // between the request and the answer
    // ------------------------------------------------------------------
    reg        read_busy = 1'b0;
    integer    read_cycle;
    reg [8:0]  read_target;
    reg [31:0] read_seen [0:63];
    integer    read_seen_count;
    integer    read_wait;
    reg        read_strict = 1'b1;
    integer    read_latency_max = 0;

    always @(posedge clk) begin
        #2;
        if (read_busy) begin
            if (read_seen_count < 64 && model_bin[read_target] != read_seen[read_seen_count - 1]) begin
                read_seen[read_seen_count] = model_bin[read_target];
                read_seen_count = read_seen_count + 1;
            end
            read_wait = read_wait + 1;
            if (read_wait > 8) begin
                errors = errors + 1;
                $display("ERROR read of bin %0d not answered", read_target);
                read_busy = 1'b0;
            end
        end
    end

    // The answer is taken in the cycle of host_read_done, which is the only
    // cycle the data is valid in.
    reg [31:0] answer_data;

    always @(posedge clk) begin
        if (host_read_done) begin
            answer_data = host_read_data;
            #3;
            if (!read_busy) begin
                errors = errors + 1;
                $display("ERROR answer without a request at %0t", $time);
            end else begin
                checks = checks + 1;
                if (cycle - read_cycle > read_latency_max)
                    read_latency_max = cycle - read_cycle;
                if (cycle - read_cycle > 6) begin
                    errors = errors + 1;
                    $display("ERROR read of bin %0d answered after %0d cycles", read_target,
                             cycle - read_cycle);
                end
                k = 0;
                while (k < read_seen_count && read_seen[k] != answer_data)
                    k = k + 1;
                if (k == read_seen_count && read_strict) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR read bin %0d at %0t: %0d, model %0d (%0d values seen)",
                                 read_target, $time, answer_data, model_bin[read_target],
                                 read_seen_count);
                end
                read_busy = 1'b0;
            end
        end
    end

    task request_read;
        input [8:0] bin;
        begin
            @(negedge clk);
            host_read = 1'b1;
            host_read_bin = bin;
            @(posedge clk);
            #2;
            read_busy = 1'b1;
            read_cycle = cycle;
            read_target = bin;
            read_seen[0] = model_bin[bin];
            read_seen_count = 1;
            read_wait = 0;
            @(negedge clk);
            host_read = 1'b0;
            host_read_bin = $random;
        end
    endtask

    task wait_read;
        begin
            while (read_busy)
                @(posedge clk);
            #3;
        end
    endtask

    task read_all;
        integer bin;
        begin
            for (bin = 0; bin < 512; bin = bin + 1) begin
                request_read(bin);
                wait_read;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // feed items, held until taken
    // ------------------------------------------------------------------
    integer seed = 1;

    task put_item;
        begin
            item_valid = 1'b1;
            @(posedge clk);
            while (!feed_ready)
                @(posedge clk);
            @(negedge clk);
            item_valid = 1'b0;
            feed_state = 1'b0;
            feed_frame = 1'b0;
            feed_clear = 1'b0;
            feed_start = 1'b0;
            feed_freeze = 1'b0;
            feed_row = $random(seed);
            feed_column_before = $random(seed);
            feed_column_after = $random(seed);
            feed_pixels_before = $random(seed);
            feed_pixels_after = $random(seed);
            feed_frame_before = $random(seed);
            feed_frame_after = $random(seed);
        end
    endtask

    // A state near a few hot columns, so one bin is often hit back to back.
    task put_state;
        input integer spread;
        integer column;
        begin
            column = ($random(seed) & 32'h7FFFFFFF) % spread;
            if (spread > 1100)
                column = ($random(seed) & 32'h7FFFFFFF) % 1160;
            feed_state = 1'b1;
            feed_row = (spread > 1100) ? ($random(seed) & 32'h7FFFFFFF) % 600 : 10'd100 + column[1:0];
            feed_column_before = (spread > 1100) ? column : 11'd1140 + column;
            feed_pixels_before = 3'd1 + (($random(seed) & 32'h7FFFFFFF) % 4);
            feed_column_after = feed_column_before + (($random(seed) & 32'h7FFFFFFF) % 2);
            feed_pixels_after = ($random(seed) & 32'h7FFFFFFF) % (feed_pixels_before + 1);
            if (($random(seed) & 32'h7) == 0) begin
                feed_start = 1'b1;
                feed_freeze = ($random(seed) & 32'h3) == 0;
            end
            put_item;
        end
    endtask

    // Frame descriptors come once a slot in the stream, so the random traffic
    // keeps them at least 40 cycles apart.
    integer last_frame = -100;

    task put_frame;
        begin
            while (cycle - last_frame < 40)
                put_state(12);
            last_frame = cycle;
            feed_frame = 1'b1;
            feed_frame_before = (($random(seed) & 32'h1) == 1) ? $random(seed) : ($random(seed) & 32'h1FF);
            feed_frame_after = feed_frame_before - (($random(seed) & 32'h7FFFFFFF) % 40);
            put_item;
        end
    endtask

    // A clear waits for clear_ready, as in the mask stage.
    task put_clear;
        input [1:0] new_mode;
        input       new_after;
        integer     waited;
        begin
            waited = 0;
            while (!clear_ready && waited < 100000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!clear_ready) begin
                $display("ERROR clear_ready low for 100000 cycles");
                $display("RESULT: FAIL, %0d errors", errors + 1);
                $finish;
            end
            mode = new_mode;
            after_mask = new_after;
            feed_clear = 1'b1;
            feed_start = 1'b1;
            put_item;
            @(negedge clk);
            mode = $random(seed);
            after_mask = $random(seed);
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    task check_all;
        input [8*24-1:0] label;
        integer bin;
        integer before;
        begin
            idle(8);
            before = errors;
            read_all;
            if (errors == before)
                $display("check %0s: every bin matches", label);
            else
                $display("check %0s: %0d mismatches", label, errors - before);
        end
    endtask

    // ------------------------------------------------------------------
    // tests
    // ------------------------------------------------------------------
    reg [8*16-1:0] test;
    integer round;
    integer step;
    integer reads_done;
    reg [8:0] sweep_first;
    integer sweep_steps;
    reg [511:0] sweep_visited;

    // traffic with host reads every few cycles, in parallel with the feed
    reg read_traffic = 1'b0;
    always begin
        @(negedge clk);
        if (read_traffic && !read_busy) begin
            idle(($random(seed) & 32'h7FFFFFFF) % 6);
            if (read_traffic && !read_busy)
                request_read(($random(seed) & 32'h1) ? 9'd285 + ($random(seed) & 32'h3) : $random(seed));
        end
    end

    task random_phase;
        input integer items;
        input integer spread;
        integer item;
        integer choice;
        begin
            for (item = 0; item < items; item = item + 1) begin
                choice = ($random(seed) & 32'h7FFFFFFF) % 100;
                if (choice < 85)
                    put_state(spread);
                else if (choice < 95)
                    put_frame;
                else if (choice < 97) begin
                    feed_freeze = 1'b1;
                    put_item;
                end else if (choice < 99) begin
                    feed_start = 1'b1;
                    put_item;
                end else
                    put_clear($random(seed), $random(seed));
                if ((($random(seed) & 32'h7FFFFFFF) % 4) == 0)
                    idle(($random(seed) & 32'h7FFFFFFF) % 5);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "random";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        model_reset;
        idle(10);
        rst_power = 1'b0;
        rst = 1'b0;
        idle(4);
        if ((^{feed_ready, host_read_done, counting, mode_in_use, after_in_use, frames}) === 1'bx) begin
            errors = errors + 1;
            $display("ERROR unknown output after reset");
        end

        if (test == "random") begin
            // every mode before and after the mask, with host reads meeting
            // the updates
            for (round = 0; round < 6; round = round + 1) begin
                put_clear(round % 3, round >= 3);
                read_traffic = 1'b1;
                random_phase(3000, 12);
                random_phase(3000, 2000);
                read_traffic = 1'b0;
                wait_read;
                check_all("random round");
            end
        end else if (test == "saturate") begin
            // bins preset close to the top saturate and stay there
            put_clear(2'd0, 1'b0);
            for (step = 0; step < 3; step = step + 1) begin
                dut.bin_memory[285 + step] = {dut.generation, 32'hFFFFFFF0 + 32'd6 * step[31:0]};
                model_bin[285 + step] = 32'hFFFFFFF0 + 32'd6 * step[31:0];
            end
            read_traffic = 1'b1;
            for (step = 0; step < 4000; step = step + 1)
                put_state(12);
            read_traffic = 1'b0;
            wait_read;
            check_all("saturate");
            for (step = 0; step < 3; step = step + 1)
                if (model_bin[285 + step] != 32'hFFFFFFFF) begin
                    errors = errors + 1;
                    $display("ERROR bin %0d did not reach saturation in the model", 285 + step);
                end
        end else if (test == "wrap") begin
            // a bin left alone keeps reading 0 over more clears than the
            // generation has values, with the feed busy in every slot
            put_clear(2'd1, 1'b0);
            for (step = 0; step < 40; step = step + 1)
                put_state(2000);
            check_all("wrap start");
            for (round = 0; round < 20; round = round + 1) begin
                put_clear(2'd0, 1'b0);
                read_traffic = 1'b1;
                random_phase(116, 12);
                read_traffic = 1'b0;
                wait_read;
                idle(1024 - 600);
            end
            check_all("wrap after 20 clears");
        end else if (test == "frames") begin
            // two frames back to back are both counted
            put_clear(2'd2, 1'b0);
            for (round = 0; round < 50; round = round + 1) begin
                last_frame = -100;
                put_frame;
                last_frame = -100;
                put_frame;
                idle(64 + ($random(seed) & 32'h7FFFFFFF) % 40);
            end
            idle(40);
            check_all("frames");
            if (model_frames != 32'd100 || frames != 32'd100) begin
                errors = errors + 1;
                $display("ERROR frame count %0d, model %0d, expected 100", frames, model_frames);
            end
        end else if (test == "sweep") begin
            // the sweep walks all 512 bins in 512 free cycles
            idle(8);
            sweep_visited = 512'd0;
            for (step = 0; step < 512; step = step + 1) begin
                @(posedge clk);
                #1;
                if (!dut.load_sweep) begin
                    errors = errors + 1;
                    $display("ERROR no sweep in a free cycle");
                end
                sweep_visited[dut.source_sweep] = 1'b1;
            end
            if (sweep_visited != {512{1'b1}}) begin
                errors = errors + 1;
                $display("ERROR the sweep missed bins in 512 cycles");
            end else
                $display("check sweep: 512 bins in 512 cycles");
            request_read(9'd3);
            wait_read;
        end else if (test == "resets") begin
            // soft resets keep everything, a power-up reset clears everything
            put_clear(2'd0, 1'b1);
            random_phase(2000, 2000);
            idle(8);
            @(negedge clk);
            rst = 1'b1;
            idle(5);
            rst = 1'b0;
            check_all("after soft reset");
            put_clear(2'd1, 1'b0);
            random_phase(2000, 2000);
            idle(8);
            @(negedge clk);
            rst_power = 1'b1;
            rst = 1'b1;
            idle(5);
            rst_power = 1'b0;
            rst = 1'b0;
            model_reset;
            check_all("after power-up reset");
            // a read in the first cycle after a reset ends is answered
            @(negedge clk);
            rst = 1'b1;
            idle(3);
            rst = 1'b0;
            request_read(9'd7);
            wait_read;
        end else begin
            $display("RESULT: FAIL unknown test %0s", test);
            $finish;
        end

        idle(20);
        $display("checked %0d reads, answered within %0d cycles, frame count lag up to %0d cycles",
                 checks, read_latency_max, frames_lag_max);
        if (errors == 0 && checks > 0)
            $display("RESULT: PASS %0s", test);
        else
            $display("RESULT: FAIL %0s, %0d errors", test, errors);
        $finish;
    end

endmodule
