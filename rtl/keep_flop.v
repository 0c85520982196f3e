// One flop that synthesis keeps apart from flops with the same input. Two
// copies of a signal made for two groups of loads would otherwise be merged
// into one flop that then serves both groups from one place.
(* keep_hierarchy *)
module keep_flop #(
    parameter INIT = 1'b0
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    /* verilator lint_off PROCASSINIT */
    reg stage = INIT;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk)
        stage <= d;

    assign q = stage;

endmodule
