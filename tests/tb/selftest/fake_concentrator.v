// Stand-in for the concentrator that drives the harness models, with planted faults
//
// It forwards the sensor clocks, gives one start pulse, runs an SDRAM
// write-then-read loop and checks the data it reads back, sends a short
// Ethernet frame now and then, and one MDIO read and write. Each FAULT_* define breaks one rule that a
// harness check must catch.
module concentrator #(
    parameter SLOT_CYCLES = 9216,
    parameter MAX_LEN = 570,
    // taken so that the testbench can instantiate the stand-in as the design
    /* verilator lint_off UNUSEDPARAM */
    parameter SDRAM_POWER_UP_CYCLES = 13334,
    parameter SPILL_RING_BITS = 23,
    parameter PHY_RESET_CYCLES = 800000
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire        clk_lo,
    input  wire        clk_master,
    input  wire        clk_core,
    input  wire        clk_sdram,
    input  wire        clk_sdram_out,
    input  wire        clk_tx,
    input  wire        clk_tx90,
    input  wire        clk_sensor,
    input  wire        clk_sample,
    input  wire        pll_l_lock,
    input  wire        pll_e_lock,
    input  wire        pll_m_lock,
    output wire        sensor_clock_local,
    output wire        pll_m_reset,
    input  wire        reset_btn_n,
    output wire [3:0]  led,
    input  wire [31:0] lane,
    output wire [1:0]  sensor_clk,
    output wire [1:0]  sensor_start,
    output wire [3:0]  jtag_tck,
    output wire [3:0]  jtag_tms,
    output wire [3:0]  jtag_tdi,
    input  wire [3:0]  jtag_tdo,
    output wire        sdram_clk,
    output reg         sdram_cke,
    output reg         sdram_cs_n,
    output reg         sdram_ras_n,
    output reg         sdram_cas_n,
    output reg         sdram_we_n,
    output reg  [1:0]  sdram_ba,
    output reg  [12:0] sdram_a,
    output reg  [3:0]  sdram_dqm,
    output reg  [31:0] sdram_dq_out,
    output reg  [31:0] sdram_dq_oe,
    input  wire [31:0] sdram_dq_in,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    output wire        phy_mdio_out,
    output wire        phy_mdio_oe,
    input  wire        phy_mdio_in,
    output wire        phy_rst_n
);

    assign led = 4'd0;
    assign pll_m_reset = 1'b0;
    assign jtag_tdi = 4'h0;
    assign phy_rst_n = 1'b1;

    // resets
    reg [1:0] core_reset;
    reg [1:0] sdram_reset;
    reg [1:0] tx_reset;
    reg [1:0] sensor_reset;

    always @(posedge clk_core or negedge reset_btn_n)
        if (!reset_btn_n) core_reset <= 2'b11;
        else core_reset <= {core_reset[0], !pll_l_lock};

    always @(posedge clk_sdram or negedge reset_btn_n)
        if (!reset_btn_n) sdram_reset <= 2'b11;
        else sdram_reset <= {sdram_reset[0], !pll_l_lock};

    always @(posedge clk_tx or negedge reset_btn_n)
        if (!reset_btn_n) tx_reset <= 2'b11;
        else tx_reset <= {tx_reset[0], !pll_e_lock};

    always @(posedge clk_sensor or negedge reset_btn_n)
        if (!reset_btn_n) sensor_reset <= 2'b11;
        else sensor_reset <= {sensor_reset[0], 1'b0};

    // Clock selection follows the master PLL lock, the fault makes it slow
    reg [1:0] lock_sync;
    reg [7:0] lost_count;
    // The select starts on the local clocks, as the design's monitor does
    // under its power-up reset. A select that flips within two clk_lo
    // cycles leaves both sample inputs of the switch enabled.
    reg local_clock = 1'b1;

`ifdef FAULT_SLOW_SWITCH
    localparam [7:0] SWITCH_DELAY = 8'd100;
`else
    localparam [7:0] SWITCH_DELAY = 8'd4;
`endif

    always @(posedge clk_lo or negedge reset_btn_n)
        if (!reset_btn_n) begin
            lock_sync <= 2'b00;
            lost_count <= 8'd0;
            local_clock <= 1'b1;
        end else begin
            lock_sync <= {lock_sync[0], pll_m_lock};
            lost_count <= lock_sync[1] ? 8'd0 : (lost_count == 8'hFF ? lost_count : lost_count + 8'd1);
            if (lock_sync[1])
                local_clock <= 1'b0;
            else if (lost_count >= SWITCH_DELAY)
                local_clock <= 1'b1;
        end

    assign sensor_clock_local = local_clock;

    // sensor clocks and one start pulse
    wire sensor_clk_0_q;

    ODDRX1F sensor_clk_0 (.D0(1'b1), .D1(1'b0), .SCLK(clk_sensor), .RST(1'b0), .Q(sensor_clk_0_q));

`ifdef FAULT_RUNT
    assign sensor_clk[0] = sensor_clk_0_q || clk_sample;
`else
    assign sensor_clk[0] = sensor_clk_0_q;
`endif
    ODDRX1F sensor_clk_1 (.D0(1'b1), .D1(1'b0), .SCLK(clk_sensor), .RST(1'b0), .Q(sensor_clk[1]));

    reg [11:0] start_count;
    reg start;

`ifdef FAULT_START_LENGTH
    localparam START_CYCLES = 3;
`else
    localparam START_CYCLES = 4;
`endif

    always @(posedge clk_sensor)
        if (sensor_reset[1]) begin
            start_count <= 12'd0;
            start <= 1'b0;
        end else begin
            if (start_count != 12'hFFF) start_count <= start_count + 12'd1;
            start <= start_count >= 12'd2000 && start_count < 12'd2000 + START_CYCLES;
        end

    assign sensor_start = {start, start};

    // JTAG clock, at 10 MHz or, with the fault, 40 MHz
    reg [2:0] tck_count;
    reg tck;

    always @(posedge clk_core)
        if (core_reset[1]) begin
            tck_count <= 3'd0;
            tck <= 1'b0;
        end else begin
`ifdef FAULT_TCK
            tck <= !tck;
`else
            tck_count <= tck_count == 3'd3 ? 3'd0 : tck_count + 3'd1;
            if (tck_count == 3'd3) tck <= !tck;
`endif
        end

    assign jtag_tck = {4{tck}};

    // TMS stays high, the fault moves it while TCK is high
`ifdef FAULT_TMS
    assign jtag_tms = {4{!(tck && tck_count == 3'd1)}};
`else
    assign jtag_tms = 4'hF;
`endif

    // MDIO: a read of PHY 1 register 2, then a write, at 2.5 MHz. MDC idles
    // low, the fault runs it at 20 MHz.
    localparam [63:0] READ_FRAME  = {32'hFFFFFFFF, 4'b0110, 5'd1, 5'd2, 18'd0};
    localparam [63:0] WRITE_FRAME = {32'hFFFFFFFF, 4'b0101, 5'd1, 5'd4, 2'b10, 16'h0DE1};
    localparam [63:0] READ_ENABLE = {46'h3FFFFFFFFFFF, 18'd0};

    reg [12:0] mdio_wait;
    reg [1:0]  mdio_frame;
    reg [6:0]  mdio_bit;
    reg [3:0]  mdio_half;
    reg        mdc;
    reg        mdio_out;
    reg        mdio_oe;
    reg [15:0] mdio_data;

    wire [63:0] frame_bits = mdio_frame == 2'd0 ? READ_FRAME : WRITE_FRAME;
    wire [63:0] frame_enable = mdio_frame == 2'd0 ? READ_ENABLE : ~64'd0;
`ifdef FAULT_MDIO_PREAMBLE
    localparam [6:0] FIRST_BIT = 7'd62;
`else
    localparam [6:0] FIRST_BIT = 7'd63;
`endif

    always @(posedge clk_core)
        if (core_reset[1]) begin
            mdio_wait <= 13'd0;
            mdio_frame <= 2'd0;
            mdio_bit <= FIRST_BIT;
            mdio_half <= 4'd0;
            mdc <= 1'b0;
            mdio_out <= 1'b0;
            mdio_oe <= 1'b0;
            mdio_data <= 16'd0;
        end else if (mdio_wait != 13'h1FFF) begin
            mdio_wait <= mdio_wait + 13'd1;
        end else if (mdio_frame != 2'd2) begin
            mdio_half <= mdio_half + 4'd1;
            if (mdio_half == 4'd0 && !mdc) begin
                mdio_out <= frame_bits[mdio_bit[5:0]];
`ifdef FAULT_MDIO_TURNAROUND
                mdio_oe <= frame_enable[mdio_bit[5:0]] || mdio_bit == 7'd17;
`else
                mdio_oe <= frame_enable[mdio_bit[5:0]];
`endif
            end
            if (mdio_half == 4'd15) begin
                mdc <= !mdc;
                if (mdc) begin
                    if (mdio_bit == 7'd0) begin
                        mdio_bit <= FIRST_BIT;
                        mdio_frame <= mdio_frame + 2'd1;
                    end else begin
                        mdio_bit <= mdio_bit - 7'd1;
                    end
                end
`ifdef FAULT_MDIO_SAMPLE
                if (mdc && mdio_frame == 2'd0 && mdio_bit < 7'd16)
`else
                if (!mdc && mdio_frame == 2'd0 && mdio_bit < 7'd16)
`endif
                    mdio_data <= {mdio_data[14:0], phy_mdio_in};
            end
        end else begin
`ifndef FAULT_MDIO_IDLE
            mdio_oe <= 1'b0;
`endif
        end

    // PHY register 2 of the harness is 0x0022
    always @(posedge clk_core)
        if (!core_reset[1] && mdio_frame == 2'd1 && mdio_bit == 7'd63 && mdio_half == 4'd0 && !mdc &&
            mdio_data != 16'h0022)
            $error("fake: MDIO read gave %h, expected 0022", mdio_data);

`ifdef FAULT_MDC
    assign phy_mdc = tck_count[1];
`else
    assign phy_mdc = mdc;
`endif
    assign phy_mdio_out = mdio_out;
    assign phy_mdio_oe = mdio_oe;

    // SDRAM: init, then a write burst, a read burst of the same words, refresh
    // the SDRAM clock rises in the middle of the command window
    ODDRX1F sdram_clock (.D0(1'b1), .D1(1'b0), .SCLK(clk_sdram_out), .RST(1'b0), .Q(sdram_clk));

`ifdef FAULT_EARLY
    localparam POWERUP = 14'd100;
`else
    localparam POWERUP = 14'd13600;
`endif
`ifdef FAULT_TRCD
    localparam WRITE_STEP = 6'd2;
`else
    localparam WRITE_STEP = 6'd3;
`endif
`ifdef FAULT_TWR
    localparam WRITE_PRECHARGE = 6'd11;
`else
    localparam WRITE_PRECHARGE = 6'd12;
`endif
`ifdef FAULT_MODE
    localparam [12:0] MODE = 13'h032;
`else
    localparam [12:0] MODE = 13'h033;
`endif

    reg [13:0] wait_count;
    reg [4:0] init_step;
    reg [5:0] step;
    reg [12:0] row;
    reg [31:0] captured;
    reg [31:0] read_word;
    integer read_errors;

    always @(posedge clk_sdram)
        captured <= sdram_dq_in;

    always @(posedge clk_sdram)
        read_word <= captured;

    task command;
        input [2:0] code;
        begin
            sdram_cs_n <= 1'b0;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= code;
        end
    endtask

    always @(posedge clk_sdram)
        if (sdram_reset[1]) begin
            sdram_cke <= 1'b1;
            sdram_cs_n <= 1'b1;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b111;
            sdram_ba <= 2'd0;
            sdram_a <= 13'd0;
            sdram_dqm <= 4'hF;
            sdram_dq_out <= 32'd0;
            sdram_dq_oe <= 32'd0;
            wait_count <= 14'd0;
            init_step <= 5'd0;
            step <= 6'd0;
            row <= 13'd0;
            read_errors = 0;
        end else begin
            sdram_cs_n <= 1'b1;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b111;
            sdram_dq_oe <= 32'd0;
            sdram_dqm <= 4'h0;

            if (wait_count < POWERUP) begin
                wait_count <= wait_count + 14'd1;
            end else if (init_step != 5'd24) begin
                // PRECHARGE all, two AUTO REFRESH, LOAD MODE
                init_step <= init_step + 5'd1;
                case (init_step)
                    5'd0: begin
                        command(3'b010);
                        sdram_a <= 13'h400;
                    end
                    5'd3, 5'd12: command(3'b001);
                    5'd21: begin
                        command(3'b000);
                        sdram_ba <= 2'd0;
                        sdram_a <= MODE;
                    end
                    default: ;
                endcase
            end else begin
                step <= step == 6'd41 ? 6'd0 : step + 6'd1;
                if (step == 6'd41) row <= row + 13'd1;
                sdram_ba <= 2'd0;

                if (step == 6'd0 || step == 6'd15) begin
                    command(3'b011);
                    sdram_a <= row;
                end
                if (step == WRITE_STEP) begin
                    command(3'b100);
                    sdram_a <= 13'd0;
                end
                if (step >= WRITE_STEP && step < WRITE_STEP + 6'd8) begin
                    sdram_dq_oe <= 32'hFFFFFFFF;
                    sdram_dq_out <= {8'hA5, row[7:0], 13'd0, step[2:0] - WRITE_STEP[2:0]};
                end
                if (step == WRITE_PRECHARGE || step == 6'd28) begin
                    command(3'b010);
                    sdram_a <= 13'd0;
                end
                if (step == 6'd18) begin
                    command(3'b101);
                    sdram_a <= 13'd0;
                end
`ifdef FAULT_CONTENTION
                if (step == 6'd24) sdram_dq_oe <= 32'hFFFFFFFF;
`endif
`ifndef FAULT_NO_REFRESH
                if (step == 6'd31) command(3'b001);
`endif
                // read element j is in read_word at step 24 + j: READ out at
                // 18, CAS latency 3, capture at 67.5 degrees, then two registers
                if (step >= 6'd24 && step < 6'd32 && read_word != {8'hA5, row[7:0], 13'd0, step[2:0]}) begin
                    read_errors = read_errors + 1;
                    if (read_errors == 1)
                        $error("SDRAM read %h at step %0d, row %0d", read_word, step, row);
                end
            end
        end

    // Ethernet: a 60-byte frame every 2,000 clk_tx cycles
`ifdef FAULT_TXC_PHASE
    ODDRX1F tx_clock (.D0(1'b1), .D1(1'b0), .SCLK(clk_tx), .RST(1'b0), .Q(rgmii_txc));
`else
    ODDRX1F tx_clock (.D0(1'b1), .D1(1'b0), .SCLK(clk_tx90), .RST(1'b0), .Q(rgmii_txc));
`endif

    reg [10:0] frame_count;
    reg [6:0] position;
    reg sending;
    reg [7:0] tx_byte;
    reg tx_enable;
    reg [31:0] crc;

    function [31:0] crc_step;
        input [31:0] value;
        input [7:0] data;
        integer k;
        begin
            crc_step = value;
            for (k = 0; k < 8; k = k + 1)
                crc_step = (crc_step[0] ^ data[k]) ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

`ifdef FAULT_PREAMBLE
    localparam PREAMBLE = 7'd6;
`else
    localparam PREAMBLE = 7'd7;
`endif

    function [7:0] frame_byte;
        input [6:0] index;
        begin
            if (index < 7'd6)
                frame_byte = 8'hFF;
            else if (index == 7'd6)
                frame_byte = 8'h02;
            else if (index == 7'd7)
                frame_byte = 8'hDA;
            else if (index == 7'd12)
                frame_byte = 8'h88;
            else if (index == 7'd13)
                frame_byte = 8'hB5;
            else
                frame_byte = index == 7'd20 ? 8'h5A : 8'h00;
        end
    endfunction

    always @(posedge clk_tx)
        if (tx_reset[1]) begin
            frame_count <= 11'd0;
            position <= 7'd0;
            sending <= 1'b0;
            tx_byte <= 8'd0;
            tx_enable <= 1'b0;
            crc <= 32'hFFFFFFFF;
        end else begin
            frame_count <= frame_count + 11'd1;
`ifdef FAULT_GAP
            if (frame_count == 11'd0 || frame_count == 11'd80) begin
`else
            if (frame_count == 11'd0) begin
`endif
                sending <= 1'b1;
                position <= 7'd0;
                crc <= 32'hFFFFFFFF;
            end
            tx_enable <= 1'b0;
            if (sending) begin
                position <= position + 7'd1;
                tx_enable <= 1'b1;
                if (position < PREAMBLE) begin
                    tx_byte <= 8'h55;
                end else if (position == PREAMBLE) begin
                    tx_byte <= 8'hD5;
                end else if (position < PREAMBLE + 7'd61) begin
                    tx_byte <= frame_byte(position - PREAMBLE - 7'd1);
                    crc <= crc_step(crc, frame_byte(position - PREAMBLE - 7'd1));
                end else begin
                    tx_byte <= ~crc[8 * (position - PREAMBLE - 7'd61) +: 8];
`ifdef FAULT_FCS
                    if (position == PREAMBLE + 7'd61) tx_byte <= crc[7:0];
`endif
                    if (position == PREAMBLE + 7'd64) sending <= 1'b0;
                end
            end
        end

    // Ethernet receive: check preamble, SFD and FCS of every frame the PHY sends
    reg [3:0] rx_low;
    reg [3:0] rx_high;
    reg rx_valid;
    reg rx_in_frame;
    reg [3:0] rx_preamble;
    reg rx_started;
    reg [31:0] rx_crc;
    reg [10:0] rx_length;

    initial rx_in_frame = 1'b0;

    always @(negedge rgmii_rxc)
        rx_high <= rgmii_rxd;

    always @(posedge rgmii_rxc) begin
        rx_low <= rgmii_rxd;
        rx_valid <= rgmii_rx_ctl;
        if (rx_valid) begin
            if (!rx_in_frame) begin
                rx_in_frame <= 1'b1;
                rx_preamble <= 4'd0;
                rx_started <= 1'b0;
                rx_crc <= 32'hFFFFFFFF;
                rx_length <= 11'd0;
            end
            if (!rx_started || !rx_in_frame) begin
                if ({rx_high, rx_low} == 8'hD5) begin
                    rx_started <= 1'b1;
                    if ((rx_in_frame ? rx_preamble : 4'd0) != 4'd7)
                        $error("receive: %0d preamble bytes", rx_preamble);
                end else if ({rx_high, rx_low} == 8'h55) begin
                    rx_preamble <= (rx_in_frame ? rx_preamble : 4'd0) + 4'd1;
                end else begin
                    $error("receive: byte %h in the preamble", {rx_high, rx_low});
                end
            end else begin
                rx_crc <= crc_step(rx_crc, {rx_high, rx_low});
                rx_length <= rx_length + 11'd1;
            end
        end else if (rx_in_frame) begin
            rx_in_frame <= 1'b0;
            if (rx_crc != 32'hDEBB20E3)
                $error("receive: bad FCS on %0d bytes", rx_length);
            else
                $display("receive: frame of %0d bytes", rx_length);
        end
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : txd_out
            ODDRX1F txd (.D0(tx_byte[bit_index]), .D1(tx_byte[bit_index + 4]), .SCLK(clk_tx), .RST(1'b0),
                         .Q(rgmii_txd[bit_index]));
        end
    endgenerate

    ODDRX1F tx_control (.D0(tx_enable), .D1(tx_enable), .SCLK(clk_tx), .RST(1'b0), .Q(rgmii_tx_ctl));

endmodule
