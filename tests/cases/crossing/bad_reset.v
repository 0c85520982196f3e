// Crossing test: a flop on clk_a drives the asynchronous reset of a flop on
// clk_b directly, so the reset is released without a synchronizer.
module bad_reset (
    input  wire clk_a,
    input  wire clk_b,
    input  wire d,
    input  wire r,
    output wire q
);

    reg rst_a;
    always @(posedge clk_a)
        rst_a <= r;

    reg q_b;
    always @(posedge clk_b or posedge rst_a) begin
        if (rst_a)
            q_b <= 1'b0;
        else
            q_b <= d;
    end

    assign q = q_b;

endmodule
