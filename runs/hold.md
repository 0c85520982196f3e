# Hold after routing: nextpnr's report and the check from the SDF

## nextpnr prints no hold violation on ECP5

nextpnr-ecp5 0.11.1 has a hold report in its timing analysis ("Hold/min time
violations"), printed only when a path violates. We built a case that must
violate it (tests/cases/hold/skewed_clock.v): a flop on `clk` launches into
two flops over 0.3 ns routes, one on `clk` and one on `clk` delayed through
eight LUTs. `make hold-case` (flow/hold_case.sh) places and routes it with
seed 1 and writes the SDF. nextpnr sees the delayed clock, but adds it to the
setup path and prints no hold line:

```
Info: Clock to clock delay posedge clk$TRELLIS_IO_IN -> posedge clk_chain[8]     : 1.44 ns
Info: clk-to-clk  1.44  1.44 Net  (5,93) -> (4,93)
Info:   clk-skew  4.50  5.94 Net  (5,93) -> (4,93)
Info: Max frequency for posedge clk$TRELLIS_IO_IN -> posedge clk_chain[8]     : 149.25 MHz (PASS at 100.00 MHz)
```

So the absence of a hold line in the logs of the release seeds says nothing,
and hold is computed from the routed delays instead. tools/hold_report.py
reads the SDF that `make pnr` now writes (`--sdf`), with the routed JSON for
net names and PLL settings, and fails the same case:

```
nextpnr reports no hold violation
| Capture clock | Launch clock | Checks | Worst hold slack, ns | From | To |
| clk | clk | 1 | +0.396 | launch | q_aligned$TRELLIS_IO_OUT |
| clk_chain[8] | clk | 1 | -3.879 FAIL | launch | q_late$TRELLIS_IO_OUT |
hold_report: FAIL, negative hold slack
PASS hold case: the late capture flop misses hold, its aligned twin meets it
```

The check takes every routed arc of the SDF and every cell arc and hold time
in its min and max triples, and computes each path in both corners, clock
insertion included: from the clock's root (a PLL output or a clock pin)
through the fabric, the selectors and the DCCA to the flop. It checks paths
within one clock net, between clocks derived from one root through LUTs, and
between the pairs that `make hold` names as related: clk_sample with
clk_sensor, and clk_sdram_read to clk_sdram, whose edges come from the PLL
settings in the netlist. The gearbox's held register is written only on the
clk_sample edge between two clk_sensor edges, so its hold edge is one
clk_sample period (6.25 ns) later, as the gearbox section of the clocks
chapter derives. Paths between unrelated clocks are crossings and go to
`make crossings`.

## The four seeds of commit 6908af7

The recorded runs did not write an SDF, so each seed was placed and routed
again from the same synthesized netlist with the `make pnr` command and
`--sdf`, two at a time (25 to 35 minutes each). Each rerun's routed.json and
report.json are byte for byte the recorded ones, so the SDF describes the
recorded routing. None of the eight logs has a hold line. `make hold
SEED_DIR=...`, worst hold slack in ns:

| Capture clock | Launch clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | +0.394 | +0.394 | +0.394 | +0.317 |
| clk_lo | clk_lo | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_sample | clk_sample | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_sdram | clk_sdram | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_sdram | clk_sdram_read | +4.189 | +4.187 | +4.187 | +4.322 |
| clk_sensor | clk_sample | +6.704 | +7.545 | +7.059 | +5.187 |
| clk_sensor | clk_sensor | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_tx | clk_tx | +0.394 | +0.394 | +0.394 | +0.394 |
| master_clk | master_clk | +0.396 | +0.394 | +0.437 | +0.396 |
| rgmii_rxc | rgmii_rxc | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_local_sample | clk_local_sample | +0.398 | +0.394 | +0.394 | +0.398 |
| clk_master_sample | clk_master_sample | +0.398 | +0.394 | +0.398 | +0.437 |
| clk_master_sensor | clk_master_sensor | +0.394 | +0.437 | +0.394 | +0.394 |

Every seed meets hold on every checked path. Within one clock the worst
slack is the shortest flop-to-flop route (about 0.26 ns) plus the
clock-to-output time less the hold time, because nextpnr gives every route
of a global clock network after its DCCA zero delay. The clock selector
flops run on the PLL outputs over fabric routes (6.5 to 7.3 ns), and their
enable chains still meet hold by the same margin.

Between clk_sample and clk_sensor the two selectors and their fabric routes
put several ns of clock insertion on each side, and the difference changes
sign from seed to seed. Without the gearbox's half-period hold edge, seed 4
would miss hold on the held register by 1.06 ns (clk_sensor later than
clk_sample). The toggle that the gearbox samples runs the other way
(clk_sensor to its two-flop synchronizer in clk_sample). Its first flop is
not checked, because a synchronizer takes its input at either edge, but its
slack is listed:

| Seed | Synchronizer input from clk_sensor into clk_sample, worst slack, ns |
|---|---|
| 1 | +0.383 |
| 2 | -0.884 (`g_lane[12]`, `sensor_toggle` to `u_sync_toggle.meta`) |
| 3 | +0.002 |
| 4 | +0.610 |

In seed 2 the toggle's change is therefore taken one clk_sample edge early on
some lanes, so the gearbox sees the middle edges one clk_sample cycle off.

## The four seeds of the release run

`make release-pnr` at commit 92a6d5b runs `make hold` on the committed seed
3. We ran `make hold SEED_DIR=build/release/seedN` on seeds 1, 2 and 4 as
well. Every checked path meets hold on every seed. Worst slack per clock, ns:

| Capture | Launch | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | +0.317 | +0.317 | +0.314 | +0.314 |
| clk_lo | clk_lo | +0.394 | +0.394 | +0.396 | +0.394 |
| clk_sample | clk_sample | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_sdram | clk_sdram | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_sensor | clk_sample | +6.616 | +6.526 | +7.597 | +6.233 |
| clk_sensor | clk_sensor | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_tx | clk_tx | +0.394 | +0.394 | +0.394 | +0.394 |
| master_clk | master_clk | +0.396 | +0.394 | +0.396 | +0.488 |
| rgmii_rxc | rgmii_rxc | +0.394 | +0.394 | +0.394 | +0.394 |
| clk_local_sample | clk_local_sample | +0.599 | +2.048 | +0.398 | +0.437 |
| clk_master_sample | clk_master_sample | +1.700 | +1.532 | +0.398 | +0.396 |
| clk_master_sensor | clk_master_sensor | +0.396 | +0.922 | +0.398 | +0.396 |

The worst clk_core path is now a LUT RAM write address in the per-chip
registers (`record_chip` to `record_mem`, +0.314 ns on seed 3). The
clk_sdram_read rows are gone, because the read data are captured in the DQ
I/O cells on clk_sdram. The unchecked synchronizer input from clk_sensor into
clk_sample has +0.172, -0.445, -0.861 and +0.451 ns on seeds 1 to 4, so on
seeds 2 and 3 some lanes take the gearbox toggle one clk_sample edge early.
Those lanes then write the held register on the clk_sample edge that
coincides with a clk_sensor edge, not the middle one. The toggle is taken at
that edge only when the clk_sample edge comes later than the clk_sensor edge
by more than the toggle's clock-to-output and route less the hold time, so
the held register still changes after the clk_sensor edge that samples it.
We worked this out from the gearbox's logic; `make hold` times the held
register at the middle edge only and did not check this case.

## Not checked

On-chip variation (no derate between launch and capture), the skew of the
global networks themselves (zero in nextpnr's model), the input hold of the
pins (the I/O budgets of the pin plan), and paths through the LUT RAMs'
write clock (nextpnr has no arc from WCK to the read data).
