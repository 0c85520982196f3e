// Frame timer: slot number and cycle in slot for the decoders, start pulse for the chips.
// It takes only the power-up reset of clk_sensor, so slot numbers run on
// through a soft reset of the domain.
module frame_timer #(
    parameter SLOT_CYCLES = 9216
) (
    input  wire        clk_sensor,
    input  wire        rst_power,
    input  wire        run,
    output reg  [31:0] slot_number,
    output reg  [13:0] slot_cycle,
    output reg         timer_running,
    output reg         start_pulse
);

    // run bit from the register block
    wire run_sync;
    sync_bits u_sync_run (.clk(clk_sensor), .rst(rst_power), .in(run), .out(run_sync));

    localparam [13:0] LAST_CYCLE = SLOT_CYCLES - 1;

    // A start after a stop begins at the next slot number, so slot numbers
    // never go back and the controller needs no re-basing.
    reg started;
    reg first_slot;

    always @(posedge clk_sensor or posedge rst_power) begin
        if (rst_power) begin
            slot_number <= 32'd0;
            slot_cycle <= 14'd0;
            timer_running <= 1'b0;
            start_pulse <= 1'b0;
            started <= 1'b0;
            first_slot <= 1'b0;
        end else if (!timer_running) begin
            slot_cycle <= 14'd0;
            timer_running <= run_sync;
            start_pulse <= run_sync;
            first_slot <= run_sync;
            if (run_sync) begin
                started <= 1'b1;
                if (started)
                    slot_number <= slot_number + 32'd1;
            end
        end else if (!run_sync) begin
            timer_running <= 1'b0;
            start_pulse <= 1'b0;
        end else begin
            if (slot_cycle == LAST_CYCLE) begin
                slot_cycle <= 14'd0;
                slot_number <= slot_number + 32'd1;
                first_slot <= 1'b0;
            end else
                slot_cycle <= slot_cycle + 14'd1;
            start_pulse <= first_slot && slot_cycle < 14'd3;
        end
    end

endmodule
