Floorplan and budgets
=====================

Floorplan
---------

The floorplan follows the pins. Chips 0 to 7 come in on bank 6 (left, lower)
and chips 8 to 15 on bank 2 (right, upper), so each half of the die holds
eight chips' lane receivers, decoders and reorder buffers. The alignment
controller and merge sit in the centre, between the two halves, with the
counters next to them. The spill buffer sits below the top banks 0 and 1,
which carry the SDRAM, and the MAC, packetizer and register engine sit near
bank 7 (left, upper), which carries RGMII and the JTAG chains. The JTAG
masters sit with the MAC near bank 7. The frame timer and the sensor clock
and start outputs sit near bank 3 (right, lower), and the clock monitor next
to them.

No region constraints are used in the whole-device runs: the heap placer
did not legalize with regions on this design, and the static placer does not
legalize its block RAMs (place and route records). The placement that the
pins and the connections give alone follows the plan above: lanes at the side
banks, decoders inward of them, buffers and the controller in the centre, the
spill buffer under the top banks and the network at the upper left.

The merge is the hardest closure point. Its read requests leave the centre
through registered paths, and the data come back through a pipelined 8:1
tree in each half, a 2:1 stage in the centre and a small skid FIFO, so no
path has to cross half the die in one cycle. Each unit is first timed alone
(out of context) at a third above its clock, that is 106.7 MHz for the 80 MHz
units, 213.3 MHz for clk_sample, 177.8 MHz for clk_sdram and 166.7 MHz for
clk_tx and clk_rx.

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
