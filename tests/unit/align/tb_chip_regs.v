// Per-chip register window: records, ENABLE, reserved offsets and the
// clk_sensor handshake with a stopped clock and a domain reset
`timescale 1ns/1ps
module tb_chip_regs;

    reg clk_core = 1'b0;
    reg clk_sensor = 1'b0;
    reg sensor_running = 1'b1;
    always #6.25 clk_core = ~clk_core;
    always #6.17 if (sensor_running) clk_sensor = ~clk_sensor;

    reg rst_core_power = 1'b1;
    reg rst_core = 1'b1;
    reg rst_sensor_power = 1'b1;
    reg sensor_in_reset = 1'b0;

    reg         bus_req = 1'b0;
    reg         bus_write = 1'b0;
    reg  [7:0]  bus_index = 8'd0;
    reg         bus_wdata_bit = 1'b0;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    reg         record_valid = 1'b0;
    reg  [3:0]  record_chip = 4'd0;
    reg  [1:0]  record_state = 2'd0;
    reg         record_cand_valid = 1'b0;
    reg  [3:0]  record_reason = 4'd0;
    reg  [3:0]  record_flags = 4'd0;
    reg  [31:0] record_offset = 32'd0;
    reg  [31:0] record_cand = 32'd0;
    reg  [31:0] record_status = 32'd0;
    reg  [31:0] record_counter = 32'd0;
    reg  [31:0] record_slot = 32'd0;

    reg  [15:0] chip_enable = 16'hFFFF;
    wire [15:0] enable_write;
    wire        enable_value;

    reg  [31:0]  lane_locked = 32'd0;
    reg  [63:0]  lane_phase = 64'd0;
    reg  [15:0]  decoder_tracking = 16'd0;
    reg  [447:0] window_centres = 448'd0;
    reg  [175:0] lines_used = 176'd0;
    reg  [127:0] desc_used = 128'd0;

    chip_regs dut (
        .clk_core(clk_core), .rst_core(rst_core), .rst_core_power(rst_core_power),
        .clk_sensor(clk_sensor), .rst_sensor_power(rst_sensor_power),
        .sensor_in_reset(sensor_in_reset),
        .bus_req(bus_req), .bus_write(bus_write), .bus_index(bus_index),
        .bus_wdata_bit(bus_wdata_bit),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .record_valid(record_valid), .record_chip(record_chip), .record_state(record_state),
        .record_cand_valid(record_cand_valid), .record_reason(record_reason),
        .record_flags(record_flags), .record_offset(record_offset), .record_cand(record_cand),
        .record_status(record_status), .record_counter(record_counter),
        .record_slot(record_slot),
        .chip_enable(chip_enable), .enable_write(enable_write), .enable_value(enable_value),
        .lane_locked(lane_locked), .lane_phase(lane_phase), .decoder_tracking(decoder_tracking),
        .window_centres(window_centres), .lines_used(lines_used), .desc_used(desc_used));

    // global register storage of the enables
    integer bit_index;
    always @(posedge clk_core)
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
            if (enable_write[bit_index])
                chip_enable[bit_index] <= enable_value;

    integer errors = 0;
    integer checks = 0;
    reg [31:0] got_data;
    reg [1:0]  got_status;
    integer    got_cycles;

    task expect_value(input [255:0] what, input [1:0] status, input [31:0] data);
        begin
            checks = checks + 1;
            if (got_status !== status || got_data !== data) begin
                errors = errors + 1;
                $display("ERROR %0s: status %0d data %h, expected %0d %h", what, got_status,
                         got_data, status, data);
            end
        end
    endtask

    // one bus operation, answered within 63 cycles as the register engine waits
    task access(input [3:0] chip, input [3:0] offset, input write, input wbit);
        begin
            @(posedge clk_core);
            bus_req       <= 1'b1;
            bus_write     <= write;
            bus_index     <= {chip, offset};
            bus_wdata_bit <= wbit;
            @(posedge clk_core);
            bus_req    <= 1'b0;
            got_cycles = 1;
            while (!bus_ack && got_cycles < 64) begin
                @(posedge clk_core);
                got_cycles = got_cycles + 1;
            end
            got_data   = bus_ack ? bus_rdata : 32'hDEAD_DEAD;
            got_status = bus_ack ? bus_status : 2'bxx;
            checks = checks + 1;
            if (!bus_ack || got_cycles > 32) begin
                errors = errors + 1;
                $display("ERROR chip %0d offset %0d: answered after %0d cycles", chip, offset,
                         got_cycles);
            end
        end
    endtask

    task classify(input [3:0] chip, input [1:0] state, input cand_valid, input [3:0] reason,
                  input [3:0] flags, input [31:0] seed);
        begin
            @(posedge clk_core);
            record_valid      <= 1'b1;
            record_chip       <= chip;
            record_state      <= state;
            record_cand_valid <= cand_valid;
            record_reason     <= reason;
            record_flags      <= flags;
            record_offset     <= seed + 1;
            record_cand       <= seed + 2;
            record_status     <= seed + 3;
            record_counter    <= seed + 4;
            record_slot       <= seed + 5;
            @(posedge clk_core);
            record_valid <= 1'b0;
        end
    endtask

    task set_sensor(input [3:0] chip, input [31:0] seed);
        begin
            lane_locked[2*chip +: 2]      = seed[1:0];
            lane_phase[4*chip +: 4]       = seed[5:2];
            decoder_tracking[chip]        = seed[6];
            window_centres[28*chip +: 28] = seed[27:0] ^ 28'h5A5A5A5;
            lines_used[11*chip +: 11]     = seed[18:8];
            desc_used[8*chip +: 8]        = seed[31:24];
        end
    endtask

    function [31:0] lane_word(input [3:0] chip);
        lane_word = {23'd0, decoder_tracking[chip], 2'd0, lane_phase[4*chip+2 +: 2],
                     lane_phase[4*chip +: 2], lane_locked[2*chip+1], lane_locked[2*chip]};
    endfunction

    function [31:0] centre_word(input [3:0] chip);
        centre_word = decoder_tracking[chip] ?
                      {2'd0, window_centres[28*chip+14 +: 14], 2'd0, window_centres[28*chip +: 14]} :
                      32'd0;
    endfunction

    function [31:0] buffer_word(input [3:0] chip);
        buffer_word = {8'd0, desc_used[8*chip +: 8], 5'd0, lines_used[11*chip +: 11]};
    endfunction

    integer chip;
    integer round;
    integer slowest = 0;
    integer stop_delay;

    initial begin
        repeat (5) @(posedge clk_core);
        rst_core_power = 1'b0;
        rst_sensor_power = 1'b0;
        rst_core = 1'b0;
        repeat (5) @(posedge clk_core);

        // never classified, reserved, ENABLE at reset
        access(4'd3, 4'd0, 1'b0, 1'b0);
        expect_value("CHIP_STATE before any record", 2'd0, 32'd0);
        access(4'd3, 4'd5, 1'b0, 1'b0);
        expect_value("LAST_SLOT before any record", 2'd0, 32'd0);
        access(4'd3, 4'd12, 1'b0, 1'b0);
        expect_value("reserved read", 2'd1, 32'd0);
        access(4'd3, 4'd15, 1'b1, 1'b1);
        expect_value("reserved write", 2'd1, 32'd0);
        access(4'd5, 4'd9, 1'b0, 1'b0);
        expect_value("ENABLE at reset", 2'd0, 32'd1);

        // records
        classify(4'd3, 2'd1, 1'b1, 4'd4, 4'b1010, 32'h1000_0000);
        classify(4'd9, 2'd2, 1'b0, 4'd6, 4'b0001, 32'h2000_0000);
        access(4'd3, 4'd0, 1'b0, 1'b0);
        expect_value("CHIP_STATE chip 3", 2'd0, 32'h0000_0A45);
        access(4'd3, 4'd1, 1'b0, 1'b0);
        expect_value("COUNTER_OFFSET chip 3", 2'd0, 32'h1000_0001);
        access(4'd3, 4'd2, 1'b0, 1'b0);
        expect_value("CANDIDATE chip 3", 2'd0, 32'h1000_0002);
        access(4'd3, 4'd3, 1'b0, 1'b0);
        expect_value("LAST_STATUS chip 3", 2'd0, 32'h1000_0003);
        access(4'd3, 4'd4, 1'b0, 1'b0);
        expect_value("LAST_COUNTER chip 3", 2'd0, 32'h1000_0004);
        access(4'd3, 4'd5, 1'b0, 1'b0);
        expect_value("LAST_SLOT chip 3", 2'd0, 32'h1000_0005);
        access(4'd9, 4'd0, 1'b0, 1'b0);
        expect_value("CHIP_STATE chip 9", 2'd0, 32'h0000_0162);
        access(4'd9, 4'd4, 1'b1, 1'b0);
        expect_value("write to LAST_COUNTER", 2'd3, 32'h2000_0004);
        access(4'd9, 4'd4, 1'b0, 1'b0);
        expect_value("LAST_COUNTER after the write", 2'd0, 32'h2000_0004);

        // ENABLE is the CHIP_ENABLE bit
        access(4'd5, 4'd9, 1'b1, 1'b0);
        expect_value("ENABLE write 0", 2'd0, 32'd0);
        access(4'd5, 4'd9, 1'b0, 1'b0);
        expect_value("ENABLE read back", 2'd0, 32'd0);
        checks = checks + 1;
        if (chip_enable !== 16'hFFDF) begin
            errors = errors + 1;
            $display("ERROR CHIP_ENABLE %h after ENABLE write", chip_enable);
        end
        chip_enable[5] = 1'b1;
        access(4'd5, 4'd9, 1'b0, 1'b0);
        expect_value("ENABLE after a CHIP_ENABLE write", 2'd0, 32'd1);

        // clk_core reset returns the records to zero
        @(posedge clk_core);
        rst_core = 1'b1;
        repeat (3) @(posedge clk_core);
        rst_core = 1'b0;
        repeat (3) @(posedge clk_core);
        access(4'd3, 4'd1, 1'b0, 1'b0);
        expect_value("COUNTER_OFFSET after a clk_core reset", 2'd0, 32'd0);

        // clk_sensor registers
        for (chip = 0; chip < 16; chip = chip + 1)
            set_sensor(chip, $random);
        decoder_tracking[7] = 1'b1;
        decoder_tracking[2] = 1'b0;
        access(4'd7, 4'd6, 1'b0, 1'b0);
        expect_value("LANE_STATUS chip 7", 2'd0, lane_word(7));
        access(4'd7, 4'd7, 1'b0, 1'b0);
        expect_value("WINDOW_CENTRES chip 7", 2'd0, centre_word(7));
        access(4'd7, 4'd8, 1'b0, 1'b0);
        expect_value("BUFFER_USE chip 7", 2'd0, buffer_word(7));
        access(4'd2, 4'd7, 1'b0, 1'b0);
        expect_value("WINDOW_CENTRES while acquiring", 2'd0, 32'd0);
        access(4'd2, 4'd8, 1'b1, 1'b0);
        expect_value("write to BUFFER_USE", 2'd3, 32'd0);

        for (round = 0; round < 48; round = round + 1) begin
            chip = $random & 15;
            access(chip, 4'd6 + (round % 3), 1'b0, 1'b0);
            if (got_cycles > slowest)
                slowest = got_cycles;
            expect_value("clk_sensor read", 2'd0,
                         (round % 3) == 0 ? lane_word(chip) :
                         (round % 3) == 1 ? centre_word(chip) : buffer_word(chip));
        end

        // domain reset seen in clk_core
        sensor_in_reset = 1'b1;
        access(4'd7, 4'd8, 1'b0, 1'b0);
        expect_value("BUFFER_USE in reset", 2'd2, 32'd0);
        sensor_in_reset = 1'b0;

        // stopped sensor clock, stopped at every point of a handshake
        for (round = 0; round < 40; round = round + 1) begin
            stop_delay = round % 20;
            fork
                access(4'd1, 4'd8, 1'b0, 1'b0);
                begin
                    repeat (stop_delay) @(posedge clk_core);
                    #(round % 7);
                    sensor_running = 1'b0;
                end
            join
            checks = checks + 1;
            if (!(got_status === 2'd2 && got_data === 32'd0) &&
                !(got_status === 2'd0 && got_data === buffer_word(1))) begin
                errors = errors + 1;
                $display("ERROR stop round %0d: status %0d data %h", round, got_status, got_data);
            end
            access(4'd4, 4'd6, 1'b0, 1'b0);
            expect_value("read while stopped", 2'd2, 32'd0);
            set_sensor(1, $random);
            set_sensor(11, $random);
            repeat (round % 50) @(posedge clk_core);
            sensor_running = 1'b1;
            access(4'd11, 4'd8, 1'b0, 1'b0);
            expect_value("read after the restart", 2'd0, buffer_word(11));
            access(4'd1, 4'd8, 1'b0, 1'b0);
            expect_value("second read after the restart", 2'd0, buffer_word(1));
        end

        $display("tb_chip_regs: %0d checks, %0d errors, clk_sensor reads in at most %0d cycles",
                 checks, errors, slowest);
        if (errors == 0)
            $display("PASS tb_chip_regs");
        else
            $display("FAIL tb_chip_regs");
        $finish;
    end

endmodule
