# Place and route of the whole device: the first routed runs

Every run here is nextpnr-ecp5 0.11.1 on the whole design, `--85k --package
CABGA381 --speed 8`, with constraints/concentrator.lpf, `--router router2`,
`--timing-allow-fail`, `--report` with `--detailed-timing-report`, and
`--write` for the routed netlist; the placer and seed are given per run. The
runs went four side by side. Figures are nextpnr's: the placement estimate
where a run did not route, the routed timing analysis where it did. Hold
times are not reported by nextpnr for this device and were not checked.

The netlists, by the commit of their RTL (synthesis with flow/synth.ys as it
stands from commit 3f7b862 on: synchronous set and reset kept in LUTs):

| Netlist | RTL at | What changed before it |
|---|---|---|
| n1 | 792d42d | Hierarchy kept for lanes, decoders, buffers and synchronizers; each lane synchronizes the clk_sample reset request itself; two-entry register slice on the spill read FIFO output |
| n2 | 40e69e8 | SDRAM command, address, mask, DQ and DQ tristate registers in the I/O cells |
| n3 | d395543 | Reorder buffer data ring as eight 2,048 x 9 byte slices instead of three banks of 512 x 36 |
| n4 | c16eed8 | SDRAM controller reset kept apart from the FIFOs' copy; decoder lanes' header age and window flags registered |
| n5 | 387c40f | Spill output slice as a two-entry register FIFO loaded through enables |
| n6 | 873f0ae | Output register after the slice's entries; one DQ release flop per byte |
| n7 | 6908af7 | The spill slice's flush without the clk_tx reset; the packetizer's payload RAM reads every cycle |

## Static placer, n1, seed 1: stopped, no placement

As in the first attempts, the RAM overlap stayed at 23.7% from iteration 550
to iteration 5,204 (35 minutes), and the run was stopped:

```
Info: overlap: COMB=1.9%, FF=0.2%, RAM=23.7%, MUL=0.0%
```

The static placer does not legalize this design's block RAMs; `make pnr`
uses the heap placer.

## Heap placer, n1 and n2: placed, routing did not converge

| Run | Netlist, seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc |
|---|---|---|---|---|---|---|---|
| target | | 80 | 160 | 80 | 133.33 | 125 | 125 |
| a1 | n1, 1 | 93.29 | 309.79 | 90.83 | 129.15 | 126.79 | 217.44 |
| a2 | n1, 2 | 92.70 | 322.16 | 90.33 | 135.34 | 103.92 | 171.26 |
| b1 | n2, 1 | 79.11 | 298.69 | 92.28 | 120.58 | 113.42 | 189.36 |
| b3 | n2, 3 | 72.82 | 322.16 | 89.82 | 128.22 | 127.80 | 201.17 |

(placement estimates, MHz). clk_sample, which the first runs estimated at 88
to 96 MHz, now passes at about twice its clock: the per-lane reset
synchronizers removed the one flop that released lanes on both side banks.

router2 stalled on every run. Overused wires, the least reached and at the
iteration when the run was stopped:

| Run | Least overused (iteration) | Last (iteration) |
|---|---|---|
| a1 | 5,066 (18) | 5,066 (18) |
| a2 | 6,058 (16) | 6,999 (22) |
| b1 | 9,029 (13) | 9,404 (15) |
| b3 | 2,240 (26) | 3,946 (37) |

a1 wrote router2's congestion maps (`--router2-heatmap`). At iteration 18,
of 10,224 overuse counts by net, 56.5% were on nets inside the reorder
buffers, 13.8% on the nets between the units at the top of the concentrator
(buffer to controller and decoder to buffer), 11.9% in the alignment
controller and 9.3% in the decoders. The buffer nets were above all the EBR
outputs of the three banks and their 3:1 select (bank0_q, bank1_q, bank2_q:
2,797 counts) and the line write data that went to all three banks
(line_wdata: 655). The hot tiles were in the centre of the die, x 47 to 69
and y 19 to 41, around the EBR row at y 22 where the placer gathered buffers
next to the controller.

Fix: the data ring became eight byte slices, one EBR each in 2,048 x 9 mode
(netlist n3). Each EBR takes 8 write bits and gives 8 read bits, and the
select is gone: 2,100 fewer LUT4, 32 more EBRs (167 of 208).

A further try on n3 with `--placer-heap-beta 0.75` (run c3) gave the same
placer iterations as seed 1 without it, figure for figure, so the option has
no effect here; it was stopped.

## Heap placer, n3: routed

Every n3 run routed, in 22 to 23 minutes of wall clock each (HeAP 510 to
550 s, router2 250 to 310 s, 46 to 91 router iterations, 2.7 GB of memory).
Routed Fmax, MHz:

| Run | Seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc |
|---|---|---|---|---|---|---|---|
| target | | 80 | 160 | 80 | 133.33 | 125 | 125 |
| c1 | 1 | **79.73** | 355.24 | 96.03 | 133.90 | 128.44 | 163.56 |
| c2 | 2 | 83.00 | 349.90 | 94.74 | **127.67** | 131.42 | 177.02 |
| c4 | 3 | 81.17 | 361.27 | 86.60 | **125.90** | 128.77 | 129.08 |
| c5 | 4 | 82.58 | 303.67 | 100.41 | **130.92** | 132.24 | 158.60 |

Worst paths and their causes:

* clk_sdram, c2, c4 and c5 (7.64 to 7.94 ns against 7.5): from
  `u_spill.reset_sdram` to the controller's planning flops, 7 cells, 6.2 to
  6.5 ns of routing, the longest route 31 to 56 tiles. The controller keeps
  two copies of its retimed reset, one for its own logic and one for the
  FIFOs' asynchronous resets, but synthesis merged them, and the one flop sat
  near the FIFOs. Fix in n4: the FIFOs' copy is a `keep_flop` instance.
  In c1 the worst is inside the controller (`group_bank` to `a_q`, 7.47 ns).
* clk_sensor, c1 (12.54 ns against 12.5): inside one frame decoder, from a
  lane's `found_stamp` through the header age sum, the age comparison and
  `acquire` to `frame_age`, 12 cells, 9.56 ns of routing. In c2 and c4 the
  worst clk_sensor path runs from `cycle_seen` through the 14-bit window
  distance, `window_open` and `accept` to `frame_age` (14 and 15 cells).
  Fix in n4: the header age is a register that steps with `now`, and the
  window flags are registered from the three differences the next centre can
  give (the same values, one cycle earlier; the receive co-simulation passes
  all 229 cases).
* clk_tx (7.61 to 7.79 ns against 8): the block RAM output of the spill read
  FIFO or of the packetizer's payload memory, 4.4 to 4.6 ns of it the EBR
  clock-to-output, into a register or the next-word logic 21 to 40 tiles
  away. It passes on every seed with 2.7 to 5.8% margin.
* rgmii_rxc, c4 (7.75 ns against 8): the request FIFO's write pointer at the
  RGMII pins (x 3) to its EBR at x 75, 52 tiles. It passes.

The clk_sdram_read to clk_sdram crossing, which the clocks chapter budgets at
6.09 ns, takes 1.34 ns in c1 (capture register to `read_q`). The SDRAM DQ
input routes from the pin buffers to the fabric capture registers are 0.78
to 1.55 ns in c1, 0.77 to 1.96 ns in c2 and 0.75 to 1.52 ns in c4, a
spread of up to 1.2 ns between pins, more than the 0.5 ns variation the pin
plan chapter assumes for X.

clk_sdram_read, clk_tx90 and the sensor clock outputs have no path from a
flop to a flop of the same clock, so nextpnr lists no Fmax for them. The
clock-selector clocks (`u_clocks.clk_master_*`, `clk_local_sample`) are the
two-flop enable synchronizers of the fabric selectors, above 1,200 MHz in
every run; master_clk, whose only flops are the clock monitor's, is above
500 MHz in every run.

## Utilization, n3, c1 (after packing)

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 50,272 | 83,640 | 60.1 |
| TRELLIS_FF | 42,824 | 83,640 | 51.2 |
| DP16KD | 167 | 208 | 80.3 |
| TRELLIS_RAMW (distributed RAM) | 626 | 10,455 | 6.0 |
| TRELLIS_IO | 131 | 365 | 35.9 |
| IOLOGIC (IDDRX1F, ODDRX1F) | 47 | 224 | 21.0 |
| SIOLOGIC (SDRAM I/O registers) | 57 | 141 | 40.4 |
| EHXPLLL | 3 | 4 | 75.0 |
| DCCA | 10 | 56 | 17.9 |

## Heap placer, n4: routed, two of four seeds meet every clock

Routed Fmax, MHz, seeds side by side (22 to 30 minutes each, with the
out-of-context runs on the machine at the same time):

| Run | Seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc |
|---|---|---|---|---|---|---|---|
| target | | 80 | 160 | 80 | 133.33 | 125 | 125 |
| d1 | 1 | 89.96 | 366.84 | 92.20 | **131.58** | 129.60 | 177.05 |
| d2 | 2 | 84.32 | 352.49 | 102.74 | 134.92 | **124.25** | 167.06 |
| d3 | 3 | 88.30 | 308.93 | 99.73 | 140.41 | 138.52 | 167.42 |
| d4 | 4 | 85.11 | 339.44 | 90.11 | 139.31 | 136.33 | 169.84 |

clk_sensor now passes on every seed with 5.4 to 12.5% margin (it was 79.7 to
83.0); out of context the frame decoder went from 109.5 to 130.1 MHz at its
107 MHz target. The reset path is gone from the clk_sdram lists. What limits
each clock now:

* clk_sdram (d1 7.60 ns, d3 7.12 ns, d4 7.18 ns): the controller's issue
  logic, from `group_bank` or the controller reset through 6 to 8 cells to
  `a_q` or `plan_fresh`, with 5.5 to 6.3 ns of routing. The controller sits
  along the top edge, between the command and address pins at the left and
  the DQ pins at x 60 to 119, and its logic is stretched over 15 to 30
  tiles. Out of context the same logic meets 194 MHz.
* clk_tx, d2 (8.05 ns): from a packetizer control flop at (16, 2) to the
  write port of its payload EBR at (49, 22), 29 tiles; in d1 and d3 the spill
  read FIFO's EBR output into the output slice (7.22 to 7.72 ns, 4.62 ns of
  it in the EBR and the select).
* clk_sensor (11.12 to 11.86 ns against 12.5): inside a frame decoder, from
  a lane's `read_index` through the data checker to the decoded word or the
  counters, 7 to 9 cells, routes up to 40 tiles where a decoder is stretched.
* clk_core (9.73 to 11.10 ns against 12.5): a buffer's EBR output to its
  `line_data` or `head_desc` register 35 to 89 tiles away (the EBR and the
  register sit on opposite sides of the controller), and the register
  engine's bus.

`make pnr-seeds` runs four seeds and keeps the bitstream of the one with the
largest worst margin among those that meet every clock (tools/pick_seed.py);
on n4 that is seed 3, worst margin +5.3% (clk_sdram). ecppack wrote a
bitstream for each of the four (1.55 MB compressed).

The out-of-context run of the same RTL then showed the spill buffer's
clk_tx at 157.9 MHz against 167: the output slice put a two-level select
between the read FIFO's EBR output and its flops. The slice became a
two-entry register FIFO loaded through enables only (194.9 MHz out of
context), netlist n5.

## Heap placer, n5: routed, two of four seeds meet every clock

| Run | Seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc |
|---|---|---|---|---|---|---|---|
| target | | 80 | 160 | 80 | 133.33 | 125 | 125 |
| e1 | 1 | 87.06 | 355.24 | 98.07 | 146.18 | 135.48 | 158.55 |
| e2 | 2 | 89.73 | 354.11 | 93.01 | **132.42** | **115.97** | 171.91 |
| e3 | 3 | 83.20 | 316.96 | 89.87 | 155.16 | **117.66** | 181.79 |
| e4 | 4 | 87.99 | 346.26 | 100.05 | 145.86 | 127.84 | 162.00 |

(23 to 28 minutes each.) The block RAM to slice path is now 7.38 ns at
worst (e1), but in e2 and e3 the new worst clk_tx path runs from the slice's
entry select (`read_sel`, 64 loads) through the select into the
packetizer's 32-bit compare and subtract on `rd_data` (24 to 35 cells, 8.50
and 8.62 ns). Fix in n6: an output register after the entries, so that
`rd_data` comes from flops again. In e4 the worst clk_sdram path is the one
DQ release flop and its inverter driving the 32 tristate registers at pins
34 tiles away (6.86 ns); fix in n6: one release flop per byte, kept apart.
In e2 clk_sdram misses by 0.7% in the controller's issue logic
(`group_bank` to `a_q`, 8 cells, 7.55 ns), which n6 leaves as it is.

## Heap placer, n6 (`make pnr-seeds`): two of four seeds meet every clock

The bitstreams of this round were replaced by the next round's.

`make pnr-seeds` on the RTL of commit 873f0ae, the four seeds side by side
while CI ran on a clean clone on the same machine (41 minutes in all; HeAP
1,000 to 1,380 s and router2 320 to 360 s per seed). Routed Fmax, MHz:

| Seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc | clk_lo |
|---|---|---|---|---|---|---|---|
| target | 80 | 160 | 80 | 133.33 | 125 | 125 | 25 |
| 1 | 92.51 | 344.23 | 81.65 | 143.58 | **121.15** | 152.67 | 112.36 |
| 2 | 83.67 | 354.74 | 95.36 | 140.94 | **120.44** | 175.65 | 153.33 |
| 3 | 92.36 | 326.37 | 100.79 | 143.08 | 138.14 | 181.59 | 148.26 |
| 4 | 86.35 | 367.11 | 100.31 | 144.89 | 141.92 | 174.00 | 140.53 |

tools/pick_seed.py:

```
| build/pnr/seed1 | $glbnet$clk_tx | -3.1% | misses |
| build/pnr/seed2 | $glbnet$clk_tx | -3.6% | misses |
| build/pnr/seed3 | $glbnet$clk_sdram | +7.3% | meets every clock |
| build/pnr/seed4 | clk_sensor | +7.9% | meets every clock |
pick_seed: build/pnr/seed4 (worst margin +7.9%) -> build/pnr/concentrator.bit
```

clk_sdram passes on every seed with 5.7 to 8.7% margin (it missed on two of
four seeds in each earlier round), and clk_sensor with 4.6 to 15.6%. The
worst path of each clock in seed 4, the release bitstream:

| Clock | Path | Delay, ns | Cause |
|---|---|---|---|
| clk_sensor | decoder 12, lane `read_index0` through the data checker to `decoded_desc` | 11.58 (9.75 routing, 9 cells) | decoder stretched over 37 tiles |
| clk_sdram | controller `group_open` to `burst_go` | 6.90 (5.43 routing, 7 cells) | issue logic spread along the top edge |
| clk_tx | packetizer length logic to `last_next` | 7.05 (5.39 routing, 8 cells) | compare and subtract on the event length |
| clk_core | register engine `bus_addr` to a JTAG master's `half_period` | 9.97 (8.49 routing, 7 cells) | register bus across the network area |

The two misses, both clk_tx:

* Seed 1 (8.25 ns): the clk_tx domain reset `rst_tx`, from its synchronizer
  at (2, 24), through the read FIFO's `rd_flushing` (which ORs the FIFO's
  read-side reset into the flush) to the output slice's flops at (62, 7), a
  78-tile route of 6.23 ns. The slice's flush branch needs only the
  synchronized write-side reset; the read-side reset is already its
  asynchronous reset.
* Seed 2 (8.30 ns): a packetizer control flop at (28, 5) to the read port of
  its payload EBR at (69, 22), a 47-tile route of 3.40 ns.

Other figures of seed 4: the SDRAM DQ input routes from the pin buffers to
the capture registers are 0.75 to 1.55 ns; the clk_sdram_read to clk_sdram
crossing takes 1.62 ns against the 6.09 ns the clocks chapter budgets.
In seeds 1 and 3 the worst clk_core path is the domain reset `rst_core`
from its synchronizer to a reorder buffer's reset synchronizer input, 112
tiles and 9.9 to 12.3 ns: an asynchronous assertion, which nextpnr times as
a path.

Utilization of seed 4 (after packing):

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 52,188 | 83,640 | 62.4 |
| TRELLIS_FF | 42,959 | 83,640 | 51.4 |
| DP16KD | 167 | 208 | 80.3 |
| TRELLIS_RAMW (distributed RAM) | 626 | 10,455 | 6.0 |
| TRELLIS_IO | 131 | 365 | 35.9 |
| IOLOGIC (IDDRX1F, ODDRX1F) | 47 | 224 | 21.0 |
| SIOLOGIC (SDRAM I/O registers) | 57 | 141 | 40.4 |
| EHXPLLL | 3 | 4 | 75.0 |
| DCCA | 10 | 56 | 17.9 |

## Heap placer, n7 (`make pnr-seeds`): every seed meets every clock

Fix for the two clk_tx misses of n6: the output slice takes only the write
side's part of the read FIFO's flush (a flop; its own side's reset is
`rst_tx`, which already clears the slice asynchronously), and the
packetizer's payload RAM reads at its address in every cycle, so that its
read enable, which depends on the MAC's ready, no longer reaches the EBR
(`buffer_copy` still takes only the word of a read cycle).

`make pnr-seeds` on the RTL of commit 6908af7, the four seeds side by side
while CI ran on a clean clone on the same machine (40 minutes in all; HeAP
745 to 873 s and router2 307 to 351 s per seed). Routed Fmax, MHz:

| Seed | clk_sensor | clk_sample | clk_core | clk_sdram | clk_tx | rgmii_rxc | clk_lo |
|---|---|---|---|---|---|---|---|
| target | 80 | 160 | 80 | 133.33 | 125 | 125 | 25 |
| 1 | 82.45 | 324.68 | 100.83 | 136.44 | 129.55 | 173.40 | 130.55 |
| 2 | 91.27 | 353.86 | 84.39 | 150.72 | 133.39 | 158.93 | 140.49 |
| 3 | 86.70 | 356.00 | 96.34 | 149.52 | 136.67 | 165.76 | 145.58 |
| 4 | 98.04 | 313.77 | 93.45 | 135.61 | 128.02 | 163.45 | 147.08 |

tools/pick_seed.py:

```
| build/pnr/seed1 | $glbnet$clk_sdram | +2.3% | meets every clock |
| build/pnr/seed2 | $glbnet$clk_core | +5.5% | meets every clock |
| build/pnr/seed3 | clk_sensor | +8.4% | meets every clock |
| build/pnr/seed4 | $glbnet$clk_sdram | +1.7% | meets every clock |
pick_seed: build/pnr/seed3 (worst margin +8.4%) -> build/pnr/concentrator.bit
```

The worst path of each clock in seed 3, the release bitstream:

| Clock | Path | Delay, ns | Cause |
|---|---|---|---|
| clk_sensor | decoder 14, lane `read_index0` through the data checker to `decoded_desc` | 11.53 (9.88 routing, 8 cells) | decoder stretched, a 28-tile route |
| clk_sdram | controller `group_burst` to `slot_on` | 6.69 (4.71 routing, 8 cells) | issue logic |
| clk_tx | the register engine's reply FIFO read pointer to its EBR | 7.32 (5.67 routing, 7 cells) | Gray pointer logic into the EBR address |
| clk_core | register engine `bus_wdata` to a JTAG master's vector RAM output register | 10.38 (8.73 routing, 8 cells) | register bus across the network area |
| rgmii_rxc | MAC receive logic next to the RGMII pins | 6.03 (5.28 routing, 3 cells) | routing inside the MAC; 33% margin |
| clk_sample | a lane's gearbox toggle synchronizer to `write_half` | 2.81 (2.05 routing, 3 cells) | local; 122% margin |

The thinnest margins of the other seeds are clk_sdram in seeds 1 and 4 (the
controller's issue logic, `burst_go` and `group_bank` to `a_q`, 7.33 and
7.37 ns) and clk_core in seed 2 (the register engine's `bus_addr` to
`chip_enable`, 11.85 ns). In seed 4 the worst clk_core path is again the
domain reset `rst_core` into a buffer's reset synchronizer (10.70 ns), an
asynchronous assertion that nextpnr times as a path.

Other figures of seed 3: the SDRAM DQ input routes are 0.75 to 2.17 ns, a
spread of 1.4 ns; the clk_sdram_read to clk_sdram crossing takes 1.59 ns
against its 6.09 ns budget.

Utilization of seed 3 (after packing): TRELLIS_COMB 52,173 (62.4%),
TRELLIS_FF 42,959 (51.4%), DP16KD 167 of 208 (80.3%), TRELLIS_RAMW 626,
TRELLIS_IO 131, IOLOGIC 47 and SIOLOGIC 57, EHXPLLL 3 of 4, DCCA 10.
ecppack wrote each seed's bitstream (1.55 MB compressed).

The placement picture of this run is no longer kept; runs/ keeps the
picture of the release run (runs/placement-release.png).

In that picture the lanes sat at the side banks, the
decoders inward of them, buffers and the controller in the centre, the
spill buffer under the top banks and the network at the upper left.

## Not done in these runs

Hold times (nextpnr reports none for this device), a timing check of the
clock crossings against their budgets (nextpnr lists each crossing's worst
path, but its set_false_path has no effect; only the clk_sdram_read to
clk_sdram crossing was read), and the SDRAM and RGMII pin timing from routed
delays against the pin plan chapter's budgets.

The utilization table of n3 above is from run c1; the figures of the other
runs are in their logs, which are not kept.
