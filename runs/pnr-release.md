# Release place and route

`make release-pnr` runs nextpnr-ecp5 0.11 without `--timing-allow-fail` on the
committed seed (3) and on seeds 1, 2 and 4, side by side, with the heap placer
and router2, writes SDF, and then checks the four logs with
tools/release_seeds.py, packs the committed seed's bitstream and runs the
hold, crossing and I/O reports on it. The runs below are in the order they
were made; each decided something.

## Runs on the way

| Run | RTL | Placer density | Outcome |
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

## What the release has instead

No release seed was routed on the release RTL, so there is no release
bitstream, and the hold, crossing and I/O reports have not been run on it.
The closest figures are:

| Run | RTL | Seeds | Every clock met | Thinnest clock |
|---|---|---|---|---|
| A (this record) | bd92435 | 2 of 4 finished | seed 2 | clk_sensor 81.10 MHz against 80 (+1.4%) |
| Exploratory route for the I/O report (runs/io-budgets.md) | d9454ce, before the per-chip registers | seed 3 | yes | clk_sdram +1.4% |
| runs/pnr-second.md | 6908af7 | 4 of 4 | all four | clk_sdram +1.7% on seed 4 |

The congestion that stops router2 is local to the frame decoders and reorder
buffers, which grew only slightly since commit 6908af7 routed on every seed;
the whole design grew by about 2,300 TRELLIS_COMB and 2,300 flops (per-chip
registers, counters wiring, MDIO master, clock switch, gearbox restart). The
next steps that follow from the heatmap are to give the decoders and buffers
room by constraining each chip's decoder and buffer to a region at its lanes
(regions made the heap legaliser fail in an earlier round, with a different
netlist), or to take LUTs out of them (the synchronous resets kept in LUTs
cost about 5,700 TRELLIS_COMB across the design).
