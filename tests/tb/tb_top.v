// Testbench top: the concentrator with the board's clock selectors and JTAG chains
module tb_top #(
    parameter SLOT_CYCLES = 1024,
    parameter MAX_LEN = 58,
    parameter SPILL_RING_BITS = 23
) (
    // clocks and locks from the harness
    input  wire        clk_lo,
    input  wire        clk_master,
    input  wire        clk_core,
    input  wire        clk_sdram,
    input  wire        clk_sdram_read,
    input  wire        clk_tx,
    input  wire        clk_tx90,
    input  wire        clk_local_80,
    input  wire        clk_local_160,
    input  wire        clk_master_80,
    input  wire        clk_master_160,
    input  wire        pll_l_lock,
    input  wire        pll_e_lock,
    input  wire        pll_m_lock,

    // selector outputs, for the harness checks
    output wire        clk_sensor,
    output wire        clk_sample,
    output wire        sensor_clock_local,

    input  wire        reset_btn_n,
    output wire [3:0]  led,

    input  wire [31:0] lane,
    output wire [1:0]  sensor_clk,
    output wire [1:0]  sensor_start,
    output wire [3:0]  jtag_tck,
    output wire [3:0]  jtag_tms,
    output wire [3:0]  jtag_tdi,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    output wire [31:0] sdram_dq_out,
    output wire [31:0] sdram_dq_oe,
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

    // Sensor clock selectors, as on the board: CLK0 from PLL_M, CLK1 from PLL_L
    DCSC #(
        .DCSMODE("NEG")
    ) sensor_select (
        .CLK0(clk_master_80),
        .CLK1(clk_local_80),
        .SEL0(sensor_clock_local),
        .SEL1(1'b0),
        .MODESEL(1'b0),
        .DCSOUT(clk_sensor)
    );

    // The self-test plants a selector fault here to see the hand-off check fail.
`ifdef FAULT_SELECTOR
    wire sample_select_local = !sensor_clock_local;
`else
    wire sample_select_local = sensor_clock_local;
`endif

    DCSC #(
        .DCSMODE("NEG")
    ) sample_select (
        .CLK0(clk_master_160),
        .CLK1(clk_local_160),
        .SEL0(sample_select_local),
        .SEL1(1'b0),
        .MODESEL(1'b0),
        .DCSOUT(clk_sample)
    );

    // JTAG chains, four chips in bypass each
    wire [3:0] jtag_tdo;

    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : jtag_chain
            reg [3:0] bypass;
            reg tdo;

            initial begin
                bypass = 4'b0;
                tdo = 1'b0;
            end

            always @(posedge jtag_tck[chain])
                bypass <= {bypass[2:0], jtag_tdi[chain]};

            always @(negedge jtag_tck[chain])
                tdo <= bypass[3];

            assign jtag_tdo[chain] = tdo;
        end
    endgenerate

    concentrator #(
        .SLOT_CYCLES(SLOT_CYCLES),
        .MAX_LEN(MAX_LEN),
        .SPILL_RING_BITS(SPILL_RING_BITS)
    ) dut (
        .clk_lo(clk_lo),
        .clk_master(clk_master),
        .clk_core(clk_core),
        .clk_sdram(clk_sdram),
        .clk_sdram_read(clk_sdram_read),
        .clk_tx(clk_tx),
        .clk_tx90(clk_tx90),
        .clk_sensor(clk_sensor),
        .clk_sample(clk_sample),
        .pll_l_lock(pll_l_lock),
        .pll_e_lock(pll_e_lock),
        .pll_m_lock(pll_m_lock),
        .sensor_clock_local(sensor_clock_local),
        .reset_btn_n(reset_btn_n),
        .led(led),
        .lane(lane),
        .sensor_clk(sensor_clk),
        .sensor_start(sensor_start),
        .jtag_tck(jtag_tck),
        .jtag_tms(jtag_tms),
        .jtag_tdi(jtag_tdi),
        .jtag_tdo(jtag_tdo),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .phy_mdc(phy_mdc),
        .phy_mdio_out(phy_mdio_out),
        .phy_mdio_oe(phy_mdio_oe),
        .phy_mdio_in(phy_mdio_in),
        .phy_rst_n(phy_rst_n)
    );

`ifndef STAND_IN
    // Spill ring level and drop causes, read inside the design, so the
    // self-test's stand-in leaves them out. The free space counts only while
    // the input side is open, since it reads zero through a reset or flush.
    // The causes are taken in the judge state (4'd14), from the registered
    // inputs that the decision uses.
    reg [23:0] spill_free_lowest;
    reg        judged_space;
    reg        judged_hwm;
    integer    drops_space;
    integer    drops_hwm;
    integer    largest_event;

    initial begin
        spill_free_lowest = 24'hFFFFFF;
        judged_space = 1'b0;
        judged_hwm = 1'b0;
        drops_space = 0;
        drops_hwm = 0;
        largest_event = 0;
    end

    always @(posedge clk_core) begin
        if (dut.u_spill.u_input.rebased && dut.spill_free < spill_free_lowest)
            spill_free_lowest <= dut.spill_free;

        if (dut.u_align.state == 4'd14) begin
            judged_space <= dut.u_align.spill_free_q < {8'd0, dut.u_align.event_length};
            judged_hwm   <= dut.u_align.above_q != 16'd0;
            if ({16'd0, dut.u_align.event_length} > largest_event)
                largest_event <= {16'd0, dut.u_align.event_length};
        end

        if (dut.event_dropped) begin
            if (judged_hwm)
                drops_hwm <= drops_hwm + 1;
            if (judged_space && !judged_hwm)
                drops_space <= drops_space + 1;
        end
    end

    final
        $display("spill ring: %0d words, lowest free %0d, largest event %0d, drops for space %0d, at the high-water mark %0d",
                 32'd1 << SPILL_RING_BITS, spill_free_lowest, largest_event, drops_space, drops_hwm);
`endif

endmodule
