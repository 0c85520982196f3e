// Testbench top: the concentrator with the board's clock selectors
module tb_top #(
    parameter SLOT_CYCLES = 1024,
    parameter MAX_LEN = 58,
    parameter SPILL_RING_BITS = 23,
    parameter PHY_RESET_CYCLES = 800000
) (
    // clocks and locks from the harness
    input  wire        clk_lo,
    input  wire        clk_master,
    input  wire        clk_core,
    input  wire        clk_sdram,
    input  wire        clk_sdram_out,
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
    input  wire [3:0]  jtag_tdo,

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

    concentrator #(
        .SLOT_CYCLES(SLOT_CYCLES),
        .MAX_LEN(MAX_LEN),
        .SPILL_RING_BITS(SPILL_RING_BITS),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
    ) dut (
        .clk_lo(clk_lo),
        .clk_master(clk_master),
        .clk_core(clk_core),
        .clk_sdram(clk_sdram),
        .clk_sdram_out(clk_sdram_out),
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

endmodule
