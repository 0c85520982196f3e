# Release place and route

`make release-pnr` runs nextpnr-ecp5 0.11 without `--timing-allow-fail` on the
committed seed (3) and on seeds 1, 2 and 4, side by side, with the static
placer and router2. Before placement flow/ebr_floorplan.py binds every block
RAM to its site from constraints/ebr_sites.txt. The target writes SDF, checks
the four logs with tools/release_seeds.py, packs the committed seed's
bitstream and runs the hold, crossing and I/O reports on it. The runs below
are in the order they were made; each decided something. Runs A to F used
the heap placer.

## Runs on the way

| Run | RTL | `--placer-heap-beta` | Outcome |
|---|---|---|---|
| A | commit bd92435 (per-chip registers and counters merged) | 0.9 | Seed 2 routed in 527 s (82 router2 iterations) and met every clock, the thinnest clk_sensor at 81.10 MHz (+1.4%). Seeds 1, 3 and 4 were still routing after about 35 min when the run was stopped for the RTL fixes that followed. |
| B | commit a30c698 | 0.9 | No seed converged. After about 25 min of routing the overuse grew on all four (overused wires at the last iteration read: seed 1, iteration 81: 2,061; seed 2, 36: 6,576; seed 3, 34: 4,384; seed 4, 30: 7,061). Stopped. |
| C | commit a30c698, seed 2, `--timing-allow-fail`, router2 heatmaps | 0.9 | Diagnostic. At router2 iteration 4, 29% of the overused wires carried reorder buffer nets, 28% frame decoder nets and 11% lane receiver nets; at iteration 25 the reorder buffers held 38% and the decoders 33% of 4,184 overused wires. The per-chip register sources (lines_used, window_centres) were 4%. The congestion is local to the densest units, not in the channels to the centre. |
| D | commit 5472faf (per-chip status read registered next to each chip) | 0.9 | No seed converged: 5,163 to 6,593 overused wires after 22 to 50 iterations, growing. Stopped. |
| E | commit 5472faf | 0.75 | The router's figures were those of run D at the same iterations (seed 1, iteration 21: 1,161,458 wires and 2,941 overused in both; seed 4, iteration 8: 1,152,608 and 9,371), so the lower density limit left the placement unchanged. Stopped. |

Run D's change reduced the wires to the register window from 864 to 128 but
did not touch the congestion that run C found inside the decoders and buffers.
For run E the heap placer's density limit (`--placer-heap-beta`, the largest
share of a region that it fills) was lowered from 0.9 to 0.75, so that the
densest units would spread over more routing; it had no effect on this
design, and the option was taken out again. Run F uses router1, nextpnr's
other router, which rips up and reroutes net by net instead of negotiating
all nets at once, on the same placement.

## Run F, router1

Run F (`make release-pnr RELEASE_DIR=build/release-r1`, commit 5472faf,
router1) had the same placements as runs D and E. router1 works through the
253,154 arcs of the design with rip-up. On the committed seed 184,005 arcs
were still to route after 698 s and 157,880 after 1,247 s, the rate falling
from about 90 to about 45 arcs a second as the rip-ups grew (seed 1: 205,196
after 1,007 s; seed 2: 202,281 after 1,174 s; seed 4: 205,330 after
1,203 s). At that rate the committed seed would need more than an hour more,
so the release was landed without the run's result.


## Runs G to J: the static placer on fixed block RAM sites

The heap placer fills only rows 0 to 84 of the 95, at about 70% of the LUT
slots in the rows it uses (no cell in rows 85 to 93 on the four seeds of
commit 6908af7 nor on the exploratory route of runs/io-budgets.md). Its density limit is set inside nextpnr's ECP5 back end
(`cfg.beta = 0.75` in its arch.cc, after the command line is read), which is
why `--placer-heap-beta` changed nothing in runs E and c3. The static placer
spreads the cells over the whole die, but on its own it leaves 23.7% of the
block RAMs overlapping (runs/pnr-first.md). With every DP16KD bound to a site
before placement it legalizes at once. The block RAM sites of run H were
taken from the routed netlist of an earlier heap run of this design
(seed 1, 52,173 TRELLIS_COMB, the netlist size of commit 6908af7; the run's
exact commit was not recorded), now constraints/ebr_sites.txt.

Runs G to J were made side by side, ten to twelve nextpnr processes on the
machine at once, on the RTL of commit 5472faf. Netlist s is the release
synthesis with synchronous set and reset mapped to the flops' LSR (5,654
fewer LUT4, 48,846 TRELLIS_COMB after packing instead of 54,498); netlist l
keeps them in LUTs as before. Routed Fmax in MHz, misses in bold:

| Run | Netlist, placer, block RAM sites | Seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc | Wall clock |
|---|---|---|---|---|---|---|---|---|---|
| target | | | 80 | 160 | 80 | 133.33 | 125 | 125 | |
| H1 | s, static, heap sites | 1 | 86.01 | 266.24 | 85.27 | **132.35** | 137.01 | 167.11 | 18 min 42 s |
| H2 | s, static, heap sites | 2 | 84.08 | 268.89 | 86.51 | 144.74 | 137.48 | 145.60 | 16 min 49 s |
| H3 | s, static, heap sites | 3 | 88.86 | 258.73 | 84.79 | 140.49 | 129.53 | 161.34 | 16 min 37 s |
| H4 | s, static, heap sites | 4 | 81.69 | 242.90 | 86.64 | 155.38 | 135.57 | 157.88 | 18 min 23 s |
| I1 | s, static, row plan | 1 | 82.28 | 220.31 | **77.05** | 171.59 | 134.16 | 161.00 | 19 min 49 s |
| I2 | s, static, row plan | 2 | 92.01 | 263.23 | 89.29 | 168.61 | 146.22 | 133.64 | 21 min 6 s |
| I3 | s, static, row plan | 3 | 80.81 | 238.55 | 88.82 | 151.06 | **122.84** | 151.75 | 19 min 54 s |
| I4 | s, static, row plan | 4 | 88.07 | 254.32 | 92.66 | 180.80 | 134.48 | 156.42 | 19 min 36 s |
| J2 | l, static, heap sites | 2 | 86.67 | 230.31 | 90.93 | 162.58 | 134.05 | 145.26 | 19 min 47 s |
| J3 | l, static, heap sites | 3 | 83.12 | 248.20 | 90.65 | 148.50 | 151.08 | 156.01 | 18 min 7 s |

* G (s, heap placer, router2, seeds 1 to 4): HeAP took 21 to 37 minutes on
  seeds 1, 2 and 4 and had not finished after 50 minutes on seed 3, with a
  placed wirelength of 600,753 to 611,502 against 415,823 to 419,868 for the
  static placer in run H. After 60 to 90 minutes router2 still had 9,347 to
  15,288 overused wires at iterations 6 to 13, and the runs were stopped.
* H: every run routed in 61 to 74 router2 iterations, about 5 minutes, and
  seeds 2, 3 and 4 met every clock. Seed 1 misses clk_sdram by 0.7%.
* I replaced the heap sites by a plan of our own, each unit's RAMs on
  neighbouring sites of one EBR row next to its pins (chips 8 and 9 with the
  network, JTAG, counters and spill in row 22, chips 0 and 10 to 13 in row
  46, chips 1 to 3, 14 and 15 in row 70, chips 4 to 7 in row 82). The
  wirelength fell to 359,851 to 377,863, but only seeds 2 and 4 met every
  clock, and the committed seed missed clk_tx, so the heap sites were kept.
* J shows that the placer, not the smaller netlist, made the design route:
  with the synchronous resets still in LUTs seeds 2 and 3 met every clock.
  We kept netlist s for its 5,654 LUTs, the same mapping the out-of-context
  flow already used.

Both new scripts stop on bad input. flow/ebr_floorplan.py, run by nextpnr on
a copy of the site list cut to its first 96 sites (in /tmp, not kept), stops
before placement with `RuntimeError: ebr_floorplan: no site for 71 block
RAMs, first u_concentrator.g_chip[0].u_buffer.desc_mem.0.0`.
tools/ebr_sites.py on a netlist whose one block RAM has no site prints
`ebr_sites: block RAM a has no site in /tmp/bad.json` and exits 1.

## Release run

`make release-pnr` at commit 92a6d5b (RTL of commit 5472faf), the four seeds
side by side with other runs on the machine. The seeds finished 17.5 to 20
minutes after the target started, synthesis included. Every seed placed and routed exactly as in run H (the
committed seed's SDF and bitstream configuration are byte for byte run H3's).
tools/release_seeds.py:

| Seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc | clk_lo |
|---|---|---|---|---|---|---|---|
| target | 80 | 160 | 80 | 133.33 | 125 | 125 | 25 |
| 3 (committed) | 88.86 (+11.1%) | 258.73 | 84.79 (+6.0%) | 140.49 (+5.4%) | 129.53 (+3.6%) | 161.34 | 150.15 |
| 1 | 86.01 | 266.24 | 85.27 | **132.35 (-0.7%)** | 137.01 | 167.11 | 133.40 |
| 2 | 84.08 | 268.89 | 86.51 | 144.74 | 137.48 | 145.60 | 126.10 |
| 4 | 81.69 (+2.1%) | 242.90 | 86.64 | 155.38 | 135.57 | 157.88 | 134.52 |

```
committed seed 3: meets every clock; other seeds meeting every clock: 2, 4
```

The clock selectors' enable clocks and master_clk pass by a wide margin on
every seed. Seed 1's nextpnr exits with its error on clk_sdram, so
`make -k` goes on and the target passes, as the release rule allows. The
worst path of each thin clock on the committed seed:

| Clock | Path | Delay, ns | Cause |
|---|---|---|---|
| clk_tx | the clk_tx domain reset `rst_tx` from its synchronizer at (8, 24) to a packetizer flop at (62, 23) | 7.72 (7.04 routing, 55 tiles, 1 cell) | a synchronous reset on a long net |
| clk_sdram | the controller's `write_slot` to the write FIFO's EBR address at (87, 22) | 7.12 (6.19 routing, 3 cells) | the FIFO's EBR 20 tiles below the controller |
| clk_core | counter logic to the counters' `push_index` | 11.79 (9.78 routing, 10 cells) | counter bank update |
| clk_sensor | decoder 12, `cycle_now` through `send` to `commit_desc` | 11.25 (10.14 routing, 5 cells) | a stretched decoder |

On seed 1 clk_sdram fails on the controller's FIFO reset stage through
`reset_sdram` to `plan_fresh` (7.56 ns, 16 tiles).

After routing the target ran the reports on the committed seed:

* `make hold`: every checked path meets hold, worst +0.314 ns (clk_core).
  We ran it on the other three seeds as well. All pass, worst +0.314 to
  +0.317 ns (runs/hold.md).
* `make crossings`: 45 rows, 1,634 paths between clocks, 0 failures
  (runs/crossings.md).
* `make io-report`: every listed pin found, every figure within its
  allowance (runs/io-budgets.md).

ecppack wrote build/release/concentrator.bit. Utilization after packing:
48,846 TRELLIS_COMB (58%), 45,305 TRELLIS_FF (54%), 167 of 208 DP16KD, 669
TRELLIS_RAMW, 131 TRELLIS_IO, 47 IOLOGIC and 57 SIOLOGIC, 3 of 4 EHXPLLL, 10
DCCA.

![Placement, committed seed 3](placement-release.png)

Colours: lane receivers orange, frame decoders light blue, reorder buffers
green, alignment and merge dark orange, spill buffer blue, network pink,
sensor control and counters yellow. The placer uses rows 85 to 93 (4,036
LUTs there), and the units of the two halves mix in the middle of the die
around the shared block RAM rows (floorplan chapter).
