# Out-of-context timing of every unit, one run

## Release RTL, commit 5472faf

`make ooc` at commit 92a6d5b (RTL of commit 5472faf), while a CI run loaded
the machine: 8 passed, 0 failed, in about 18 minutes. Every figure is the
one of the run below, and chip_regs gave the figures noted for commit 5472faf
under its table (1,355 TRELLIS_COMB, clk_core 203.79 MHz, clk_sensor 325.20
MHz), because the units' RTL is the same and nextpnr repeats a run exactly.

## RTL of commit a30c698

`make ooc` on the RTL of commit a30c698, seed 1, now eight units side by side
(flow/ooc.sh gained the counters, the per-chip register window and the MDIO
master). Every unit meets a third above each of its clocks. counters and
mdio_master name their one clock clk, so nextpnr times it at the default
107 MHz and warns that clk_core does not exist.

| Unit | TRELLIS_COMB | DP16KD | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|---|
| lane_rx | 251 | 0 | clk_sample | 213.04 | 371.61 |
| | | | clk_sensor | 107.01 | 125.77 |
| frame_decoder | 950 | 0 | clk_sensor | 107.01 | 137.70 |
| align_array (16 reorder buffers and the merge) | 13,559 | 144 | clk_core | 107.01 | 126.82 |
| | | | clk_sensor | 107.01 | 119.37 |
| spill_buffer | 1,868 | 8 | clk_sdram | 178.03 | 185.32 |
| | | | clk_tx | 167.00 | 192.01 |
| | | | clk_core | 107.01 | 196.12 |
| net_top | 4,434 | 5 | clk_rx | 167.00 | 185.67 |
| | | | clk_tx | 167.00 | 178.54 |
| | | | clk_core | 107.01 | 132.87 |
| counters | 905 | 2 | clk | 107.00 | 120.54 |
| chip_regs | 1,316 | 0 | clk_core | 107.01 | 208.99 |
| | | | clk_sensor | 107.01 | 375.52 |
| mdio_master | 225 | 0 | clk | 107.00 | 181.82 |

After this run the per-chip status read gained a register per chip and an OR
of four chips (commit 5472faf). chip_regs alone on that commit, same command:
1,355 TRELLIS_COMB, 927 FF, clk_core 203.79 MHz and clk_sensor 325.20 MHz
against 107.01. No other unit changed.

Two units missed on the way, on the RTL just before:

| Unit | Clock | Before | Cause | Fix | After |
|---|---|---|---|---|---|
| spill_buffer | clk_sdram | 174.55 | The power-up wait's 14-bit compare with zero ran through five LUT levels into the step logic and the running flag's enable | The end of the wait is registered a cycle early (wait_over) | 185.32 |
| net_top | clk_tx | 166.20 | The packetizer's header lookups, a 16-way AND-OR with the ARP select, took seven LUT levels from the one-hot slot to the look-ahead registers. With that fixed, the reply FIFO's empty compare sat in front of the block RAM's read address (164.74) | Each lookup is registered as two halves of eight positions, ORed where the byte is taken, and the async FIFO's empty flag is registered | 178.54 |

The lane receiver's clk_sample figure fell from 559.6 to 371.6 MHz with the
gearbox's early write phase after a clock stop; it keeps a large margin.

## Per-chip registers, RTL of commit a9d0d8b

The units that the per-chip registers touch, each run alone with the
`run_unit` commands of flow/ooc.sh (seed 1, same targets), not through
`make ooc`. lane_rx and spill_buffer did not change and were not run again.
chip_regs (the register window with its clk_sensor handshake) and counters are
not units of flow/ooc.sh; they were run the same way, counters with its one
clock named clk.

| Unit | TRELLIS_COMB | DP16KD | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|---|
| frame_decoder | 950 | 0 | clk_sensor | 107.01 | 137.70 |
| align_array (16 reorder buffers and the merge) | 13,559 | 144 | clk_core | 107.01 | 126.82 |
| | | | clk_sensor | 107.01 | 119.37 |
| net_top | 4,398 | 5 | clk_rx | 167.00 | 173.07 |
| | | | clk_tx | 167.00 | 181.65 |
| | | | clk_core | 107.01 | 141.24 |
| chip_regs | 1,316 | 0 | clk_core | 107.01 | 208.99 |
| | | | clk_sensor | 107.01 | 375.52 |
| counters | 905 | 2 | clk | 107.01 | 120.54 |

The first net_top run, with the ENABLE write decoded inside global_regs,
missed two clocks on paths in the packetizer that the change did not touch
(clk_tx 158.00 MHz, clk_rx 165.23 MHz, 4,463 TRELLIS_COMB). The same commands
on the unchanged network RTL gave the figures of the run below (187.90,
173.82, 124.07 MHz), so the miss came from the new placement; with the decode
moved into chip_regs the unit meets every clock. The frame decoder and the
alignment block were run on commit c10e8e4, whose files for these units are
those of a9d0d8b. The counters unit, 120.5 MHz, has the least margin of the
new logic: its scanner picks a chip's status bit through a 16-chip mux in one
cycle.

## RTL of commit 6908af7

`make ooc` on the RTL of commit 6908af7, seed 1, the five units side by side
(11 min 4 s of wall clock).
flow/ooc.sh now elaborates the hierarchy and removes `syn_useioff` before
synthesis, because out of context there are no pin buffers for the SDRAM
I/O registers; without that the spill buffer did not pack. Every clock
passes:

| Unit | TRELLIS_COMB | DP16KD | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|---|
| lane_rx | 248 | 0 | clk_sample | 213.04 | 559.60 |
| | | | clk_sensor | 107.01 | 127.00 |
| frame_decoder | 940 | 0 | clk_sensor | 107.01 | 130.14 |
| align_array (16 reorder buffers and the merge) | 13,416 | 144 | clk_core | 107.01 | 117.80 |
| | | | clk_sensor | 107.01 | 121.71 |
| spill_buffer | 1,870 | 8 | clk_sdram | 178.03 | 188.57 |
| | | | clk_core | 107.01 | 195.35 |
| | | | clk_tx | 167.00 | 195.05 |
| net_top | 4,400 | 5 | clk_rx | 167.00 | 187.90 |
| | | | clk_tx | 167.00 | 173.82 |
| | | | clk_core | 107.01 | 124.07 |

Against the run below: the frame decoder gained 19% from its registered
header age and window flags, the alignment block lost 2,100 TRELLIS_COMB to
the byte-sliced data rings and is placed without boxes, and the spill
buffer's clk_tx now has a path inside the unit (block RAM into the output
slice's entries) where it had none. A run on the RTL of commit c16eed8 gave
the spill buffer's clk_tx 157.9 MHz, a miss, with the first slice's select
after the block RAM; the same run on commit 387c40f, with the entries loaded
through enables only, gave 194.86 MHz.

On the RTL of commit 873f0ae (before the spill flush and packetizer read
changes) the same run gave the spill buffer 192.57, 188.01 and 191.17 MHz
(clk_sdram, clk_core, clk_tx) and the network unit 184.74, 178.38 and
132.91 MHz (clk_rx, clk_tx, clk_core); the other units are unchanged.

## RTL of commit 4f292ef

`make ooc` (flow/ooc.sh) synthesizes each unit alone and places and routes it
alone at a third above each of its clocks, seed 1, the five units side by
side, on the RTL of commit 4f292ef. The alignment block is placed with the
heap placer and no placement boxes (the static placer does not legalize its
block RAMs); the other units use the static placer. This run passed every
clock; the unit records (runs/ooc-receive.md, ooc-align.md, ooc-spill.md,
ooc-network.md) hold the other seeds and the history.

| Unit | TRELLIS_COMB | DP16KD | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|---|
| lane_rx | 246 | 0 | clk_sample | 213.04 | 521.65 |
| | | | clk_sensor | 107.01 | 135.92 |
| frame_decoder | 828 | 0 | clk_sensor | 107.01 | 109.53 |
| align_array (16 reorder buffers and the merge) | 15,512 | 112 | clk_core | 107.01 | 115.53 |
| | | | clk_sensor | 107.01 | 111.41 |
| spill_buffer | 1,754 | 8 | clk_sdram | 178.03 | 194.06 |
| | | | clk_core | 107.01 | 184.60 |
| | | | clk_tx | 167.00 | 260.82 |
| net_top | 4,435 | 5 | clk_rx | 167.00 | 174.40 |
| | | | clk_tx | 167.00 | 174.06 |
| | | | clk_core | 107.01 | 130.23 |

The frame decoder (2.4% margin) and the alignment block (4.1% on clk_sensor)
are the closest to their targets. Hold times are not reported by nextpnr in
these runs and were not checked.

## Release 1.1, RTL of commit 1a2a061

`make ooc` on the RTL of release 1.1, seed 1, every unit side by side. The
list has grown by the units of the upgrade (pixel_mask, hit_histogram,
pixel_filter with both, and the action unit), and the spill and network
units carry their own last clk_tx reset stages (`LOCAL_RESET`), as in the
design.

| Unit | TRELLIS_COMB | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|
| lane_rx | 251 | clk_sample | 213.04 | 371.61 |
| | | clk_sensor | 107.01 | 125.77 |
| frame_decoder | 947 | clk_sensor | 107.01 | 138.72 |
| align_array | 13,857 | clk_core | 107.01 | 112.06 |
| | | clk_sensor | 107.01 | 119.03 |
| spill_buffer | 1,863 | clk_sdram | 178.03 | 180.18 |
| | | clk_core | 107.01 | 181.55 |
| | | clk_tx | 167.00 | 195.81 |
| net_top | 4,563 | clk_tx | 167.00 | 162.34, miss |
| | | clk_rx | 167.00 | 174.13 |
| | | clk_core | 107.01 | 133.51 |
| counters | 905 | clk_core | 107.00 | 120.54 |
| chip_regs | 1,426 | clk_core | 107.01 | 208.03 |
| | | clk_sensor | 107.01 | 325.41 |
| mdio_master | 225 | clk_core | 107.00 | 181.82 |
| hit_histogram | 226 | clk_sensor | 107.01 | 115.42 |
| pixel_mask | 1,541 | clk_sensor | 107.01 | 118.75 |
| pixel_filter | 1,808 | clk_sensor | 107.01 | 113.08 |
| | | clk_core | 107.01 | 644.75 |
| action_unit | 153 | clk_core | 107.01 | 170.53 |
| | | clk_sensor | 107.01 | 452.49 |

Every unit but the network unit meets its clocks. The network unit misses
clk_tx by 2.8% on a path from the MAC's ready through the ARP FIFO's empty
copy into the packetizer's payload read (runs/tx-loop.md). The spill unit's
clk_sdram margin is 1.2%, and pixel_filter passes on seed 1 with 5.7%
(runs/ooc-mask.md has seeds 2 and 3, down to 0.03%).

## RTL of commit 83d405d

`make ooc`'s units on the RTL after the later deadline, the clock switch
reversal fix and the histogram clear's wait, seed 1. The nine units that
these changes leave alone but for the decoder ran on commit a73cede, whose
RTL of those units is the same, and pixel_mask, hit_histogram and
pixel_filter on commit 83d405d. Every target now comes from
constraints/clock_targets.py. Every unit meets every clock.

| Unit | TRELLIS_COMB | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|
| lane_rx | 251 | clk_sample | 213.04 | 371.61 |
| | | clk_sensor | 107.01 | 125.77 |
| frame_decoder | 961 | clk_sensor | 107.01 | 136.28 |
| align_array | 13,857 | clk_core | 107.01 | 112.06 |
| | | clk_sensor | 107.01 | 119.03 |
| spill_buffer | 1,863 | clk_sdram | 178.03 | 180.18 |
| | | clk_core | 107.01 | 181.55 |
| | | clk_tx | 167.00 | 195.81 |
| net_top | 4,593 | clk_tx | 167.00 | 181.55 |
| | | clk_rx | 167.00 | 190.26 |
| | | clk_core | 107.01 | 143.74 |
| counters | 905 | clk_core | 107.00 | 120.54 |
| chip_regs | 1,426 | clk_core | 107.01 | 208.03 |
| | | clk_sensor | 107.01 | 325.41 |
| mdio_master | 225 | clk_core | 107.00 | 181.82 |
| hit_histogram | 228 | clk_sensor | 107.01 | 117.30 |
| pixel_mask | 1,543 | clk_sensor | 107.01 | 118.86 |
| pixel_filter | 1,821 | clk_sensor | 107.01 | 112.46 |
| | | clk_core | 107.01 | 612.00 |
| action_unit | 153 | clk_core | 107.01 | 170.53 |
| | | clk_sensor | 107.01 | 452.49 |

The decoder gains 14 TRELLIS_COMB for the later deadline and keeps 27% over
its target. The network unit now meets clk_tx with 8.7%, after the reply
take and FIFO compare changes (runs/tx-loop.md). The thinnest margins are
the spill unit's clk_sdram (1.2%, unchanged) and pixel_filter's clk_sensor
(5.1%, 5.7% before the clear's wait).

## RTL of commit 651c0f5

`bash flow/ooc.sh frame_decoder align`, seed 1, after the decoders gained
the clock switch tag of their lane words. No other unit's RTL changed, so
the table above stands for the other ten. slot_flags, which also changed,
is in none of the units. align_array ran on commit cbc71b1, whose RTL of
that unit is the same.

| Unit | TRELLIS_COMB | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|
| frame_decoder | 1,034 | clk_sensor | 107.01 | 139.74 |
| align_array | 13,857 | clk_core | 107.01 | 112.06 |
| | | clk_sensor | 107.01 | 119.03 |

The decoder gains 73 TRELLIS_COMB for the tag (two 7-bit age counters,
the window compare, a flag per frame and one more distributed-RAM cell a
lane, 10 in all) and keeps 31% over its target. With one age counter
(commit cbc71b1) it took 1,012 at 133.17 MHz. align_array is unchanged.

## Receive units, RTL of commit 48944b0

`bash flow/ooc.sh lane_rx frame_decoder frame_timer`, seed 1, for the
receive chapter's resources table, whose figures were older. frame_timer
joined flow/ooc.sh for this run. The clock monitor's change in this commit
is in none of these units. Wall time 17 s for the three side by side.

| Unit | TRELLIS_COMB | FF | Clock | Target MHz | Achieved MHz |
|---|---|---|---|---|---|
| lane_rx | 251 | 181 | clk_sample | 213.04 | 371.61 |
| | | | clk_sensor | 107.01 | 125.77 |
| frame_decoder | 1,034 | 876 | clk_sensor | 107.01 | 139.74 |
| frame_timer | 100 | 52 | clk_sensor | 107.01 | 288.93 |

The decoder's synthesis gives 664 LUT4, 112 CCU2C, 10 TRELLIS_DPR16X4 and
876 flip-flops, and its figures match the run on commit 651c0f5. lane_rx
keeps 17.5% over its clk_sensor target, the thinnest of the three.
