// Two-flop synchronizer for independent bits
(* keep_hierarchy *)
module sync_bits #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    (* keep *) reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta   <= in;
            stable <= meta;
        end
    end

    assign out = stable;

endmodule
