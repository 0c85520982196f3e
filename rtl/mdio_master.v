// MDIO management master (clause 22) and PHY reset control.
// A write to the command register starts one 64-bit frame: 32 ones of
// preamble, then start, opcode, addresses, turnaround and data shifted out
// of one register, most significant bit first. MDC is low for DIVIDER
// clk_core cycles and high for DIVIDER, MDIO changes as MDC falls, and on a
// read we take the turnaround bit and the data as MDC rises.
// phy_rst_n is held low for PHY_RESET_CYCLES after the power-up reset and
// then for as long as the host sets PHY_RESET.
module mdio_master #(
    parameter PHY_RESET_CYCLES = 800000
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_power,

    // register bus slave
    input  wire        bus_req,
    input  wire        bus_write,
    input  wire [2:0]  bus_index,
    input  wire [26:0] bus_wdata,
    output reg         bus_ack,
    output reg  [31:0] bus_rdata,
    output reg  [1:0]  bus_status,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in,
    output reg         phy_rst_n
);

    localparam STATUS_OK = 2'd0, STATUS_NONE = 2'd1, STATUS_READ_ONLY = 2'd3;
    // 16 gives exactly 2.5 MHz at the nominal clk_core, too fast whenever
    // the oscillator runs fast.
    localparam [7:0] DIVIDER_MIN = 8'd17;
    localparam RESET_BITS = $clog2(PHY_RESET_CYCLES + 1);
    localparam [RESET_BITS-1:0] RESET_LAST = PHY_RESET_CYCLES - 1;

    // MDIO synchronizer
    wire mdio_sync;
    sync_bits u_sync_mdio (.clk(clk), .rst(rst), .in(mdio_in), .out(mdio_sync));

    // configuration, power-up reset only
    reg [7:0] divider;
    reg       phy_reset;

    // power-up hold of the PHY reset
    reg [RESET_BITS-1:0] reset_count;
    reg                  reset_hold;

    always @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            reset_count <= {RESET_BITS{1'b0}};
            reset_hold  <= 1'b1;
            phy_rst_n   <= 1'b0;
        end else begin
            if (reset_hold)
                reset_count <= reset_count + 1'b1;
            if (reset_count == RESET_LAST)
                reset_hold <= 1'b0;
            phy_rst_n <= !(reset_hold || phy_reset);
        end
    end

    // frame state
    reg        busy;
    reg        done;
    reg        reading;
    reg [7:0]  ignored;
    reg [16:0] read_data;
    reg [7:0]  half_count;
    reg [5:0]  bit_count;
    reg [31:0] shift;

    wire [5:0] next_bit = bit_count + 1'b1;
    wire       half_end = (half_count == divider - 1'b1);
    wire       start_request = bus_req && bus_write && bus_index == 3'd0;

    always @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            divider   <= DIVIDER_MIN;
            phy_reset <= 1'b0;
        end else if (bus_req && bus_write && !busy && bus_index == 3'd3) begin
            divider <= (bus_wdata[7:0] < DIVIDER_MIN) ? DIVIDER_MIN : bus_wdata[7:0];
        end else if (bus_req && bus_write && bus_index == 3'd4) begin
            phy_reset <= bus_wdata[0];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy       <= 1'b0;
            done       <= 1'b0;
            reading    <= 1'b0;
            ignored    <= 8'd0;
            read_data  <= 17'd0;
            half_count <= 8'd0;
            bit_count  <= 6'd0;
            shift      <= 32'd0;
            mdc        <= 1'b0;
            mdio_out   <= 1'b1;
            mdio_oe    <= 1'b0;
            bus_ack    <= 1'b0;
            bus_rdata  <= 32'd0;
            bus_status <= STATUS_OK;
        end else begin
            // register access
            bus_ack    <= bus_req;
            bus_status <= STATUS_OK;
            case (bus_index)
                3'd0:    bus_rdata <= 32'd0;
                3'd1:    bus_rdata <= {16'd0, ignored, 5'd0, !phy_rst_n, done, busy};
                3'd2:    bus_rdata <= {15'd0, read_data};
                3'd3:    bus_rdata <= {24'd0, divider};
                3'd4:    bus_rdata <= {31'd0, phy_reset};
                default: bus_rdata <= 32'd0;
            endcase
            if (bus_index > 3'd4)
                bus_status <= STATUS_NONE;
            else if (bus_write && (bus_index == 3'd1 || bus_index == 3'd2))
                bus_status <= STATUS_READ_ONLY;

            // frame
            if (start_request && busy)
                ignored <= ignored + 1'b1;

            if (start_request && !busy) begin
                busy       <= 1'b1;
                done       <= 1'b0;
                reading    <= !bus_wdata[26];
                half_count <= 8'd0;
                bit_count  <= 6'd0;
                shift      <= {2'b01, bus_wdata[26] ? 2'b01 : 2'b10, bus_wdata[25:16],
                               2'b10, bus_wdata[15:0]};
                mdio_out   <= 1'b1;
                mdio_oe    <= 1'b1;
            end else if (busy) begin
                half_count <= half_end ? 8'd0 : half_count + 1'b1;
                if (half_end && !mdc) begin
                    // rising edge: turnaround and data of a read, from edge 47 on
                    mdc <= 1'b1;
                    if (bit_count >= 6'd47)
                        shift[0] <= mdio_sync;
                end else if (half_end && bit_count == 6'd63) begin
                    mdc     <= 1'b0;
                    busy    <= 1'b0;
                    done    <= 1'b1;
                    mdio_oe <= 1'b0;
                    if (reading)
                        read_data <= {!shift[16], shift[15:0]};
                end else if (half_end) begin
                    // falling edge: next bit out, released from the turnaround on a read
                    mdc       <= 1'b0;
                    bit_count <= next_bit;
                    mdio_out  <= next_bit[5] ? shift[31] : 1'b1;
                    mdio_oe   <= !reading || next_bit < 6'd46;
                    if (next_bit[5])
                        shift <= {shift[30:0], 1'b0};
                end
            end
        end
    end

endmodule
