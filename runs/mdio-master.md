# MDIO master and PHY reset

These runs brought in `mdio_master` (registers 0x0040 to 0x0044) in place of
the tied-off MDC, MDIO and `phy_rst_n`. The figures below come from the RTL
with the smallest divider at 17, committed together with this record. Tools: Icarus Verilog 13, Verilator 5.046, Yosys
0.69, nextpnr-ecp5 0.11.

## Unit bench

`tests/unit/sensor/tb_mdio_master.sv` runs the master against a clause 22
PHY model that answers at addresses 1 and 3 and records every frame bit at
the MDC rises. Each frame is compared bit for bit with the one the bench
expects, including the pull-up answer while the PHY is in reset or absent.
The bench also applies the clk_core reset and then the power-up reset in
the middle of a frame, and reads a register in the first cycle after each.
Two clean runs use a PHY output delay of 300 ns (the pin plan's figure) and
0 ns. Twelve planted faults, one per check, are each caught by their check.

```
JOBS=3 make unit UNITS=sensor
...
PASS fault phy_slow in mdio caught by read_data
PASS fault drop_first_access in mdio caught by reset_first_access
sensor: 237 passed, 3 known misses, 0 problems
```

The first run of the bench failed `mdc_timing` with `MDC low for 39 cycles,
divider 37`. A command written while busy took the branch that counts it and
skipped the frame step for that cycle, so every ignored command stretched the
current MDC phase by one cycle. The count now sits beside the frame logic,
and the next run passed. The three known misses are the JTAG bench's, listed
in tests/known_misses.tsv before this work.

The phy_slow fault (a PHY output delay of 410 ns, beyond the 400 ns the
master leaves at divider 17) is the planted bad input of the read path: the
master then samples the previous bit and `read_data` fails.

## Smallest divider

The interface document first set the smallest MDIO_DIVIDER at 16, which
gives an MDC period of exactly 400 ns at the nominal clk_core. The testbench
PHY flags any period below 400 ns, and a case with `lo_ppm` below zero runs
clk_core fast, so MDC at divider 16 would break the 2.5 MHz limit of clause
22 (32 x 12.5 ns x (1 - 30e-6) = 399.99 ns at -30 ppm). We keep the external
limit and make 17 the smallest divider and the reset value (425 ns,
2.35 MHz). The bench now checks the period with clk_core 100 ppm fast, and a
copy of the master with the old minimum of 16 failed that check:

```
ERROR mdc_timing: MDC period of 32 cycles (t=695000)
```

## Top-level testbench

`make sim` with the short build, which now holds `phy_rst_n` low for 4,000
clk_core cycles: 10 of 10 cases pass. No committed case drives the MDIO
registers yet. One trial request sequence, not committed, with `lo_ppm` at
-100 read MDIO_DIVIDER as 17 and MDIO_READ_DATA as 0x1796D after a read of
register 1, and the PHY model reported no contention or fast MDC.

## Synthesis

`make synth` (synth_ecp5 -nowidelut, whole design), before on the RTL of
commit 95fd9e3 and after:

| Cell | Before | After | Change |
|---|---|---|---|
| LUT4 | 38,326 | 38,451 | +125 |
| CCU2C | 3,764 | 3,802 | +38 |
| TRELLIS_FF | 43,047 | 43,177 | +130 |
| DP16KD | 167 | 167 | 0 |
| TRELLIS_DPR16X4 | 626 | 626 | 0 |

The module alone maps to 123 LUT4, 34 CCU2C and 130 flops, and the bus
decode in the concentrator and the network block adds the rest. `make pack` puts
the MDIO tristate into the pad (`$phy_mdio$iobuf_i: phy_mdio_$_TBUF__Y.Y`),
with 131 I/O as before.

## Out-of-context timing

`mdio_master` with its synchronizer, alone at 107 MHz (a third above
clk_core), as flow/ooc.sh times a unit, seed 1:

```
yosys -p "read_verilog rtl/mdio_master.v rtl/sync_bits.v; hierarchy -top mdio_master; \
  setattr -unset syn_useioff */w:*; synth_ecp5 -nowidelut -top mdio_master -json mdio_master.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --json mdio_master.json --freq 107 --seed 1 --pre-pack clocks.py --report report.json
clk   181.82 MHz of 107.01 MHz PASS     (TRELLIS_COMB 225, TRELLIS_FF 130)
Info: 1.88 ns logic, 3.62 ns routing
```

The worst path runs from the half-period compare to the clock enable of the
MDIO output flops. The network unit was not rerun: its only change is one more
term in the global window decode.

## Not run

Place and route of the whole device, the harness self-test (its stand-in
concentrator already lacked the SPILL_RING_BITS parameter that tb_top
passes, so it does not build) and line coverage.
