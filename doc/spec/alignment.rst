Reorder buffers and alignment
=============================

Every chip has its own reorder buffer. The frame decoder writes the chip's
data words and one descriptor per slot into it in clk_sensor, and the
alignment controller reads the descriptors and data lines back in clk_core.
The controller waits until all sixteen buffers hold a descriptor for the same
slot, classifies each chip, and then either drops the event or merges it into
one stream of 64-bit words for the spill buffer. Placeholders are never
stored. The merge builds them from the descriptor.

``align_array`` holds the sixteen ``reorder_buffer`` instances and
``align_merge``, so the top level needs only this one instance. Its helpers are
``merge_tree`` (the return tree) and ``merge_fifo`` (the skid FIFO).
``reorder_buffer`` carries ``keep_hierarchy``. Without it, synthesis merges the
identical reset synchronizers and control flops of the sixteen buffers into
one set, which then fans out across the die.

Normal operation
----------------

A chip's frame for slot k arrives as a ``frame_start`` pulse, then N data
words, then a ``commit`` with the descriptor. The buffer packs the words into
lines and appends them to its line ring, starting at the line after the
previous frame. At the commit it fills in ``start_line`` and ``words`` and
writes the descriptor into its descriptor ring. About a dozen clk_core cycles
later the descriptor is the buffer's head (``head_valid``, ``head_desc``).

When all sixteen heads are valid the controller reads them one chip per cycle
into a snapshot. If they all name slot n, it classifies the sixteen chips for
event n, decides to emit or drop, and for an emitted event sends the event
header, then each chip's block header and, for a data block, its lines. Every
chip's head is released as soon as its block has been issued, and the buffer
frees the lines of a released frame a few clk_sensor cycles later.

For example, with chip 3 a slot ahead (heads 40, 40, 40, 41, 40, ...), n is
41, the fifteen heads of slot 40 are released without an event, and event 41
follows once the other chips have committed slot 41. Event 40 then counts in
the drop count of event 41. A second descriptor for a slot that has already
been classified is released the same way, so event numbers always increase.

Reorder buffer
--------------

Lines
~~~~~

A line holds four data words, ``d[4j]`` in bits 15:0 and ``d[4j+3]`` in bits
63:48. A frame of N words takes ``ceil(N/4)`` consecutive lines, and the
unused words of its last line are zero. A frame of 7 words ``d0 .. d6`` takes
two lines:

====  =====  =====  =====  =====
Line  63:48  47:32  31:16  15:0
====  =====  =====  =====  =====
j     d3     d2     d1     d0
j+1   0      d6     d5     d4
====  =====  =====  =====  =====

The data ring has 1,536 lines in eight byte slices, each one EBR in 2,048 x 9
mode: byte k of every line is in slice k at the line's address, so an EBR
takes 8 of the 64 write bits and gives 8 of the 64 read bits. Line 1,535 is
followed by line 0. The ninth bit and the top 512 addresses of each EBR are
unused. Three banks of 512 x 36 EBRs (six EBRs, two fewer per buffer) would
need a 3:1 select between 192 EBR outputs and ``line_data``, and 192 write
inputs; in the attempts to route the whole device with them, whose routing
did not converge, those nets were the most congested of all (place and
route record).

Descriptors
~~~~~~~~~~~

The descriptor memory is one EBR of 512 x 36, holding a ring of 128
descriptors. Descriptor i occupies addresses ``4i`` to ``4i+3``, entry 0
(kind, flags, words, start_line) first, then the slot, the counter and the
status. A commit is written over the following four clk_sensor cycles, and the
write index moves on with the last entry. The reader fetches the four entries
of its head in four cycles.

The buffer writes ``start_line`` itself, zeroes the reserved bits, and writes
``words`` as the number of words it stored. What it stores for each commit:

===========================================  ====================================
Commit                                       Stored descriptor
===========================================  ====================================
Frame, word count equal to ``words``         Frame with its lines
Frame, word count differs, or the line ring  Truncated, words 0, no lines
had no room, or more than 2,047 words
Truncated or Missing                         As committed, words 0, no lines
Any, descriptor ring full (128 in use)       Nothing, the lines are given back
Any, within four cycles of the last commit   Nothing, the lines are given back
===========================================  ====================================

A descriptor without lines gets the line where the next frame will start as
its ``start_line``, so the ``start_line`` of consecutive descriptors always
follows on.

The word count check covers a frame whose start was lost, such as a frame that
began while the write side was in reset. The decoder must therefore give the
number of data words it sent in ``words``.

Write-side timing
~~~~~~~~~~~~~~~~~

The write side takes one thing per clk_sensor cycle. A data word must have a
cycle of its own, so ``frame_start`` comes at least one cycle before the first
word and ``commit`` at least one cycle after the last. A word in the cycle of
a ``frame_start`` or ``commit`` is dropped. ``frame_start`` and ``commit`` may
share a cycle, and the commit then belongs to the previous frame. Two commits
must be at least five cycles apart, because the descriptor takes four cycles
to write. In simulation the RTL warns about each of these cases.

The line pointers move one cycle after the commit or frame start that moves
them. This keeps the commit decision and the pointer arithmetic in separate
cycles, and it is safe because the next word after either can only be the
first word of a frame, which does not need a line address yet.

What crosses
~~~~~~~~~~~~

Nothing but the descriptor indices, one level and the resets crosses between
the two clocks. The line pointers never leave clk_sensor.

==================  =============  ==============================================
Signal              Direction      Crossing
==================  =============  ==============================================
Write index         to clk_core    8-bit Gray code, two-flop synchronizer
Read index          to clk_sensor  8-bit Gray code, two-flop synchronizer
above_hwm           to clk_core    Level, two-flop synchronizer
Reset               both           OR of both resets into a reset synchronizer
                                   per side
Data and            to clk_core    EBR written in clk_sensor, read in clk_core
descriptors
==================  =============  ==============================================

Each index moves by one descriptor at a time. The write index moves once per
commit, at least five cycles apart. The read index moves once per release, and
a release is honoured only while ``head_valid`` is high, which is low for six
cycles after every release. A drop therefore moves every read index by one.
A simulation assertion on each Gray register checks that it changes by at most
one bit per cycle of its own clock, outside reset.

A descriptor is read only after its index has crossed, which is at least two
clk_core cycles after its last entry and its lines were written.

Freeing lines
~~~~~~~~~~~~~

The write side keeps a record of 128 line positions in LUT RAM, one per
descriptor: the line after the descriptor's last line. When the synchronized
read index is ahead of the freed index, the freed index steps by one per cycle
and the free pointer takes that descriptor's record. Lines are therefore free
three to four clk_sensor cycles after the release crosses.

A line position carries a lap bit, so a full ring is told apart from an empty
one. The number of lines in use is the distance from the free pointer to the
write pointer, registered every cycle. A new line is started only while
fewer than 1,535 lines are in use. The count lags by one line, so one line of
the 1,536 stays in reserve.

High-water mark
~~~~~~~~~~~~~~~

``above_hwm`` is set in clk_sensor while more than ``hwm_lines`` lines or more
than ``hwm_desc`` descriptors are in use, and crosses through a two-flop
synchronizer. Lines in use include those of a frame still being written.
Descriptors in use are those committed and not yet freed.

Read side
~~~~~~~~~

The eight slices are read together at ``line_addr``, and ``line_data`` is
their output registered once in the fabric.

==================  ==============================================================
Port                Behaviour
==================  ==============================================================
head_valid          High from the sixth clk_core edge after a release (or after a
                    new descriptor's index has crossed) until the next release
head_desc,          Valid while head_valid is high, unchanged otherwise
head_removed
head_release        Honoured only while head_valid is high
line_read,          The line at line_addr appears on line_data in the second
line_addr           cycle after line_read, and stays until the next read
above_hwm           Synchronized level
==================  ==============================================================

Resets
~~~~~~

A reset of either side flushes both sides. Each side has a reset synchronizer
fed by the OR of ``rst_sensor`` and ``rst_core``, so both sides enter reset at
once when either input rises, and each leaves it on its own clock.

==================  ============================  ================================
                    Write side (clk_sensor)       Read side (clk_core)
==================  ============================  ================================
Either reset rises  In reset at once              In reset at once, head_valid low
While in reset      frame_start, data and commit  head_release ignored, line reads
                    ignored                       still served
Release             Third clk_sensor edge after   Third clk_core edge after both
                    both resets are low           resets are low
First transfer      Fifth cycle after both        First descriptor committed after
                    resets are low                the flush, about a dozen cycles
                                                  after it is committed
Index state         Write and freed index 0,      Read index 0, synchronized
                    synchronized read index 0     write index 0
Line pointers       Kept (set at configuration)   Not present
==================  ============================  ================================

Because both indices start from zero, the reader takes the synchronized write
index at release and no descriptor from before the reset is seen again. A
frame whose ``frame_start`` came before the write side left reset is stored as
Truncated without lines, because its word count no longer matches.

The line pointers are not reset. Lines of descriptors that were flushed stay
in use until the first descriptor committed after the flush is released, and
are freed with it. An event that the merge is reading when a clk_sensor reset
arrives therefore keeps its lines, and the merge finishes it from its own
snapshot (see below).

Alignment controller
--------------------

Sequence
~~~~~~~~

The controller runs one event at a time:

1. Wait until eight cycles have passed since the last release and all sixteen
   ``head_valid`` are high.
2. Scan. Select chip 0 to 15 on successive cycles. Each descriptor returns
   five cycles later through the descriptor tree and is written into the
   snapshot (16 x 124 bits of LUT RAM), while the newest slot and whether all
   slots agree are tracked.
3. Release every head whose slot is below the newest one, or not above the
   last classified event, all in one cycle, and go back to 1. A released head
   with ``relocked`` or ``lock_lost`` sets its chip acquiring, as rule 2 does.
   This pass takes three cycles per chip. When no head is released, all of
   them hold the same new slot n.
4. Classify chip 0 to 15, four cycles each.
5. Judge and decide. The event is dropped when ``spill_free`` is below the
   event length or any ``above_hwm`` is high, both sampled in one cycle and
   registered before they are acted on. A drop releases all sixteen heads in
   one cycle.
6. Issue the emitted event word by word, releasing each head after its block.
7. Wait until the spill buffer has taken the event's last word, then pulse
   ``event_done``.

Slot comparisons use serial arithmetic, so "below" means that ``slot - n`` is
negative as a 32-bit signed number.

Classification
~~~~~~~~~~~~~~

The rules are those of the specification, first match wins, applied to every
event whether emitted or dropped. Per chip we keep ``aligned`` and the
candidate valid bit in registers and the offset and candidate in LUT RAM. The
reading we chose where the rules leave room:

* A chip disabled by register gets reason 6 and is set to acquiring with no
  candidate, so it learns its offset again from its first good frame once it is
  enabled. There is no separate disabled state.
* Kind 3 is treated as Missing.
* Rules 2 to 6 leave the candidate as it is.
* The event header flags are ORed over all sixteen descriptors, disabled chips
  included.

Counter outputs
~~~~~~~~~~~~~~~

================  ==========================================================
Output            Meaning
================  ==========================================================
event_done        One pulse when the last word of an emitted event is taken
                  by the spill buffer, with that event's reasons on
                  chip_reason
event_dropped     One pulse at the decision for an event dropped by the
                  emit-or-drop rule, with its reasons on chip_reason
chip_reason       Reason of chip c in bits 4c+3:4c, valid with either pulse
chip_kind,        Kind (2 bits), flags 5:2 (4 bits) and status word (32
chip_flags,       bits) of chip c's classified descriptor at 2c, 4c and 32c.
chip_status       Each chip's part is written as it is classified, so all
                  three are complete from the judge step and hold until the
                  next classification, which is after either pulse
record_*          One record per chip as it is classified, with
                  ``record_valid`` for one cycle after its fourth step: chip,
                  flags, reason, state (0 acquiring, 1 aligned, 2 disabled),
                  candidate valid, offset (0 unless aligned), candidate (0
                  unless valid), status word, counter and the event's slot.
                  ``align_array`` packs them into ``record_data[180:0]`` as
                  chip 180:177, flags 5:2 174:171, reason 170:167, state
                  166:165, candidate valid 160, offset 159:128, candidate
                  127:96, status word 95:64, counter 63:32 and slot 31:0,
                  with bits 176:175 and 164:161 zero
================  ==========================================================

The records feed the per-chip registers, and chip_kind, chip_flags and
chip_status feed the counters. All of them are registered from the
classification's own registers and load no path of the controller.

Heads released by the slot selection give no pulse. The counters count every
classified event from these pulses, and a slot that was never classified shows
only in the next event's drop count.

The drop count in the event header is ``n - last emitted - 1`` modulo 2^32,
and 0 for the first event after a clk_core reset. It cannot exceed
0xFFFFFFFF, so the saturation of the event format never applies.

Merge
-----

Schedule
~~~~~~~~

The event length and every block length are known from the snapshot before the
first word is issued, so the issue stage is a counter. Every word, header or
line read, takes one credit, and one cycle is spent loading each chip's block.
A full event (16 frames of 1,140 words) takes:

=================================  ======
Step                               Cycles
=================================  ======
Wait after the last release        8
Scan, 16 selects and 5 latency     21
Select, judge and decide           3
Classify, 16 x 4                   64
Event header                       2
Block loads and headers, 16 x 3    48
Data lines, 16 x 285               4,560
Pipeline and FIFO                  10
Total                              4,716
=================================  ======

That is 51% of the 9,216-cycle slot, with 4,500 cycles to spare. The
testbench measures 4,710 cycles from the scan to ``event_done`` for such an
event with the spill buffer always ready. The spare time absorbs backpressure
from the spill buffer. If that is not enough, the buffers fill and events are
dropped at the high-water mark.

Pipeline
~~~~~~~~

Read requests go out through two registers, one per side and one at each
buffer. Only the side register and the buffer's own address register load when
a chip on that side or that chip is read, so the copies stay separate in
synthesis. Data comes back through ``merge_tree``: a capture register per chip
that clears when its chip is not being read, an OR of four chips, an OR of
the four-chip groups per side, and the centre register, which ORs the two
sides with the header word. No select has to travel with the data.

Cycle counts from the issue register (cycle 0):

==================================  ======================  =====
Stage                               Register                Cycle
==================================  ======================  =====
Issue                               issue_*                 0
Side request                        request_*               1
Buffer port                         line_read, line_addr,   2
                                    head_release
EBR output                          (in the buffer)         3
Output register                     line_data               4
Capture per chip                    merge_tree captured     5
Group of four                       merge_tree quad         6
Side, chips 0-7 and 8-15            merge_tree left, right  7
Centre, OR with the header word     centre                  8
==================================  ======================  =====

The word is written into the FIFO at the end of cycle 8. Header words and the
valid and last flags follow the reads through delay registers, so the order of
the stream never depends on data. A release goes down the same request path as
the last read of its block, so it reaches the buffer in the cycle of that read.

The descriptor tree is a second ``merge_tree`` of 124 bits. A scan select
register feeds it, and the result register behind it makes five cycles from
select to snapshot.

Skid FIFO and credits
~~~~~~~~~~~~~~~~~~~~~

``merge_fifo`` holds 32 words of 65 bits in LUT RAM plus its output register.
The issue stage starts with 32 credits, spends one per word and gets one back
for every word the spill buffer takes. The FIFO can therefore never overflow,
whatever the pipeline depth. The round trip from issue to FIFO to credit is 10
cycles, well under 32, so after a stall the merge goes on at one word per
cycle without a gap.

Resets and flushed heads
~~~~~~~~~~~~~~~~~~~~~~~~

A clk_core reset clears the controller, the FIFO and the credits. The
specification has the spill buffer discard the event that was partly written.
All chips start acquiring and the next event has drop count 0.

A clk_sensor reset flushes the buffers while the controller runs on. From the
scan on, the controller watches every head it holds. If a head drops
``head_valid`` during the scan, the scan starts again. After the scan it
finishes the event from its snapshot, does not release a head that vanished,
and goes on with the heads that come after the flush. Line reads are served
through the reset, and the lines stay intact as described above.

The controller relies on ``head_valid`` going low within one cycle of a
release reaching the buffer. Eight cycles of waiting after a release cover the
request path and the input register.

Floorplan
---------

Each buffer's EBRs must stay close together, because the EBR outputs (4.1 ns
from clock to output) reach ``line_data`` in one cycle. With the earlier
three-bank ring and its select in that path, the out-of-context runs held
every buffer in a box of about 30 x 20 tiles around its own part of an EBR
row, chips 0 to 7 on the left half and 8 to 15 on the right, two buffers per
EBR row, with the controller in the centre; the return trees and request
registers were left free. With the boxes both clocks closed above 140 MHz on
three seeds; left free, the read path failed at 107 MHz. The byte slices take
the select out of that path and have not been timed out of context. The
whole-device runs use no boxes. The static placer places each buffer around
its block RAM sites, which are fixed (floorplan chapter).

Resources
---------

From ``synth_ecp5 -nowidelut`` of each unit alone. The LUT places are
LUT4 + 2 x CCU2C + 6 x DPR16X4, which is how nextpnr counts them (a DPR16X4
takes four LUTs for storage and two for its write port).

================  =====  =====  ========  ==========  =====  =====
Unit              LUT4   CCU2C  DPR16X4   LUT places  FF     EBR
================  =====  =====  ========  ==========  =====  =====
reorder_buffer    367    48     24        607         604    9
align_merge       2,307  151    82        3,101       6,959  0
================  =====  =====  ========  ==========  =====  =====

Most of the merge's flip-flops are the two return trees (16 x 124 and 16 x 64
capture bits), which cost no LUTs because the capture clears through the
flip-flop's own reset. The chip records for the counters and the per-chip
registers add 815 flip-flops and 97 LUT4 to the figures without them (2,210
LUT4, 6,144 FF), because every chip's part loads through its own clock
enable.

The run record of the out-of-context timing lists the totals and the timing.

Verification
------------

The smoke tests in the unit test folder run a self-checking testbench of one
buffer (normal traffic with ring wraps, a full line ring, a full descriptor
ring, each reset in mid-traffic with an access in the first cycle after it)
and a testbench of ``align_array`` whose events are compared word for word
with a reference model written from the rules above. The scenarios cover every
classification reason, a counter wrap, a skipped slot, a relocked head released
without an event, a slot committed twice by every chip, a lagging chip, drops
for spill space and at the high-water mark with backpressure, and each reset
during a full event. They do not cover the frame decoder's real timing, a
change of ``chip_enable`` during a run, or two clocks drifting apart.
