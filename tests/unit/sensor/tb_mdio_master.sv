// MDIO master and PHY reset against a clause 22 PHY model
`timescale 1ns/1ps
module tb_mdio_master;

`include "check.vh"

    localparam C_FRAME_FORMAT  = 0;
    localparam C_MDC_TIMING    = 1;
    localparam C_MDIO_ON_FALL  = 2;
    localparam C_TURNAROUND    = 3;
    localparam C_READ_DATA     = 4;
    localparam C_REG_ACCESS    = 5;
    localparam C_DIVIDER_RULES = 6;
    localparam C_BUSY_DONE     = 7;
    localparam C_IGNORED_COUNT = 8;
    localparam C_PHY_RESET     = 9;
    localparam C_CORE_RESET    = 10;
    localparam C_RESET_ACCESS  = 11;

    localparam integer RESET_CYCLES = 3000;

    initial begin
        declare_check(C_FRAME_FORMAT,  "frame_format");
        declare_check(C_MDC_TIMING,    "mdc_timing");
        declare_check(C_MDIO_ON_FALL,  "mdio_on_fall");
        declare_check(C_TURNAROUND,    "turnaround");
        declare_check(C_READ_DATA,     "read_data");
        declare_check(C_REG_ACCESS,    "reg_access");
        declare_check(C_DIVIDER_RULES, "divider_rules");
        declare_check(C_BUSY_DONE,     "busy_done");
        declare_check(C_IGNORED_COUNT, "ignored_count");
        declare_check(C_PHY_RESET,     "phy_reset");
        declare_check(C_CORE_RESET,    "core_reset");
        declare_check(C_RESET_ACCESS,  "reset_first_access");
    end

    // register offsets from 0x0040
    localparam [2:0] MDIO_COMMAND   = 3'd0;
    localparam [2:0] MDIO_STATUS    = 3'd1;
    localparam [2:0] MDIO_READ_DATA = 3'd2;
    localparam [2:0] MDIO_DIVIDER   = 3'd3;
    localparam [2:0] PHY_RESET      = 3'd4;

    reg clk = 1'b0;
    always #6.25 clk = ~clk;

    reg     rst = 1'b1;
    reg     rst_power = 1'b1;
    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // PHY output delay after the MDC rise, 300 ns at most by the pin plan
    real phy_delay = 300.0;
    initial begin
        if (!$value$plusargs("phy_delay=%f", phy_delay))
            phy_delay = 300.0;
    end

    // fault flags
    reg f_mdio_flip, f_mdc_short, f_mdio_late, f_oe_hold, f_phy_slow, f_status_flip;
    reg f_divider_rdata, f_busy_mask, f_ignored_rdata, f_reset_early, f_reset_oe, f_drop_first;
    initial begin
        f_mdio_flip     = fault == "mdio_flip";
        f_mdc_short     = fault == "mdc_short";
        f_mdio_late     = fault == "mdio_late";
        f_oe_hold       = fault == "oe_hold";
        f_phy_slow      = fault == "phy_slow";
        f_status_flip   = fault == "status_flip";
        f_divider_rdata = fault == "divider_rdata";
        f_busy_mask     = fault == "busy_mask";
        f_ignored_rdata = fault == "ignored_rdata";
        f_reset_early   = fault == "reset_early";
        f_reset_oe      = fault == "reset_oe";
        f_drop_first    = fault == "drop_first_access";
        if (f_phy_slow)
            phy_delay = 410.0;
    end

    // bus
    reg        bus_req = 1'b0;
    reg        bus_write = 1'b0;
    reg  [2:0] bus_index = 3'd0;
    reg [26:0] bus_wdata = 27'd0;
    reg        swallow = 1'b0;
    wire       bus_ack;
    wire [31:0] bus_rdata;
    wire [1:0] bus_status;
    wire       mdc, mdio_out, mdio_oe, phy_rst_n;
    wire       mdio_pin;

    mdio_master #(.PHY_RESET_CYCLES(RESET_CYCLES)) dut (
        .clk(clk), .rst(rst), .rst_power(rst_power),
        .bus_req(bus_req & ~swallow), .bus_write(bus_write), .bus_index(bus_index),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_pin),
        .phy_rst_n(phy_rst_n));

    // frame bookkeeping shared by the PHY model and the monitor
    integer    rise_index = 64;
    reg        frame_is_read = 1'b0;
    reg [63:0] frame_bits = 64'd0;

    // what the board and the checks see
    reg mdc_delayed = 1'b0, out_delayed = 1'b1;
    always @(posedge clk) begin
        mdc_delayed <= mdc;
        out_delayed <= mdio_out;
    end
    integer reset_release_cycle = 0;
    wire mdc_seen = f_mdc_short ? (mdc & mdc_delayed) : mdc;
    wire out_seen = f_mdio_late ? out_delayed :
                    (f_mdio_flip && rise_index == 40) ? ~mdio_out : mdio_out;
    wire oe_seen = mdio_oe || (f_oe_hold && frame_is_read && rise_index == 46) ||
                   (f_reset_oe && rst);
    wire rst_n_seen = phy_rst_n ||
                      (f_reset_early && cycle >= reset_release_cycle + RESET_CYCLES - 8);

    reg [31:0] rdata_seen;
    reg [1:0]  status_seen;
    always @(*) begin
        rdata_seen = bus_rdata;
        status_seen = bus_status;
        if (bus_index == MDIO_STATUS && f_status_flip && bus_write)
            status_seen = bus_status ^ 2'd1;
        if (bus_index == MDIO_DIVIDER && f_divider_rdata)
            rdata_seen = bus_rdata ^ 32'd1;
        if (bus_index == MDIO_STATUS && f_busy_mask)
            rdata_seen[0] = 1'b0;
        if (bus_index == MDIO_STATUS && f_ignored_rdata)
            rdata_seen[15:8] = bus_rdata[15:8] + 8'd1;
    end

    // PHY model: answers at addresses 1 and 3, drives only after its output delay
    reg [15:0] phy_regs [0:31];
    reg        phy_drive = 1'b0;
    reg        phy_level = 1'b1;
    reg        phy_answers = 1'b0;
    integer    phy_index;
    initial begin
        for (phy_index = 0; phy_index < 32; phy_index = phy_index + 1)
            phy_regs[phy_index] = 16'h1000 + 16'h0101 * phy_index[15:0];
    end

    assign mdio_pin = oe_seen ? out_seen : phy_drive ? phy_level : 1'b1;

    always @(posedge mdc_seen) begin : phy_model
        reg [15:0] answer;
        if (rise_index < 64) begin
            frame_bits[63 - rise_index] = mdio_pin;
            if (oe_seen && rise_index >= 46)
                check_that(C_TURNAROUND, !frame_is_read,
                           $sformatf("MDIO driven by the master at rise %0d of a read", rise_index));
            if (rise_index == 45)
                phy_answers = rst_n_seen === 1'b1 && frame_bits[63:30] == {32'hFFFFFFFF, 2'b01} &&
                              (frame_bits[27:23] == 5'd1 || frame_bits[27:23] == 5'd3);
            answer = phy_regs[frame_bits[22:18]];
            if (phy_answers && frame_bits[29:28] == 2'b10) begin
                if (rise_index == 46) begin
                    phy_drive <= #(phy_delay) 1'b1;
                    phy_level <= #(phy_delay) 1'b0;
                end else if (rise_index >= 47 && rise_index < 63) begin
                    phy_level <= #(phy_delay) answer[62 - rise_index];
                end else if (rise_index == 63) begin
                    phy_drive <= #(phy_delay) 1'b0;
                end
            end
            if (phy_answers && frame_bits[29:28] == 2'b01 && rise_index == 63)
                phy_regs[frame_bits[22:18]] = {frame_bits[15:1], mdio_pin};
            rise_index = rise_index + 1;
        end
    end

    // pin monitor, sampled 1 ns after every clock edge
    integer divider = 17;
    integer level_cycles = 0;
    integer low_cycles = 0;
    integer fall_count = 0;
    integer frame_start_cycle = 0;
    integer frame_cycles = 0;
    reg     in_frame = 1'b0;
    reg     q_mdc = 1'b0, q_oe = 1'b0, q_out = 1'b1, q_rst_n = 1'b0;
    reg     monitor_on = 1'b0;

    always @(posedge clk) begin : pin_monitor
        reg rose, fell, moved;
        #1;
        rose  = mdc_seen && !q_mdc;
        fell  = !mdc_seen && q_mdc;
        moved = (oe_seen !== q_oe) || (oe_seen && out_seen !== q_out);
        if (monitor_on) begin
            if (!in_frame && dut.busy && !rst) begin
                in_frame = 1'b1;
                frame_start_cycle = cycle;
                fall_count = 0;
                level_cycles = 0;
            end else if (in_frame && moved && !rst) begin
                check_that(C_MDIO_ON_FALL, fell,
                           $sformatf("MDIO moved without an MDC fall after rise %0d", rise_index));
            end
            if (!in_frame || rst)
                check_that(C_MDC_TIMING, mdc_seen === 1'b0, "MDC not low between frames");
            if (in_frame && (rose || fell)) begin
                check_that(C_MDC_TIMING, level_cycles == divider,
                           $sformatf("MDC %s for %0d cycles, divider %0d", fell ? "high" : "low",
                                     level_cycles, divider));
                // 2.5 MHz at most with clk_core 100 ppm fast
                if (fell)
                    check_that(C_MDC_TIMING, (low_cycles + level_cycles) * 12.5 * 0.9999 >= 400.0,
                               $sformatf("MDC period of %0d cycles", low_cycles + level_cycles));
                else
                    low_cycles = level_cycles;
                level_cycles = 1;
            end else begin
                level_cycles = level_cycles + 1;
            end
            if (in_frame && fell) begin
                fall_count = fall_count + 1;
                if (fall_count == 64) begin
                    in_frame = 1'b0;
                    frame_cycles = cycle - frame_start_cycle;
                    check_that(C_MDIO_ON_FALL, !oe_seen, "MDIO still driven after the last fall");
                end
            end
            if (rst)
                in_frame = 1'b0;
            if (rst_n_seen !== q_rst_n && !rst_power)
                check_that(C_PHY_RESET, !rst_n_seen || cycle - reset_release_cycle >= RESET_CYCLES,
                           $sformatf("phy_rst_n high %0d cycles after the power-up reset",
                                     cycle - reset_release_cycle));
        end
        q_mdc = mdc_seen;
        q_oe = oe_seen;
        q_out = out_seen;
        q_rst_n = rst_n_seen;
    end

    // contention
    always @(posedge clk) begin
        #2;
        if (monitor_on && oe_seen && phy_drive)
            check_that(C_TURNAROUND, 1'b0, "MDIO driven by the master and the PHY");
    end

    // bus access, one at a time
    reg [31:0] last_rdata;
    reg [1:0]  last_status;
    reg        last_acked;

    task automatic bus_access(input bit write, input [2:0] index, input [26:0] wdata);
        integer wait_cycles;
        @(posedge clk);
        bus_req   <= 1'b1;
        bus_write <= write;
        bus_index <= index;
        bus_wdata <= wdata;
        @(posedge clk);
        bus_req <= 1'b0;
        last_acked = 1'b0;
        for (wait_cycles = 0; wait_cycles < 8 && !last_acked; wait_cycles = wait_cycles + 1) begin
            if (bus_ack === 1'b1) begin
                last_acked = 1'b1;
                last_rdata = rdata_seen;
                last_status = status_seen;
            end else begin
                @(posedge clk);
            end
        end
        if (!last_acked) begin
            last_rdata = 32'hxxxxxxxx;
            last_status = 2'bxx;
        end
    endtask

    task automatic expect_read(input integer id, input [2:0] index, input [31:0] value,
                               input string what);
        bus_access(1'b0, index, 27'd0);
        check_that(id, last_acked && last_status == 2'd0 && last_rdata === value,
                   $sformatf("%s: ack %0b status %0d data %h, expected %h", what, last_acked,
                             last_status, last_rdata, value));
    endtask

    task automatic expect_write(input integer id, input [2:0] index, input [26:0] value,
                                input [1:0] status, input string what);
        bus_access(1'b1, index, value);
        check_that(id, last_acked && last_status == status,
                   $sformatf("%s: ack %0b status %0d, expected %0d", what, last_acked, last_status,
                             status));
    endtask

    // one frame, with the status polled while it runs
    task automatic frame(input bit write, input [4:0] phy, input [4:0] register,
                         input [15:0] data);
        reg [63:0] expected;
        reg [16:0] expected_read;
        reg        answered;
        integer    start;
        integer    polls;
        answered = rst_n_seen && (phy == 5'd1 || phy == 5'd3);
        expected_read = answered ? {1'b1, phy_regs[register]} : {1'b0, 16'hFFFF};
        expected = {32'hFFFFFFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                    write ? {2'b10, data} : {1'b1, ~expected_read[16], expected_read[15:0]}};
        rise_index = 0;
        frame_is_read = !write;
        bus_access(1'b1, MDIO_COMMAND, {write, phy, register, data});
        start = cycle;
        check_that(C_REG_ACCESS, last_acked && last_status == 2'd0 && last_rdata == 32'd0,
                   $sformatf("command: ack %0b status %0d data %h", last_acked, last_status,
                             last_rdata));

        // busy from the command, done cleared
        bus_access(1'b0, MDIO_STATUS, 27'd0);
        check_that(C_BUSY_DONE, last_rdata[1:0] == 2'b01,
                   $sformatf("status %h just after the command", last_rdata));
        polls = 0;
        while (last_rdata[0] === 1'b1 && polls < 2000) begin
            repeat (20) @(posedge clk);
            bus_access(1'b0, MDIO_STATUS, 27'd0);
            polls = polls + 1;
        end
        check_that(C_BUSY_DONE, last_rdata[1:0] == 2'b10 && cycle - start >= 128 * divider &&
                                cycle - start <= 128 * divider + 30,
                   $sformatf("status %h %0d cycles after the command, frame %0d cycles", last_rdata,
                             cycle - start, 128 * divider));
        check_that(C_BUSY_DONE, frame_cycles == 128 * divider,
                   $sformatf("frame of %0d cycles at the pins, expected %0d", frame_cycles,
                             128 * divider));

        check_that(C_FRAME_FORMAT, rise_index == 64 && frame_bits === expected,
                   $sformatf("frame %h with %0d rises, expected %h", frame_bits, rise_index,
                             expected));
        if (!write)
            expect_read(C_READ_DATA, MDIO_READ_DATA, {15'd0, expected_read}, "read data");
        frame_is_read = 1'b0;
    endtask

    task automatic power_up;
        rst <= 1'b1;
        rst_power <= 1'b1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        rst_power <= 1'b0;
        reset_release_cycle = cycle + 1;
    endtask

    integer waited;
    initial begin
        repeat (3) @(posedge clk);
        monitor_on = 1'b1;
        power_up;

        // reset values, PHY held in reset
        expect_read(C_REG_ACCESS, MDIO_STATUS, 32'd4, "status after power-up");
        expect_read(C_REG_ACCESS, MDIO_READ_DATA, 32'd0, "read data after power-up");
        expect_read(C_DIVIDER_RULES, MDIO_DIVIDER, 32'd17, "divider after power-up");
        expect_read(C_REG_ACCESS, PHY_RESET, 32'd0, "PHY_RESET after power-up");
        expect_read(C_REG_ACCESS, MDIO_COMMAND, 32'd0, "command read");

        // a frame runs on the wires while the PHY is in reset, the pull-up answers
        frame(1'b0, 5'd1, 5'd2, 16'd0);
        check_that(C_PHY_RESET, rst_n_seen === 1'b0, "phy_rst_n high during the power-up hold");
        waited = 0;
        while (rst_n_seen !== 1'b1 && waited < 2 * RESET_CYCLES) begin
            @(posedge clk);
            waited = waited + 1;
        end
        check_that(C_PHY_RESET, cycle - reset_release_cycle <= RESET_CYCLES + 3,
                   $sformatf("phy_rst_n high %0d cycles after the power-up reset",
                             cycle - reset_release_cycle));
        expect_read(C_PHY_RESET, MDIO_STATUS, 32'd2, "status after the power-up hold");

        // register rules
        expect_write(C_REG_ACCESS, MDIO_STATUS, 27'h7FF_FFFF, 2'd3, "status write");
        expect_write(C_REG_ACCESS, MDIO_READ_DATA, 27'h7FF_FFFF, 2'd3, "read data write");
        expect_read(C_REG_ACCESS, MDIO_STATUS, 32'd2, "status after its write");
        expect_write(C_REG_ACCESS, 3'd5, 27'd1, 2'd1, "reserved write");
        bus_access(1'b0, 3'd7, 27'd0);
        check_that(C_REG_ACCESS, last_acked && last_status == 2'd1 && last_rdata == 32'd0,
                   $sformatf("reserved read: status %0d data %h", last_status, last_rdata));
        expect_write(C_DIVIDER_RULES, MDIO_DIVIDER, 27'd16, 2'd0, "divider 16");
        expect_read(C_DIVIDER_RULES, MDIO_DIVIDER, 32'd17, "divider below 17");
        expect_write(C_DIVIDER_RULES, MDIO_DIVIDER, 27'h100, 2'd0, "divider 256");
        expect_read(C_DIVIDER_RULES, MDIO_DIVIDER, 32'd17, "divider 256 takes bits 7:0");

        // frames at the fastest MDC
        frame(1'b1, 5'd1, 5'd0, 16'h8000);
        frame(1'b0, 5'd1, 5'd0, 16'd0);
        frame(1'b1, 5'd3, 5'd4, 16'hA5C3);
        frame(1'b0, 5'd3, 5'd4, 16'h1234);
        frame(1'b0, 5'd1, 5'd31, 16'd0);
        frame(1'b1, 5'd2, 5'd9, 16'h5555);
        frame(1'b0, 5'd2, 5'd9, 16'd0);
        frame(1'b0, 5'd3, 5'd17, 16'd0);

        // a slower MDC
        expect_write(C_DIVIDER_RULES, MDIO_DIVIDER, 27'd37, 2'd0, "divider 37");
        expect_read(C_DIVIDER_RULES, MDIO_DIVIDER, 32'd37, "divider 37");
        divider = 37;
        frame(1'b1, 5'd3, 5'd16, 16'h0F0F);
        frame(1'b0, 5'd3, 5'd16, 16'd0);

        // commands and divider writes while busy
        rise_index = 0;
        frame_is_read = 1'b1;
        bus_access(1'b1, MDIO_COMMAND, {1'b0, 5'd1, 5'd3, 16'd0});
        repeat (100) @(posedge clk);
        expect_write(C_IGNORED_COUNT, MDIO_COMMAND, {1'b1, 5'd1, 5'd3, 16'hFFFF}, 2'd0,
                     "command while busy");
        expect_write(C_IGNORED_COUNT, MDIO_COMMAND, {1'b0, 5'd3, 5'd3, 16'h0}, 2'd0,
                     "command while busy");
        expect_write(C_DIVIDER_RULES, MDIO_DIVIDER, 27'd16, 2'd0, "divider while busy");
        expect_read(C_DIVIDER_RULES, MDIO_DIVIDER, 32'd37, "divider write while busy");
        expect_read(C_IGNORED_COUNT, MDIO_STATUS, 32'h201, "two commands ignored");
        waited = 0;
        while (in_frame || waited < 10) begin
            @(posedge clk);
            waited = waited + 1;
        end
        check_that(C_IGNORED_COUNT, frame_bits[63:18] == {32'hFFFFFFFF, 4'b0110, 5'd1, 5'd3} &&
                                    phy_regs[3] == 16'h1303,
                   "a command while busy changed the frame");
        expect_read(C_IGNORED_COUNT, MDIO_READ_DATA, {15'd0, 1'b1, 16'h1303}, "read data");
        frame_is_read = 1'b0;

        // host-held PHY reset
        expect_write(C_PHY_RESET, PHY_RESET, 27'h7FF_FFFF, 2'd0, "PHY_RESET set");
        expect_read(C_PHY_RESET, PHY_RESET, 32'd1, "PHY_RESET");
        check_that(C_PHY_RESET, rst_n_seen === 1'b0, "phy_rst_n high with PHY_RESET set");
        expect_read(C_PHY_RESET, MDIO_STATUS, 32'h206, "status with PHY_RESET set");
        frame(1'b0, 5'd3, 5'd0, 16'd0);
        expect_write(C_PHY_RESET, PHY_RESET, 27'd0, 2'd0, "PHY_RESET clear");
        repeat (2) @(posedge clk);
        check_that(C_PHY_RESET, rst_n_seen === 1'b1, "phy_rst_n low with PHY_RESET clear");

        // clk_core reset in the middle of a write, then an access in its first cycle
        expect_write(C_PHY_RESET, PHY_RESET, 27'd1, 2'd0, "PHY_RESET set");
        rise_index = 0;
        bus_access(1'b1, MDIO_COMMAND, {1'b1, 5'd1, 5'd5, 16'h0001});
        repeat (30 * 2 * 37) @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
        #2;
        check_that(C_CORE_RESET, mdc_seen === 1'b0 && oe_seen === 1'b0,
                   "MDC not low or MDIO still driven in the clk_core reset");
        repeat (3) @(posedge clk);
        check_that(C_CORE_RESET, rst_n_seen === 1'b0, "clk_core reset moved phy_rst_n");
        bus_req   <= 1'b1;
        bus_write <= 1'b0;
        bus_index <= MDIO_DIVIDER;
        swallow   <= f_drop_first;
        rst       <= 1'b0;
        @(posedge clk);
        #1;
        check_that(C_RESET_ACCESS, bus_ack === 1'b1 && rdata_seen == 32'd37 &&
                                   status_seen == 2'd0,
                   $sformatf("access in the first cycle after the reset: ack %0b data %h",
                             bus_ack, rdata_seen));
        bus_req <= 1'b0;
        swallow <= 1'b0;
        expect_read(C_CORE_RESET, MDIO_STATUS, 32'd4, "status after the clk_core reset");
        expect_read(C_CORE_RESET, MDIO_READ_DATA, 32'd0, "read data after the clk_core reset");
        expect_read(C_CORE_RESET, PHY_RESET, 32'd1, "PHY_RESET after the clk_core reset");
        expect_write(C_PHY_RESET, PHY_RESET, 27'd0, 2'd0, "PHY_RESET clear");
        repeat (2) @(posedge clk);
        check_that(C_CORE_RESET, rst_n_seen === 1'b1 && mdc_seen === 1'b0 && oe_seen === 1'b0,
                   "pins after the clk_core reset");
        frame(1'b1, 5'd1, 5'd5, 16'hC001);
        frame(1'b0, 5'd1, 5'd5, 16'd0);

        // power-up reset in the middle of a frame, then an access in its first cycle
        expect_write(C_PHY_RESET, PHY_RESET, 27'd1, 2'd0, "PHY_RESET set");
        rise_index = 0;
        bus_access(1'b1, MDIO_COMMAND, {1'b1, 5'd1, 5'd6, 16'h0FF0});
        repeat (20 * 2 * 37) @(posedge clk);
        rst <= 1'b1;
        rst_power <= 1'b1;
        @(posedge clk);
        #2;
        check_that(C_CORE_RESET, mdc_seen === 1'b0 && oe_seen === 1'b0,
                   "MDC not low or MDIO still driven in the power-up reset");
        check_that(C_PHY_RESET, rst_n_seen === 1'b0, "phy_rst_n high in the power-up reset");
        repeat (3) @(posedge clk);
        bus_req   <= 1'b1;
        bus_write <= 1'b0;
        bus_index <= MDIO_DIVIDER;
        swallow   <= f_drop_first;
        rst       <= 1'b0;
        rst_power <= 1'b0;
        reset_release_cycle = cycle + 1;
        divider = 17;
        @(posedge clk);
        #1;
        check_that(C_RESET_ACCESS, bus_ack === 1'b1 && rdata_seen == 32'd17 &&
                                   status_seen == 2'd0,
                   $sformatf("access in the first cycle after the power-up reset: ack %0b data %h",
                             bus_ack, rdata_seen));
        bus_req <= 1'b0;
        swallow <= 1'b0;
        expect_read(C_PHY_RESET, PHY_RESET, 32'd0, "PHY_RESET after the power-up reset");
        expect_read(C_PHY_RESET, MDIO_STATUS, 32'd4, "status after the power-up reset");
        waited = 0;
        while (rst_n_seen !== 1'b1 && waited < 2 * RESET_CYCLES) begin
            @(posedge clk);
            waited = waited + 1;
        end
        check_that(C_PHY_RESET, cycle - reset_release_cycle <= RESET_CYCLES + 3,
                   $sformatf("phy_rst_n high %0d cycles after the second power-up reset",
                             cycle - reset_release_cycle));
        frame(1'b0, 5'd1, 5'd6, 16'd0);

        report_checks;
    end

    initial begin
        #20_000_000;
        $display("ERROR time-out");
        report_checks;
    end

endmodule
