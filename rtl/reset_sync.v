// Reset asserted asynchronously, released on the clock. The hierarchy is kept
// so that synthesis never merges the synchronizers of different units.
(* keep_hierarchy *)
module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // Start asserted, as the flops are loaded with the bitstream, so a domain is
    // held from configuration until its clock runs.
    /* verilator lint_off PROCASSINIT */
    (* keep *) reg [STAGES-1:0] chain = {STAGES{1'b1}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign rst_out = chain[STAGES-1];

endmodule
