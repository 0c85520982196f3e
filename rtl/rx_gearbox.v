// Lane gearbox: two IDDR samples per clk_sample cycle to four per clk_sensor cycle.
// The holding register is written only at the clk_sample edges that fall in the
// middle of a clk_sensor period, so clk_sensor samples it with half a period of
// margin on either side. The middle edges are found from a clk_sensor toggle seen
// through a synchronizer; four disagreeing sightings in a row move the write phase
// by one clk_sample cycle, which never writes in two consecutive cycles. The first
// sighting after clk_sensor has stopped (a clock switch) sets the phase at once.
module rx_gearbox (
    input  wire       clk_sample,
    input  wire       rst_sample,
    input  wire       clk_sensor,
    input  wire       rst_sensor,
    input  wire [1:0] sample_in,
    output reg  [3:0] samples
);

    // clk_sensor toggle
    reg sensor_toggle;
    always @(posedge clk_sensor or posedge rst_sensor) begin
        if (rst_sensor)
            sensor_toggle <= 1'b0;
        else
            sensor_toggle <= ~sensor_toggle;
    end

    wire toggle_seen;
    sync_bits u_sync_toggle (
        .clk(clk_sample), .rst(rst_sample), .in(sensor_toggle), .out(toggle_seen));

    // write phase
    // toggle_change is high in the clk_sample cycles that start at a clk_sensor
    // edge. write_half must be high in those cycles, so the write lands on the
    // edge in the middle of the clk_sensor period.
    reg       toggle_last;
    reg       write_half;
    reg [1:0] disagree;
    reg [1:0] quiet;
    reg [1:0] pair_prev;
    reg [3:0] held;

    // A running clk_sensor shows a change every second cycle, so three quiet
    // cycles mean it stopped. Without the early slip the lane would read half a
    // bit off for four cycles after a switch and could lose a bit.
    wire toggle_change = toggle_seen ^ toggle_last;
    wire restart = quiet == 2'd3;
    wire slip = toggle_change && !write_half && (disagree == 2'd3 || restart);

    always @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            toggle_last <= 1'b0;
            write_half  <= 1'b0;
            disagree    <= 2'd0;
            quiet       <= 2'd0;
            pair_prev   <= 2'b00;
            held        <= 4'b0000;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_change)
                disagree <= (write_half || slip) ? 2'd0 : disagree + 2'd1;
            if (toggle_change)
                quiet <= 2'd0;
            else if (!restart)
                quiet <= quiet + 2'd1;
            write_half <= slip ? write_half : ~write_half;
            pair_prev <= sample_in;
            if (write_half)
                held <= {sample_in, pair_prev};
        end
    end

    // clk_sensor capture, multicycle from held
    always @(posedge clk_sensor or posedge rst_sensor) begin
        if (rst_sensor)
            samples <= 4'b0000;
        else
            samples <= held;
    end

`ifndef SYNTHESIS
    // Transfer check: held must never be written at a clk_sample edge that is
    // also a clk_sensor edge. Both clocks must rise in the same time step, as
    // they do in hardware. A violation is reported only if no disagreeing
    // toggle sighting follows within 8 cycles, because after a clock switch
    // the write phase is wrong until the gearbox has slipped.
    integer sensor_edges;
    integer sensor_edges_seen;
    reg [3:0] held_before;
    reg [7:0] violation_age;

    always @(posedge clk_sensor or posedge rst_sensor) begin
        if (rst_sensor)
            sensor_edges <= 0;
        else
            sensor_edges <= sensor_edges + 1;
    end

    always @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            sensor_edges_seen <= 0;
            held_before <= 4'b0000;
            violation_age <= 8'd0;
        end else begin
            sensor_edges_seen <= sensor_edges;
            held_before <= held;
            if (toggle_change && !write_half)
                violation_age <= 8'd0;
            else
                violation_age <= {violation_age[6:0],
                    sensor_edges != sensor_edges_seen && held != held_before};
            if (violation_age[7]) begin
                $error("rx_gearbox: held written at a clk_sensor edge");
                $stop;
            end
        end
    end
`endif

endmodule
