// Clock flags of the slots around a RUN clear in the last cycle of a slot, and
// a decoder's own clock_switch kept beside the slot's
`timescale 1ns / 1ps
module tb_slot_flags;

    localparam SLOT_CYCLES = 16;

    reg clk_sensor = 0;
    reg clk_core = 0;
    always #6.25 clk_sensor = !clk_sensor;
    always #5.3 clk_core = !clk_core;

    reg          rst_sensor = 1;
    reg          rst_core = 1;
    reg  [31:0]  slot_number = 0;
    reg  [13:0]  slot_cycle = 0;
    reg          timer_running = 0;
    reg          clock_switch_event = 0;
    reg  [15:0]  head_valid_in = 0;
    reg  [2047:0] head_desc_in = 0;
    wire [15:0]  head_valid_out;
    wire [2047:0] head_desc_out;

    slot_flags #(.SLOT_CYCLES(SLOT_CYCLES)) dut (
        .clk_sensor(clk_sensor), .rst_sensor(rst_sensor),
        .slot_number(slot_number), .slot_cycle(slot_cycle), .timer_running(timer_running),
        .local_clock(1'b0), .clock_switch_event(clock_switch_event),
        .clk_core(clk_core), .rst_core(rst_core),
        .head_valid_in(head_valid_in), .head_desc_in(head_desc_in),
        .head_valid_out(head_valid_out), .head_desc_out(head_desc_out));

    // the frame timer: one slot, then a stop that keeps the last cycle for one clock
    task run_slot;
        input [31:0] number;
        input        switch_in_slot;
        integer cycle;
        begin
            for (cycle = 0; cycle < SLOT_CYCLES; cycle = cycle + 1) begin
                @(posedge clk_sensor);
                timer_running <= 1'b1;
                slot_number <= number;
                slot_cycle <= cycle;
                clock_switch_event <= switch_in_slot && cycle == 5;
            end
        end
    endtask

    integer errors = 0;
    integer slot;

    task expect_switch;
        input [7:0] head_slot;
        input       frame_switch;
        input       switch;
        begin
            head_valid_in[0] = 1'b1;
            head_desc_in[39:32] = head_slot;
            head_desc_in[4] = frame_switch;
            #1;
            if (!head_valid_out[0] || head_desc_out[4] !== switch) begin
                $display("FAIL slot %0d: valid %b, clock_switch %b, expected %b", head_slot, head_valid_out[0],
                         head_desc_out[4], switch);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        repeat (4) @(posedge clk_sensor);
        rst_sensor = 0;
        rst_core = 0;
        for (slot = 0; slot < 5; slot = slot + 1)
            run_slot(slot, slot == 3);

        // stop right after the last cycle of slot 4
        @(posedge clk_sensor);
        timer_running <= 1'b0;
        @(posedge clk_sensor);
        slot_cycle <= 0;
        repeat (20) @(posedge clk_sensor);

        run_slot(5, 0);
        @(posedge clk_sensor);
        slot_cycle <= 0;
        slot_number <= 6;
        repeat (12) @(posedge clk_core);

        expect_switch(3, 1'b0, 1'b1);
        expect_switch(4, 1'b0, 1'b0);
        expect_switch(5, 1'b0, 1'b0);
        // a decoder's own flag on a frame that was arriving at a switch is kept
        expect_switch(2, 1'b1, 1'b1);
        expect_switch(4, 1'b1, 1'b1);
        if (errors == 0)
            $display("PASS tb_slot_flags");
        $finish;
    end

endmodule
