// PLLs and the sensor clock switch
module clock_gen (
    input  wire clk_lo_pin,
    input  wire master_clk_pin,
    input  wire sensor_clock_local,
    input  wire pll_m_reset,

    output wire clk_lo,
    output wire clk_master,
    output wire clk_core,
    output wire clk_sdram,
    output wire clk_sdram_out,
    output wire clk_tx,
    output wire clk_tx90,
    output wire clk_sensor,
    output wire clk_sample,
    output wire pll_l_lock,
    output wire pll_e_lock,
    output wire pll_m_lock
);

    assign clk_lo = clk_lo_pin;
    assign clk_master = master_clk_pin;

    // Unused PLL outputs are left out of the instances.
    /* verilator lint_off PINMISSING */

    // PLL_L: 25 MHz in, VCO 800 MHz
    wire clk_local_sample;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "80",
       FREQUENCY_PIN_CLKOS = "133.333", FREQUENCY_PIN_CLKOS2 = "133.333",
       FREQUENCY_PIN_CLKOS3 = "160", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(4),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(0)
    ) u_pll_local (
        .CLKI(clk_lo_pin), .CLKFB(clk_core),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_out),
        .CLKOS3(clk_local_sample), .LOCK(pll_l_lock)
    );

    // PLL_E: 25 MHz in, VCO 625 MHz, CLKOS 90 degrees after CLKOP
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
       FREQUENCY_PIN_CLKOS = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)
    ) u_pll_ethernet (
        .CLKI(clk_lo_pin), .CLKFB(clk_tx),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_tx), .CLKOS(clk_tx90),
        .LOCK(pll_e_lock)
    );

    // PLL_M: 80 MHz master in, VCO 640 MHz
    wire clk_master_sensor;
    wire clk_master_sample;

    (* FREQUENCY_PIN_CLKI = "80", FREQUENCY_PIN_CLKOP = "80",
       FREQUENCY_PIN_CLKOS = "160", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"), .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0)
    ) u_pll_master (
        .CLKI(master_clk_pin), .CLKFB(clk_master_sensor),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_m_reset),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_master_sensor), .CLKOS(clk_master_sample),
        .LOCK(pll_m_lock)
    );

    /* verilator lint_on PINMISSING */

    // sensor clock switch
    // The selectors are built in fabric because nextpnr-ecp5 cannot route a
    // DCSC output (router assertion), so each output is promoted to a global
    // through a DCCA.
    wire clk_sensor_mux;
    wire clk_sample_mux;

    sensor_clock_switch u_switch (
        .clk_lo(clk_lo_pin), .select_local(sensor_clock_local),
        .clk_master_80(clk_master_sensor), .clk_master_160(clk_master_sample),
        .clk_local_80(clk_core), .clk_local_160(clk_local_sample),
        .clk_sensor(clk_sensor_mux), .clk_sample(clk_sample_mux)
    );

    DCCA u_global_sensor (.CLKI(clk_sensor_mux), .CE(1'b1), .CLKO(clk_sensor));
    DCCA u_global_sample (.CLKI(clk_sample_mux), .CE(1'b1), .CLKO(clk_sample));

endmodule
