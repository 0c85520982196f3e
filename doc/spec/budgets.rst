Floorplan and budgets
=====================

Floorplan
---------

The pins fix the ends of every path. Chips 0 to 7 come in on bank 6 (left
edge, rows 47 to 92) and chips 8 to 15 on bank 2 (right edge, rows 11 to
44), the SDRAM on the top edge, and the RGMII, MDIO and JTAG pins in bank 7
at the upper left. The whole-device runs use nextpnr's static placer, which
spreads the cells over the whole die. Its one constraint is the site of every
block RAM, because on its own it leaves about a quarter of this design's 167
block RAMs overlapping. flow/ebr_floorplan.py binds each DP16KD to its site
in constraints/ebr_sites.txt before placement, and the placer arranges the
logic around them. The sites came from an earlier heap placement of this
design (place and route record). They put the reorder buffers' RAMs in all
four EBR rows (y 22, 46, 70 and 82), two to four buffers to a row, and the
network, JTAG, counter and spill RAMs in row 22 near the top.

The figures below are from the committed seed 3 of the release run
(runs/pnr-release.md). Each box holds the middle 80 % of a unit's LUTs (10th
to 90th percentile of x and of y, in tiles, x 0 at the left and y 0 at the
top; the die is 126 by 95).

==============================  =========  =======  ===============================
Unit                            x          y        Why it sits there
==============================  =========  =======  ===============================
Lane receivers 0 to 15          5-81       32-85    Pins on the left edge, y 47-92
Lane receivers 16 to 31         105-123    12-77    Pins on the right edge, y 11-44
Frame decoders 0 to 7           23-78      14-88    Between their lanes and buffers
Frame decoders 8 to 15          79-112     19-90    Same, on the right
Reorder buffers 0 to 7          34-73      25-81    Around their EBR sites
Reorder buffers 8 to 15         71-104     26-80    Around their EBR sites
Alignment controller and merge  48-82      26-60    Reads all sixteen buffers
Spill buffer and SDRAM          63-81      3-19     SDRAM pins on the top edge,
controller                                          RAMs in row 22
Network (MAC, packetizer,       7-50       9-40     RGMII pins in bank 7, upper
register engine)                                    left
JTAG masters                    4-27       25-71    JTAG pins in bank 7
Counters                        31-58      6-25     Beside the register engine
Per-chip registers              28-95      28-63    Words picked next to each chip
==============================  =========  =======  ===============================

The halves overlap more than the pins alone suggest. A decoder sits between
its lanes and its buffer's RAMs, and since the RAM sites mix chips of both
halves in every row, the left decoders reach x 78 and the right ones run from
y 19 to 90. LUTs fill 13 to 78 % of each row's slots, 58 % over the 85 rows
that hold logic, and rows 85 to 93, which the heap placer left empty, hold
4,036 LUTs. The placement picture of the release seed is
runs/placement-release.png.

What a later change must keep:

* Every block RAM needs a site. flow/ebr_floorplan.py stops when a DP16KD of
  the netlist has none or when the list names one that the netlist lacks, and
  tools/ebr_sites.py writes a new list from any routed netlist. A plan of our
  own, each unit's RAMs on neighbouring sites of one EBR row next to its pins,
  routed with about a tenth less wire but met every clock on only two of four seeds
  (place and route record), so the heap sites were kept.
* The I/O registers must stay in their I/O cells, which ``make io-report``
  checks on the routed run.
* The thinnest clocks of the release seed are clk_tx (+3.6 %, the clk_tx
  domain reset crossing 55 tiles from its synchronizer at the left edge to a
  packetizer flop), clk_sdram (+5.4 %, the controller's write slot into the
  write FIFO's EBR address) and clk_core (+6.0 %, the counters' push index
  logic).

Room for the field upgrade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds a mask stage and a histogram to every decoder, with two new
block RAMs per chip. What the 1.0 release run shows about where that logic
can go:

* The static placer uses the whole die at 58 % of the LUT slots, so there is
  no empty region to reserve, and the added logic spreads with the rest.
* The 32 new block RAMs need sites. 41 of the 208 are free, in rows 46, 70
  and 82 only, since row 22 is full. ``make ebr-sites-add`` gives each new
  RAM the free site nearest to its chip's decoder in the committed 1.0
  placement, nearest pairs first, and appends the lines, so the 167 sites of
  1.0 stay where they are.
* The decoders are stretched. The worst clk_sensor path of the 1.0 release
  seed is inside decoder 12, 11.25 ns against 12.5 ns (+11.1 %). The mask
  stage therefore takes the decoder's words from registers and feeds the
  buffer from registers, so that no present decoder path gets longer.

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

Field upgrade budget
--------------------

The requirement allows the upgrade a tenth more LUTs than release 1.0. As
routed, 1.0 has 48,846 TRELLIS_COMB after packing, so 1.1 may have at most
53,730, which leaves 4,884 for the upgrade, 305 per chip. We split that as
follows, as an estimate to design against:

===============================================  ==========  ============
Part, per chip                                   LUTs        Block RAMs
===============================================  ==========  ============
Mask stage (queue, row store, list walk, edits)  190         1
Actions, list scan, removed and kept counters    35          0
Histogram (update, generation, sweep, frames)    70          1
Host reads and registers, share of one chip      10          0
Per chip                                         305         2
16 chips                                         4,880       32
===============================================  ==========  ============

The block RAMs come to 167 + 32 = 199 of the 208. A per-pixel mask bitmap does
not fit: a chip has 576 x 1,152 = 663,552 pixels, so 16 chips need 10.6 Mbit
against 208 x 18 Kbit = 3.8 Mbit of block RAM in the whole device. So the
mask is a sorted list of up to 220 pixels and a bitmap of the 1,152 columns,
two banks in one 512 x 36 block RAM, and the histogram is 512 bins of 32 bits
with a 4-bit generation in another.

Two things were kept free in 1.0 and are used now. The register windows
0x1000 to 0x1FFF and 0x2000 to 0x3FFF answered "no such register", and so did
per-chip offsets 10 to 15 and the global addresses 0x0050 to 0x0052. The
counter engine and its snapshot are not changed, because two more items per
chip would take its worst event over the short build's slot.

Upgrade as built
~~~~~~~~~~~~~~~~

The upgrade as built is about six times its LUT budget, and the whole design
does not fit the limit. The units below were synthesized alone
(``synth_ecp5 -nowidelut``, TRELLIS_COMB counted as LUT4 plus two for each
CCU2C and distributed-RAM cell) at an earlier commit than the whole design,
which was packed with ``make pack`` at the commit that the README names:

================================================  ==========  ==========  ==========
Part                                              Budget      Built       Flip-flops
================================================  ==========  ==========  ==========
Mask stage (pixel_mask), per chip                 225         1,368       737
Histogram (hit_histogram), per chip               70          212         223
Wrapper (pixel_filter less the two above)         10          42          259
Per chip                                          305         1,622       1,219
Host side (chip_regs and action_unit growth)      0           about 300   about 1,380
Whole design after packing                        53,730      78,306      66,626
================================================  ==========  ==========  ==========

Block RAMs are as budgeted, 199 of 208.

Most of the mask stage goes on work that the budget did not price. It reads
one list entry a cycle and decides the next read from it. To meet a third
above 80 MHz the decision is applied a cycle later with the values of both
outcomes registered ahead, which alone takes about 230 TRELLIS_COMB a chip
(runs/ooc-mask.md). Each action compares 32-bit slots with the timer's and
the descriptor's, the removed and kept counts are 32-bit counters, and the
stage also scans a committed list, serves host reads of its memory and feeds
the histogram. Three attempts to cut the upgrade saved little: other
synthesis options (at most 2% on the filter unit), the wrapper, histogram and
host side (273 TRELLIS_COMB and 804 flip-flops, runs/area-filter.md) and a
pass over the mask stage (30 TRELLIS_COMB a chip, runs/area-mask.md). A fit
needs a different structure, for example one mask engine shared by several
chips. At 93% of the LUT sites the design also cannot be placed
(runs/pnr-upgrade.md).
