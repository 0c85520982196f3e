// Last stage of a domain reset synchronizer, placed in the unit it resets. It
// takes the stage before the last (rst_early of reset_sync) and releases in the
// same cycle as the domain reset, so a unit with its own last stage keeps the
// domain's reset timing while the domain reset net reaches one flop per unit.
(* keep_hierarchy *)
module reset_stage (
    input  wire clk,
    input  wire rst_early,
    output wire rst_out
);

    /* verilator lint_off PROCASSINIT */
    (* keep *) reg stage = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge rst_early) begin
        if (rst_early)
            stage <= 1'b1;
        else
            stage <= 1'b0;
    end

    assign rst_out = stage;

endmodule
