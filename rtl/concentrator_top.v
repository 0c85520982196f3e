// Board top level: clock generator, bidirectional pads and the concentrator
module concentrator_top #(
    parameter SLOT_CYCLES = 9216,
    parameter MAX_LEN = 570
) (
    input  wire        clk_lo,
    input  wire        master_clk,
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
    inout  wire [31:0] sdram_dq,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_rst_n
);

    wire clk_lo_buffered;
    wire clk_master;
    wire clk_core;
    wire clk_sdram;
    wire clk_sdram_out;
    wire clk_tx;
    wire clk_tx90;
    wire clk_sensor;
    wire clk_sample;
    wire pll_l_lock;
    wire pll_e_lock;
    wire pll_m_lock;
    wire sensor_clock_local;
    wire pll_m_reset;

    clock_gen u_clocks (
        .clk_lo_pin(clk_lo),
        .master_clk_pin(master_clk),
        .sensor_clock_local(sensor_clock_local),
        .pll_m_reset(pll_m_reset),
        .clk_lo(clk_lo_buffered),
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
        .pll_m_lock(pll_m_lock)
    );

    // bidirectional pads
    wire [31:0] sdram_dq_out;
    wire [31:0] sdram_dq_t;
    wire [31:0] sdram_dq_in;
    wire        phy_mdio_out;
    wire        phy_mdio_oe;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_dq
            // The buffer is instantiated so that the output and tristate
            // registers drive its I and T inputs with no logic between.
            BB u_dq (.I(sdram_dq_out[bit_index]), .T(sdram_dq_t[bit_index]),
                     .O(sdram_dq_in[bit_index]), .B(sdram_dq[bit_index]));
        end
    endgenerate

    assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

    concentrator #(
        .SLOT_CYCLES(SLOT_CYCLES),
        .MAX_LEN(MAX_LEN)
    ) u_concentrator (
        .clk_lo(clk_lo_buffered),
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
        .pll_m_reset(pll_m_reset),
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
        .sdram_dq_t(sdram_dq_t),
        // the enable is the testbench's view; the pins use sdram_dq_t
        /* verilator lint_off PINCONNECTEMPTY */
        .sdram_dq_oe(),
        /* verilator lint_on PINCONNECTEMPTY */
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
        .phy_mdio_in(phy_mdio),
        .phy_rst_n(phy_rst_n)
    );

endmodule
