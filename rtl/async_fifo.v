// Dual-clock FIFO with Gray-coded pointers.
// Both sides are flushed together: either reset clears both pointers, and a
// side whose partner is in reset shows full (writer) or empty (reader) until
// the partner's reset has been released and seen through the synchronizers.
module async_fifo #(
    parameter WIDTH = 64,
    parameter ADDR_BITS = 9
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire [ADDR_BITS:0] wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output wire [ADDR_BITS:0] rd_level
);

    localparam DEPTH = 1 << ADDR_BITS;

    // reset handshake
    wire rst_any_wr;
    wire rst_any_rd;
    reset_sync u_rst_wr (.clk(wr_clk), .rst_in(wr_rst | rd_rst), .rst_out(rst_any_wr));
    reset_sync u_rst_rd (.clk(rd_clk), .rst_in(wr_rst | rd_rst), .rst_out(rst_any_rd));

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    // write side
    reg  [ADDR_BITS:0] wr_bin;
    reg  [ADDR_BITS:0] wr_gray;
    wire [ADDR_BITS:0] rd_gray_sync;
    wire [ADDR_BITS:0] rd_bin_sync;
    wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;

    assign wr_full = rst_any_wr ||
        (wr_gray == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]});

    always @(posedge wr_clk or posedge rst_any_wr) begin
        if (rst_any_wr) begin
            wr_bin  <= 0;
            wr_gray <= 0;
        end else if (wr_en && !wr_full) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_en && !wr_full)
            storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end

    // read side
    reg  [ADDR_BITS:0] rd_bin;
    reg  [ADDR_BITS:0] rd_gray;
    wire [ADDR_BITS:0] wr_gray_sync;
    wire [ADDR_BITS:0] wr_bin_sync;
    wire [ADDR_BITS:0] rd_bin_next = rd_bin + 1'b1;
    reg  [WIDTH-1:0]   rd_word;

    // Empty is registered, from the read pointer after this cycle's read and
    // the synchronized write pointer of this cycle, so it keeps the compare
    // off the read address. A word written shows one cycle later.
    wire               rd_take = rd_en && !rd_empty;
    wire [ADDR_BITS:0] rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
    reg                empty_q;

    assign rd_empty = rst_any_rd || empty_q;

    always @(posedge rd_clk or posedge rst_any_rd) begin
        if (rst_any_rd) begin
            rd_bin  <= 0;
            rd_gray <= 0;
            empty_q <= 1'b1;
        end else begin
            if (rd_take) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= rd_gray_next;
            end
            empty_q <= (rd_take ? rd_gray_next : rd_gray) == wr_gray_sync;
        end
    end

    // first-word fall-through through a registered read
    always @(posedge rd_clk) begin
        rd_word <= storage[rd_take ? rd_bin_next[ADDR_BITS-1:0] : rd_bin[ADDR_BITS-1:0]];
    end
    assign rd_data = rd_word;

    // pointer crossings
    sync_bits #(.WIDTH(ADDR_BITS + 1)) u_sync_rd (
        .clk(wr_clk), .rst(rst_any_wr), .in(rd_gray), .out(rd_gray_sync));
    sync_bits #(.WIDTH(ADDR_BITS + 1)) u_sync_wr (
        .clk(rd_clk), .rst(rst_any_rd), .in(wr_gray), .out(wr_gray_sync));

    gray_to_bin #(.WIDTH(ADDR_BITS + 1)) u_g2b_rd (.gray(rd_gray_sync), .bin(rd_bin_sync));
    gray_to_bin #(.WIDTH(ADDR_BITS + 1)) u_g2b_wr (.gray(wr_gray_sync), .bin(wr_bin_sync));

    assign wr_level = wr_bin - rd_bin_sync;
    assign rd_level = wr_bin_sync - rd_bin;

endmodule
