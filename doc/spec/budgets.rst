Floorplan and budgets
=====================

Floorplan
---------

The floorplan follows the pins, and nothing but the pins holds it. Chips 0 to
7 come in on bank 6 (left, lower) and chips 8 to 15 on bank 2 (right,
upper), so each half of the die holds eight chips' lane receivers, decoders
and reorder buffers, and the alignment controller sits between the halves.
The figures below are from seed 3 of the last round of place and route (RTL
of commit 6908af7, runs/pnr-second.md), the bitstream that round released.
Each box holds the middle 80 % of a unit's LUTs (10th to 90th percentile of
x and of y, in tiles, x 0 at the left and y 0 at the top; the die is 126 by
95).

==============================  =========  =======  ===============================
Unit                            x          y        Why it sits there
==============================  =========  =======  ===============================
Lane receivers 0 to 15          5-29       62-80    Pins on the left edge, y 47-92
Lane receivers 16 to 31         109-122    5-79     Pins on the right edge, y 11-44
Frame decoders 0 to 7           13-56      44-76    Between their lanes and buffers
Frame decoders 8 to 15          93-117     12-74    Same, on the right
Reorder buffers 0 to 7          41-72      18-59    Block RAM rows 22, 46, 70, 82,
Reorder buffers 8 to 15         80-100     11-69    beside the controller
Alignment controller and merge  57-97      8-64     Reads all sixteen buffers
Spill buffer and SDRAM          15-81      2-11     SDRAM pins on the top edge
controller
Network (MAC, packetizer,       6-32       5-32     RGMII pins in bank 7, upper
register engine)                                    left
JTAG masters                    4-21       25-41    JTAG pins in bank 7
Counters and clock monitor      31-62      12-23    Beside the register engine
Frame timer                     34-68      28-64    Between the decoders it feeds
==============================  =========  =======  ===============================

The placement picture of that run (runs/placement-second.png) shows the
units in colour. Two things differ from what the pins alone would suggest.
The right lanes spread down the right edge to y 81, although their pins end
at y 44, and their decoders and buffers take the upper right. No cell at all is
placed in rows 85 to 93, in any of the four seeds of that round, although
those rows hold about 1,100 slice tiles (8,900 LUTs). We have not found why
the heap placer leaves them empty.

No placement constraint is used in the whole-device runs, for two reasons
found in the place and route records. The heap placer did not legalize with
the regions tried (a region split a carry chain and placement stopped), and
the static placer does not legalize this design's block RAMs (23.7 % of them
stay overlapping). With the pins alone the heap placer gives the arrangement
above, and seed 1 of the same round, measured the same way, puts every box
within a few tiles of these.

The merge is the hardest closure point. Its read requests leave the centre
through registered paths, and the data come back through a pipelined 8:1
tree in each half, a 2:1 stage in the centre and a small skid FIFO, so no
path has to cross half the die in one cycle. Each unit is first timed alone
(out of context) at a third above its clock, that is 106.7 MHz for the 80 MHz
units, 213.3 MHz for clk_sample, 177.8 MHz for clk_sdram and 166.7 MHz for
clk_tx and clk_rx.

Room for the field upgrade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The upgrade adds at most 4,940 LUTs, about 310 per decoder, which brings the
device from 62.4 % to 68.3 % of its LUTs. It must close again on the same
pins and clocks with no placement constraint, unless one is made to work
first. What the release run shows about where that logic can go:

* The used rows (up to y 84) hold LUTs in 69.8 % of their slots. Within the
  boxes above the fill is 75 % for decoders 0 to 7, 68 % for decoders 8 to
  15, 83 and 76 % for the left and right lanes, and 59 % in the centre (x 56
  to 112, y 20 to 50) between the buffers and the controller. Rows 85 to 93
  are empty and lie directly below the left lanes, decoders 0 to 3 and
  decoders 12 and 13.
* The decoders are already the stretched units. Their middle 90 % spans 24
  to 55 tiles (half perimeter), and the worst clk_sensor path of the run is
  inside decoder 14, 11.53 ns against 12.5 ns (+8.4 %). The added logic must
  sit in the pipeline stage kept free between decode and the buffer write,
  so that no present decoder path gets longer.
* The other thin clocks are outside the decoders, but a larger design moves
  them too: clk_sdram in the controller's issue logic along the top edge
  (+1.7 % and +2.3 % on seeds 4 and 1), clk_core on the register bus across
  the network area (+5.5 % on seed 2) and clk_tx from the reply FIFO's
  pointer into its EBR (+9.3 % on seed 3).
* The I/O registers must stay in their I/O cells, which ``make io-report``
  checks on the routed run.

Reorder buffer depth
--------------------

A full frame carries 570 data words per lane, 1,140 in all, which fill 285
lines of four words. The plan allows 286 lines per frame, one more than the
final descriptor format needs, because the block header is made from the
descriptor and is not stored. We keep 286 as the allowance.

Each chip's header arrives within a quarter slot of the slot start, so event
n's last fragment is expected about 1.25 slots after the start of slot n. The
latency rule lets the event wait two more slots, and its merge then takes up
to half a slot (below). By then a chip that is ahead has frames n, n+1 and
n+2 complete and n+3 in progress, four frames, 4 x 286 = 1,144 lines of the
1,536. The data memory is eight EBRs in 2,048 x 9 mode, one per byte of the
line (alignment chapter); 1,536 lines was the natural size of the six EBRs of
512 x 36 it first used, and the margin is 392 lines (26 %).

The high-water mark stops the ring from filling when the uplink falls behind.
With HWM_LINES at its reset value of 1,200, a buffer can reach 1,200 lines
and then receive one more frame before the next drop decision frees a slot,
so at most 1,200 + 286 = 1,486 lines are in use, 50 lines below the ring
size.

The descriptor memory is one 512 x 36 EBR, four entries per descriptor, so
128 descriptors per chip. In normal running a buffer holds one or two.
HWM_DESC has the reset value 2, which the latency rule needs under overload
(see the timelines), and normal running never exceeds it.

Merge time
----------

The largest event is 2 + 16 x 2 + 16 x 285 = 4,594 words. The merge moves one
64-bit word per clk_core cycle, so a full event takes 4,594 of the 9,216
cycles of a slot (50 %), plus a few cycles of pipeline fill. The merge path
carries 640 MB/s against the 320 MB/s of all chips at full occupancy.

In practice the spill buffer's write rate sets the pace. At the required 160
MB/s an average event is 18,432 bytes (2,304 words), which the guaranteed
write share of 249 MB/s takes in 74 us, 64 % of the 115.2 us slot. At full
occupancy (36,752 bytes per event) the same share needs 148 us, longer than a
slot, so whole events are dropped at the high-water mark, as designed.

SDRAM bandwidth
---------------

The SDRAM peaks at 133.33 MHz x 4 bytes = 533.3 MB/s. The scheduler moves
groups of up to eight bursts of eight words, 64 data cycles, and loses at
most 12 cycles per group to precharge (3), activate (3), CAS latency on reads
(3), bus turnaround (2) and one spare. Refresh costs 12 cycles every 1,040.
That gives 64 / 76 x (1 - 12 / 1,040) = 83 % efficiency, using the assumed
SDRAM timing of the verification chapter. The plan counts on 70 %, 373 MB/s.

=========================  ============  ==========================================
Flow                       Rate          Note
=========================  ============  ==========================================
Writes, guaranteed         249 MB/s      Two burst groups in three at 70 %
Reads, guaranteed          124 MB/s      One burst group in three at 70 %
Required load              260 MB/s      160 in, 100 out, 70 % of 373 MB/s
Buffer fill at the         60 MB/s       64 MiB (67.1 MB) lasts 1.12 s
required rates
=========================  ============  ==========================================

Ethernet payload
----------------

A data datagram carries 1,456 bytes of event data. On the wire it takes 8
bytes of preamble, a 14-byte Ethernet header, 20 bytes of IPv4, 8 of UDP, the
16-byte fragment header, the payload, 4 bytes of FCS and a 12-byte gap, 1,538
bytes in all. At 125 MB/s that is 125 x 1,456 / 1,538 = 118.3 MB/s of event
data against the 100 MB/s required, an 18 % margin that also covers the
register replies and ARP answers sent between data datagrams.

Logic and memory
----------------

The estimates below are the plan's. Measured figures come from the
out-of-context and full runs, and the design is neither padded nor cut to
meet these numbers.

===============================  =====  ============  ============
Unit                             Count  LUTs          EBRs
===============================  =====  ============  ============
Lane receiver                    32     9,600         0
Frame decoder                    16     12,000        0
Reorder buffer                   16     12,800        112
Alignment controller and merge   1      4,000         4
Spill buffer                     1      2,500         8
Packetizer, MAC, registers       1      4,500         12
Sensor control                   1      2,500         4
Counters and status              1      1,500         2
Total                                   49,400        142
Device                                  83,640        208
Share                                   59 %          68 %
===============================  =====  ============  ============

The requirement estimated 140 block RAMs. The counters need two EBRs (one
live, one snapshot) because about 450 counters do not fit in 1,500 LUTs of
flip-flops, so the plan carries 142.

Field upgrade headroom
----------------------

The upgrade adds noisy-pixel masking and hit-rate histograms to the decoders.
It may add at most a tenth of the LUTs, 4,940, which would bring the design
to 54,340 LUTs (65 %). The plan leaves 66 EBRs free; the design as built
uses 167 of the 208 and leaves 41.

A per-pixel mask bitmap does not fit. A chip has 576 x 1,152 = 663,552
pixels, so 16 chips need 10.6 Mbit, against 208 x 18 Kbit = 3.8 Mbit of EBR
in the whole device. Masking therefore works on a per-chip list of up to 256
entries, each a pixel or a whole column. Lists of 16 x 256 entries of 32 bits
take 8 EBRs, and 512-bin histograms of 32 bits for 16 chips take 16 more,
24 of the 41 free.

Three things are kept free for it:

* The register windows 0x1000 to 0x1FFF (masks, 256 per chip) and 0x2000 to
  0x3FFF (histograms, 512 per chip), which answer "no such register" in 1.0,
  and counter items 28 to 31 of chips 4 to 15 in the counter snapshot.
* One pipeline stage in every decoder between decode and the buffer write,
  which the mask lookup and histogram update will use without changing the
  decoder's latency.
* The floorplan margin around each half's decoders.

The shipped register map stays exactly as in 1.0, and the same pins, clocks
and floorplan are used.
