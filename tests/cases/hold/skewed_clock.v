// Hold test for the routed-delay checks: one flop captures on a clock
// delayed through eight LUTs, so its short data path from the launch flop
// misses hold, while its twin on the undelayed clock meets it.
module skewed_clock (
    input  wire clk,
    input  wire d,
    output wire q_aligned,
    output wire q_late
);

    // clock delay line
    wire [8:0] clk_chain;
    assign clk_chain[0] = clk;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : delay
            LUT4 #(.INIT(16'hAAAA)) u_lut (
                .A(clk_chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[i + 1]));
        end
    endgenerate

    reg launch;
    reg capture_aligned;
    reg capture_late;

    always @(posedge clk)
        launch <= d;

    always @(posedge clk)
        capture_aligned <= launch;

    always @(posedge clk_chain[8])
        capture_late <= launch;

    assign q_aligned = capture_aligned;
    assign q_late = capture_late;

endmodule
