# Clock targets against the clocks chapter

The FREQUENCY lines of the .lpf come from constraints/pinplan.py, and `make
pinplan` only compared the committed file with the generator's output. At a
release, tools/release_seeds.py and tools/timing_report.py judged each routed
clock against the target that nextpnr printed, and flow/ooc.sh did the same
out of context, so a clock constrained slower than the clocks chapter would
have passed every check.

## Before

A scratch copy of the tree with pinplan.py changed to 20 MHz for clk_lo and
64 MHz for clk_sensor, the .lpf regenerated:

```
pinplan: 131 ports written to .../constraints/concentrator.lpf
pinplan: 131 ports checked, .../constraints/concentrator.lpf matches
```

The old tools/release_seeds.py on four copies of the stand-in log below,
seed 3 with those two targets: `committed seed 3: meets every clock; other
seeds meeting every clock: 1, 2, 4`, exit 0.

## Fix

constraints/clock_targets.py holds the clock list of the clocks chapter and
the three PLL outputs that feed the sensor clock switch, with the FREQUENCY
line of each clock that the .lpf constrains (clk_lo, master_clk, rgmii_rxc,
clk_sensor, clk_sample) and the names that nextpnr gives each clock.
pinplan.py fails, when writing and with `--check`, on a FREQUENCY line with
another figure, for a clock not in the list, given twice or missing, and on a
clock constraint it cannot parse. release_seeds.py, timing_report.py and
pick_seed.py fail a run whose targets differ from the list or that lacks a
figure for any clock with flop-to-flop paths (all but clk_sdram_out and
clk_tx90). flow/ooc.sh and the align and spill unit scripts require each
unit's clocks at a third above the list, rounded to the MHz as the scripts
give them.

The names nextpnr gives the clocks were taken from a probe, not kept:
clock_gen alone with a two-flop chain on each clock, placed and routed with
the clock lines of the .lpf.

```
Info: Max frequency for clock   'u_clocks.clk_master_sensor': 1416.43 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   'u_clocks.clk_master_sample': 1282.05 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock    'u_clocks.clk_local_sample': 1416.43 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock      'rgmii_rxc$TRELLIS_IO_IN': 1406.47 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock     'master_clk$TRELLIS_IO_IN': 1412.43 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock '$glbnet$clk_lo$TRELLIS_IO_IN': 505.56 MHz (PASS at 25.00 MHz)
```

clk_core, clk_sdram, clk_tx, clk_sensor and clk_sample are named as they
are, and the release runs of 1.0 also name some `$glbnet$clk_core`
(runs/pnr-second.md). The check drops `$glbnet$`, `$TRELLIS_IO_IN` and the
hierarchy before it looks a name up.

## After

pinplan.py changed to 20 MHz for clk_lo in a scratch copy of the new tree.
Writing the .lpf, `--check` with the committed .lpf, and `--check` with the
.lpf as the changed generator writes it each print

```
pinplan: clk_lo: FREQUENCY PORT "clk_lo" 20 MHz, the clocks chapter gives 25.00 MHz
```

and with the clk_sample line then dropped from both the generator and the
.lpf, `--check` adds

```
pinplan: clk_sample: no FREQUENCY NET "clk_sample" line
```

Each exits 1. tests/cases/clocks/release_seed3.log stands in for the end of
a routed log, with the figures of the committed seed 3 of the 1.0 release
(runs/pnr-release.md), and master_clk and the selector inputs at the lower
bounds of runs/pnr-second.md. With clk_lo at 20 and clk_sensor at 64 MHz in
seed 3:

```
| 3 (release) | $glbnet$clk_lo$TRELLIS_IO_IN | 20.00 | 150.15 | +650.8% | FAIL target |
| 3 (release) | clk_sensor | 64.00 | 88.86 | +38.8% | FAIL target |
release_seeds: seed 3: $glbnet$clk_lo$TRELLIS_IO_IN: target 20.00 MHz, the clocks chapter gives 25.00 MHz
release_seeds: seed 3: clk_sensor: target 64.00 MHz, the clocks chapter gives 80.00 MHz
committed seed 3: misses; other seeds meeting every clock: 1, 2, 4
```

exit 1. tests/clocks (17 tests, run by `make pinplan`) covers these cases,
a missing and an unknown clock in a release log, a slowed clk_core in a
report for timing_report.py and pick_seed.py, and out of context a unit
timed at its nominal clock, a missing clock and the clk net of counters and
mdio_master.

| Input | Before | After |
|---|---|---|
| pinplan.py and .lpf at 20 MHz clk_lo, 64 MHz clk_sensor | `--check` exit 0 | exit 1 |
| Release log of seed 3 with those targets | exit 0 | exit 1 |
| Committed .lpf | exit 0 | exit 0, 131 ports and 5 clock targets |
| Stand-in log on all four seeds | exit 0 | exit 0 |

flow/ooc.sh on the RTL of commit c56cb81, which this change leaves alone,
seed 1, every unit in three runs of four. The first run failed pixel_mask with `clock_targets: clk_core: no
figure in the report`. Alone, its clk_core only writes the mask memory from
the ports, and nextpnr logs `Clock 'clk_core' has no interior paths`, so
flow/ooc.sh now names clk_core as untimed for that unit (pixel_filter times
it) and pixel_mask passes when run again. The unit scripts of align and spill
(tests/unit/align/ooc.sh, tests/unit/spill/ooc.sh) end with `clock_targets:
2 clocks at a third above their clocks` and `3 clocks`.

| Unit | Clock | Target MHz | Achieved MHz |
|---|---|---|---|
| lane_rx | clk_sample | 213.04 | 371.61 |
| | clk_sensor | 107.01 | 125.77 |
| frame_decoder | clk_sensor | 107.01 | 138.72 |
| spill_buffer | clk_sdram | 178.03 | 180.18 |
| | clk_tx | 167.00 | 195.81 |
| | clk_core | 107.01 | 181.55 |
| net_top | clk_rx | 167.00 | 190.26 |
| | clk_tx | 167.00 | 181.55 |
| | clk_core | 107.01 | 143.74 |
| counters (clk) | clk_core | 107.00 | 120.54 |
| chip_regs | clk_core | 107.01 | 208.03 |
| | clk_sensor | 107.01 | 325.41 |
| mdio_master (clk) | clk_core | 107.00 | 181.82 |
| hit_histogram | clk_sensor | 107.01 | 115.42 |
| align_array | clk_core | 107.01 | 112.06 |
| | clk_sensor | 107.01 | 119.03 |
| pixel_mask | clk_sensor | 107.01 | 118.75 |
| pixel_filter | clk_core | 107.01 | 644.75 |
| | clk_sensor | 107.01 | 113.08 |
| action_unit | clk_core | 107.01 | 170.53 |
| | clk_sensor | 107.01 | 452.49 |

## Not checked

No routed run of the whole design was made, because release 1.1 does not
place, so the release scripts ran only on the stand-in. A name that a real
routed log gives and the list lacks fails the check as an unknown clock. In
CI only the five clocks with FREQUENCY lines are checked; the targets of
clk_core, clk_sdram, clk_tx and the selector inputs come from the PLL
settings and are first seen in a routed report. The out-of-context target
of clk_sample, 213 MHz, is a third above 160 MHz rounded down (213.33).
No planted fault was drawn for this check. The mutation script changes one
line of one file, and a frequency mutant of pinplan.py or of the .lpf makes
the two differ, which `make pinplan` catches with or without the clock
targets, so such a row would not exercise the table.
