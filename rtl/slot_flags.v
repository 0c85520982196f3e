// Clock flags per slot for the alignment controller.
// The sensor side records, for every slot, whether the sensor clock source
// changed during it and whether the local clock was selected at its end, and
// hands the record to clk_core when the slot ends. Each head descriptor is
// held back until the record of its slot has arrived and is shown with that
// slot's flags, so every chip of an event carries the same flags whatever
// the time of its own commit. A decoder's own clock_switch, set on a frame
// that was being received at a switch of the next slot, is kept as well.
module slot_flags #(
    parameter SLOT_CYCLES = 9216
) (
    input  wire           clk_sensor,
    input  wire           rst_sensor,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]    slot_number,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [13:0]    slot_cycle,
    input  wire           timer_running,
    input  wire           local_clock,
    input  wire           clock_switch_event,

    input  wire           clk_core,
    input  wire           rst_core,
    input  wire [15:0]    head_valid_in,
    input  wire [2047:0]  head_desc_in,
    input  wire [207:0]   head_removed_in,
    output reg  [15:0]    head_valid_out,
    output reg  [2047:0]  head_desc_out,
    output wire [207:0]   head_removed_out
);

    // sensor side
    reg        switch_during;
    reg        running_seen;
    reg        ended_seen;
    reg [9:0]  record;
    reg        record_toggle;
    wire       slot_end = timer_running && slot_cycle == SLOT_CYCLES - 1;
    // A stop in the last cycle of a slot comes after that slot's record, which
    // must not be sent twice.
    wire       stopped = running_seen && !timer_running && !ended_seen;

    always @(posedge clk_sensor or posedge rst_sensor) begin
        if (rst_sensor) begin
            switch_during <= 1'b0;
            running_seen  <= 1'b0;
            ended_seen    <= 1'b0;
            record        <= 10'd0;
            record_toggle <= 1'b0;
        end else begin
            running_seen <= timer_running;
            ended_seen   <= slot_end;
            if (slot_end || stopped) begin
                record        <= {slot_number[7:0], switch_during | clock_switch_event, local_clock};
                record_toggle <= ~record_toggle;
                switch_during <= 1'b0;
            end else if (timer_running && clock_switch_event) begin
                switch_during <= 1'b1;
            end
        end
    end

    // core side: latest slot and the flags of it and the three before
    wire toggle_core;
    reg  toggle_seen;
    reg  [7:0]  latest_slot;
    reg         latest_valid;
    reg  [7:0]  flag_history;

    sync_bits u_sync_toggle (.clk(clk_core), .rst(rst_core), .in(record_toggle), .out(toggle_core));

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            toggle_seen  <= 1'b0;
            latest_slot  <= 8'd0;
            latest_valid <= 1'b0;
            flag_history <= 8'd0;
        end else begin
            toggle_seen <= toggle_core;
            // the record has been stable since before the toggle changed
            if (toggle_core != toggle_seen) begin
                latest_slot  <= record[9:2];
                latest_valid <= 1'b1;
                flag_history <= {flag_history[5:0], record[1:0]};
            end
        end
    end

    // the removed-pixel counts pass as they are
    assign head_removed_out = head_removed_in;

    // head descriptors with their slot's flags
    // Heads are never more than a few slots from the latest record, so the low
    // eight bits of the slot numbers are enough to order them.
    integer chip;
    reg [7:0]  head_slot;
    reg [7:0]  age;
    reg [1:0]  slot_flag;

    always @(*) begin
        head_desc_out = head_desc_in;
        head_valid_out = 16'd0;
        for (chip = 0; chip < 16; chip = chip + 1) begin
            head_slot = head_desc_in[128 * chip + 32 +: 8];
            age = latest_slot - head_slot;
            case (age)
                8'd0:    slot_flag = flag_history[1:0];
                8'd1:    slot_flag = flag_history[3:2];
                8'd2:    slot_flag = flag_history[5:4];
                8'd3:    slot_flag = flag_history[7:6];
                default: slot_flag = 2'b00;
            endcase
            head_valid_out[chip] = head_valid_in[chip] && latest_valid && !age[7];
            head_desc_out[128 * chip + 4] = slot_flag[1] | head_desc_in[128 * chip + 4];
            head_desc_out[128 * chip + 5] = slot_flag[0];
        end
    end

endmodule
