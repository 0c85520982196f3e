# Four-state run of the whole design

`make four-state` (tests/fourstate/run.sh) simulates the concentrator in
Icarus with every register starting at X, the short configuration
(1,024-cycle slots), the design's own sensor clock switch, the spill unit
bench's SDRAM model behind the board delays of the pin plan, lanes held low
and one register request on RGMII that sets RUN. It runs 150 us and checks
every control output on every edge of clk_sample, clk_sdram and clk_tx from
30 us on, when every domain is out of reset:

    sensor_clk, sensor_start, sensor_clock_local, jtag_tck, jtag_tms, jtag_tdi,
    sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
    sdram_ba, sdram_a, sdram_dqm, sdram_dq_oe, rgmii_txc, rgmii_tx_ctl,
    phy_mdc, phy_mdio_oe, phy_rst_n, led, pll_m_reset, clk_sensor, clk_sample

plus the SDRAM write data in the bytes DQM lets through and RGMII TXD while
TX_CTL is high. The run also asks that RUN took effect, that more than one
frame left on RGMII and that the SDRAM saw writes, so a design stuck in
reset cannot pass by doing nothing.

| Variant | Samples checked | With an unknown output | Result |
|---|---|---|---|
| clean (RTL of commit 0577e6d) | 91,200 | 0 | pass: 10 frames sent, 83 write bursts, slot 10 |
| clk_core reset forced low from the start | 91,200 | 91,200 | fails, as it must |

Both variants run side by side in about 75 s, so the run is part of CI.

On the RTL of commit 48944b0 (clock monitor with the Gray count of
switches, run on commit e7881c6) the clean variant passed again, 91,200
samples with none unknown, and the variant without the clk_core reset
failed with 91,200, in 1 min 23 s.

## Findings on the way

The first clean runs failed for reasons of the bench, each fixed there: the
request nibbles started on the wrong RXC edge (the MAC saw a bad preamble and
nothing was received), and the SDRAM model was clocked straight from
sdram_clk without the clock output and flight delay, so reads were taken
outside their window. Before the bench looked only at unmasked bytes, the
SDRAM write data showed X in write slots with DQM high, which carry whatever
the write FIFO's block RAM held. Those bytes never reach the memory.

Forcing the clk_sdram, clk_tx, clk_rx or clk_sensor reset low instead gave
no unknown output in a 45 us run: those domains start from flops with
initial values or are re-timed from the power-up reset inside their units.
The clk_core reset is the one whose removal shows, so it is the planted
fault.

## Not checked

Data outputs other than the ones named above, internal signals, and the
behaviour with lanes carrying frames.
