# I/O budgets: routed FPGA figures

The pin plan chapter budgets every external interface and counts on two
kinds of routed figure from the FPGA: that each pin it calls I/O-registered
has its register in the I/O cell on the right clock, and that each fabric
path between a register and a JTAG or MDIO pin (for an output, from the
register's clock, its clock-to-output included) stays within 4.0 ns.
`make io-report SEED_DIR=<run folder>` runs tools/io_report.py on a routed
run's `routed.json` (`--write`) and `report.json` (`--report
--detailed-timing-report`) and checks both.

**Run of record.** The chapter's routed figures are those of the committed
seed 3 of the release run (`make release-pnr` at commit 92a6d5b, RTL of
commit 5472faf, runs/pnr-release.md), below. The earlier runs follow it.

## Release run, committed seed 3

`make release-pnr` ran `make io-report SEED_DIR=build/release/seed3`:

| Group | Path | Pins | Min ns | Max ns | Spread ns |
|---|---|---|---|---|---|
| SDRAM command, address, masks; DQ out, enable and in; clock on clk_sdram_out | I/O cell | 57 | | | |
| RGMII TXD, TX_CTL, TXC on clk_tx90, RXD, RX_CTL | I/O cell | 11 | | | |
| Lanes 0 to 31, sensor clock and start | I/O cell | 36 | | | |
| JTAG TCK | register clock to pin | 4 | 1.05 | 2.88 | 1.83 |
| JTAG TMS, TDI | register clock to pin | 8 | 1.11 | 2.96 | 1.85 |
| JTAG TDO | pin to register | 4 | 0.70 | 1.21 | 0.51 |
| MDC | register clock to pin | 1 | 2.28 | 2.35 | 0.07 |
| MDIO out | register clock to pin | 1 | 1.99 | 2.05 | 0.07 |
| MDIO enable, through the packer's inverter | register clock to pin | 1 | 2.50 | 2.60 | 0.09 |
| MDIO in | pin to register | 1 | 0.85 | 0.85 | 0 |

```
io_report: every listed pin found, every figure within its allowance
```

Every figure is within the 4.0 ns allowance. The static placer puts the
JTAG and MDIO registers farther from their pins than the exploratory heap
run below did (TCK up to 2.88 ns against 2.09).

## Which nextpnr output gives the per-pin delays

| Output | Per-pin I/O figures | Used |
|---|---|---|
| `--report` with `--detailed-timing-report` | nextpnr's arrival time, min and max, at every timing endpoint, named by cell and port: at an output pad the launching register's clock-to-output plus the routes and LUTs after it, at a register fed by a pad the route from the pad. Routes are taken at their slow corner in both figures, so min and max differ only by the cells' corners (0.329 and 0.395 ns clock-to-output). Nets that end at a LUT are not listed. Every release run writes it | delays |
| `--write` routed JSON | Placement (BEL), cell types and I/O logic modes, and the clock net of every register, but no delays (routing only as a pip list) | structure |
| `--sdf` | Every net's route at three corners and every cell's delays, from the same timer. The pad to I/O logic wires are fixed at 0.05 and 0.1 ns for every pin, and every I/O register has a fixed 0.1 ns setup. Not written by the release flow, and it cannot be made later from a routed JSON | checked once, not used |

We tried to write SDF for the existing runs by loading a routed JSON back
into nextpnr-ecp5 0.11 (`--json routed.json --sdf ...`); it packs the design
again and stops with `ERROR: failed to place PLL 'u_clocks.u_pll_local'`.
So SDF needs a place and route run of its own, and the run below wrote one.
Its figures agree with the report's: for `jtag_tck[3]` the SDF route is
0.793:0.882:0.971 ns and the report gives 1.300 and 1.366 ns, the slow route
plus the two clock-to-output corners; for `jtag_tdo[0]` the SDF route is
1.345:1.445:1.546 ns and the report 1.546 ns. The report therefore gives the
slow-corner figure that the setup budgets need for every pin, from the files
that every release run keeps, while the SDF's faster corners would only
matter for hold, which the JTAG and MDIO budgets do not need. Neither
output has a real delay between a pin and its I/O register: nextpnr does not
time the pad ports of its I/O logic cells and gives the pad buffer no delay.
Those, and the clock networks' arrival at the I/O cells, stay assumed in the
chapter.

## n7, the four seeds of runs/pnr-second.md (RTL 6908af7)

`make io-report SEED_DIR=/var/cache/ohio-daq/build/pnr/seedN` on each seed.
Every I/O-registered group of the chapter is found in its I/O cells on its
clock, except the three listed below. The routed figures, ns (register
clock to pin for outputs, pin to register for inputs):

| Seed | TCK | TMS, TDI | TDO | SDRAM DQ in (fabric capture) |
|---|---|---|---|---|
| allowed | 4.0 | 4.0 | 4.0 | none, I/O register expected |
| 1 | 1.05 to 1.33 | 1.30 to 2.51 | 0.70 to 1.10 | 0.76 to 2.19 |
| 2 | 1.05 to 2.12 | 1.48 to 2.72 | 0.70 to 1.22 | 0.75 to 2.12 |
| 3 | 1.06 to 2.01 | 1.05 to 2.81 | 0.70 to 1.20 | 0.75 to 2.17 |
| 4 | 1.05 to 2.30 | 1.29 to 2.26 | 0.70 to 1.20 | 0.84 to 1.74 |

Every seed fails with the same 37 problems, all from RTL that has changed
since:

```
FAIL SDRAM DQ in: sdram_dq[0] g_dq[0].u_dq$IOL not used as input register in the I/O cell (mode IREG_OREG)
FAIL SDRAM DQ in: and 29 more like these
FAIL SDRAM clock: sdram_clk sdram_clk$tr_io$IOL clocked by $glbnet$clk_sdram, not clk_sdram_out
FAIL MDIO MDC: phy_mdc pad input I driven by TRELLIS_COMB $PACKER_GND, not by a register
FAIL MDIO MDIO in: phy_mdio pad output O reaches nothing, not only fabric registers
io_report: 37 problems
```

The DQ capture was in fabric flops on clk_sdram_read then, with routes that
spread by 0.9 to 1.4 ns between pins; the SDRAM clock was an inverted copy of
clk_sdram; MDC and MDIO were tied off.

## Seed 3 on the RTL of commit d9454ce (exploratory run)

To see the check on the new I/O structures, seed 3 was placed and routed on
the RTL of commit d9454ce with the release flags plus `--timing-allow-fail`
and `--sdf` (28 minutes, alone on nextpnr). It is not a release run. Every
clock was met (clk_sdram 135.14 MHz, +1.4 %, the thinnest; clk_tx 128.75,
clk_core 95.31, clk_sensor 96.50, clk_sample 324.15, rgmii_rxc 166.25), and
rows 85 to 93 are empty again. `tools/io_report.py` passes:

| Group | Path | Pins | Min ns | Max ns | Spread ns |
|---|---|---|---|---|---|
| SDRAM command, address, masks; DQ out, enable and in; clock on clk_sdram_out | I/O cell | 57 | | | |
| RGMII TXD, TX_CTL, TXC on clk_tx90, RXD, RX_CTL | I/O cell | 11 | | | |
| Lanes 0 to 31, sensor clock and start | I/O cell | 36 | | | |
| JTAG TCK | register clock to pin | 4 | 1.18 | 2.09 | 0.91 |
| JTAG TMS, TDI | register clock to pin | 8 | 1.24 | 2.67 | 1.43 |
| JTAG TDO | pin to register | 4 | 0.89 | 1.55 | 0.65 |
| MDC | register clock to pin | 1 | 1.60 | 1.66 | 0.07 |
| MDIO out | register clock to pin | 1 | 1.44 | 1.51 | 0.07 |
| MDIO enable, through the packer's inverter | register clock to pin | 1 | 1.82 | 1.91 | 0.09 |
| MDIO in | pin to register | 1 | 0.39 | 0.39 | 0 |

```
io_report: every listed pin found, every figure within its allowance
```

## The check seen to fail on bad input

On copies of the files of the run above and of n7 seed 3 (in /tmp, not
kept):

* one TCK figure raised to 4.7 ns in the report: `FAIL JTAG TCK:
  jtag_tck[2] routed 4.70 ns, over the 4.0 ns allowed`, exit 1;
* the TXC I/O logic cell's mode set to NONE in the routed netlist: `FAIL
  RGMII TXC: rgmii_txc rgmii_txc$tr_io$IOL not used as ODDRX1F in the I/O
  cell (mode NONE)`, exit 1;
* the report without `detailed_net_timings`: `io_report: no
  detailed_net_timings in no_detail/report.json (run nextpnr with
  --detailed-timing-report)`, exit 2;
* a missing run folder (`make io-report` with no release run built):
  `io_report: cannot read routed netlist build/release/seed3/routed.json`,
  exit 2.

## Not checked

The I/O cells' own delays, the clock networks' arrival at the I/O cells and
hold at the pins are not in any nextpnr output and stay assumed. The SDRAM,
RGMII and sensor budgets therefore rest on the check that their registers sit
in the I/O cells, not on a routed delay.
