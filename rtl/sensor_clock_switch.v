// Sensor clock switch: clk_sensor and clk_sample from PLL_M or from PLL_L.
// A sequencer in clk_lo takes every switch through the same steps: the old
// sensor enable is dropped, then the old sample enable, then both old enables
// are cleared outright, and only then are the new sample and sensor enables
// raised, sample first. Each enable is retimed on the falling edge of its own
// clock, so a clock that runs is cut and started only while it is low. The
// outright clear is what completes a switch away from a clock that has
// stopped high or low, and it comes long after any running clock has dropped
// its enable by itself.
module sensor_clock_switch (
    input  wire clk_lo,
    input  wire select_local,
    input  wire clk_master_80,
    input  wire clk_master_160,
    input  wire clk_local_80,
    input  wire clk_local_160,
    output wire clk_sensor,
    output wire clk_sample
);

    // steps in clk_lo cycles after the select changes
    localparam [3:0] SAMPLE_OFF = 4'd2;
    localparam [3:0] CLEAR = 4'd8;
    localparam [3:0] SAMPLE_ON = 4'd9;
    localparam [3:0] SENSOR_ON = 4'd11;

    // The bitstream's initial values are the only reset here. They start the
    // sequencer towards the local clocks with every enable off, and since
    // every request and clear is a function of target_local and step alone
    // once step reaches SAMPLE_OFF, any other start state settles within
    // SENSOR_ON + 2 cycles as well.
    /* verilator lint_off PROCASSINIT */
    reg       target_local = 1'b1;
    reg [3:0] step = 4'd0;
    reg       master_sensor_request = 1'b0;
    reg       master_sample_request = 1'b0;
    reg       master_clear = 1'b0;
    reg       local_sensor_request = 1'b0;
    reg       local_sample_request = 1'b0;
    reg       local_clear = 1'b0;
    (* keep *) reg [1:0] master_sensor_enable = 2'b00;
    (* keep *) reg [1:0] master_sample_enable = 2'b00;
    (* keep *) reg [1:0] local_sensor_enable = 2'b00;
    (* keep *) reg [1:0] local_sample_enable = 2'b00;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_lo) begin
        target_local <= select_local;
        if (select_local != target_local)
            step <= 4'd0;
        else if (step < SENSOR_ON)
            step <= step + 1'b1;
    end

    // requests and clears, registered so that the clears never glitch
    // An old sample request is only held, never raised. A select that comes
    // back during a switch would otherwise turn on an enable that is off and
    // not cleared while the other sample enable is still on.
    always @(posedge clk_lo) begin
        master_sensor_request <= !target_local && step >= SENSOR_ON;
        master_sample_request <= target_local ? step < SAMPLE_OFF && master_sample_request :
                                                step >= SAMPLE_ON;
        master_clear          <= target_local && step >= CLEAR;
        local_sensor_request  <= target_local && step >= SENSOR_ON;
        local_sample_request  <= target_local ? step >= SAMPLE_ON :
                                                step < SAMPLE_OFF && local_sample_request;
        local_clear           <= !target_local && step >= CLEAR;
    end

    // enables, two flops on the falling edge of their own clock
    always @(negedge clk_master_80 or posedge master_clear)
        if (master_clear)
            master_sensor_enable <= 2'b00;
        else
            master_sensor_enable <= {master_sensor_enable[0], master_sensor_request};

    always @(negedge clk_master_160 or posedge master_clear)
        if (master_clear)
            master_sample_enable <= 2'b00;
        else
            master_sample_enable <= {master_sample_enable[0], master_sample_request};

    always @(negedge clk_local_80 or posedge local_clear)
        if (local_clear)
            local_sensor_enable <= 2'b00;
        else
            local_sensor_enable <= {local_sensor_enable[0], local_sensor_request};

    always @(negedge clk_local_160 or posedge local_clear)
        if (local_clear)
            local_sample_enable <= 2'b00;
        else
            local_sample_enable <= {local_sample_enable[0], local_sample_request};

    // output gates
    // Each output must stay one LUT4 over its two clocks and two enables: a
    // split AND/OR could pass a glitch when one clock is gated off.
    (* keep *) wire sensor_gate = (clk_master_80 & master_sensor_enable[1]) |
                                  (clk_local_80 & local_sensor_enable[1]);
    (* keep *) wire sample_gate = (clk_master_160 & master_sample_enable[1]) |
                                  (clk_local_160 & local_sample_enable[1]);

    assign clk_sensor = sensor_gate;
    assign clk_sample = sample_gate;

endmodule
