Noisy-pixel masks and hit-rate histograms
=========================================

Release 1.1 adds a mask stage and a histogram to each of the 16 frame
decoders. The mask stage removes a per-chip list of noisy pixels from every
frame before it is written into the reorder buffer, and the histogram counts
hit pixels by column, by row or per frame, so a beam-test crew can find the
noisy pixels first and then take data without them. Both run in clk_sensor
next to their decoder, each with one block RAM per chip, and the host reaches
them from clk_core through the register windows that release 1.0 reserved.

The upgrade changes nothing that a 1.0 host sees. At the power-up reset the
mask lists are empty and the histograms stopped, so the events are the same
byte for byte, and every 1.0 register keeps its address, access, reset value
and behaviour.

Data path
---------

The decoder's back end writes the data words of a frame in sequence order
(``d[0] .. d[N-1]``, the filler left out) and commits one descriptor per
slot. The mask stage sits between the decode stage and the reorder buffer. It
takes every word and descriptor of the decoder in order, through an input
queue of 16 entries, and the decoder's back end stops reading its lane
rings while that queue is not ready. Frame starts, data words and
descriptors leave the stage in the order they came. The handshake and the
time the stage may hold the decoder are given under "Pipeline and lag"
below.

The stage parses the words as the data checker does. A row word opens a row
and announces its state count, and that many state words follow. The stage
holds the row word and its states in a small row store (up to nine states)
until the row's last state has been judged, and then writes the row out with
its edits. A row word whose state count is 0 or above 9 is passed on as it
came, and the next word is taken as a row word, as in the data checker.

Edit rules
~~~~~~~~~~

A pixel is masked when it is in the chip's active pixel list or its column is
set in the active column bitmap. A state covers the pixels ``(row, c)`` to
``(row, c + n - 1)`` of its run, ``n`` from 1 to 4.

* A state whose pixels are all masked is removed.
* Masked pixels at either end of a run are trimmed off, so the state's column
  and pixel count are rewritten.
* A masked pixel inside a run stays in the run and is counted as kept.
* A row word is written with its state count lowered by the number of states
  removed. When that leaves no state, the row word is removed too. The
  overflow bit is kept as it came.
* A row whose frame ends before its last state (status bit 5) is written at
  the Frame descriptor with the count lowered by the removed states, so an
  unmasked frame is passed on exactly as it came.
* A frame that the decoder cuts off ends with a Truncated or Missing
  descriptor or with the next frame start. The row that the stage still holds
  then is dropped, because the reorder buffer keeps no word of such a frame.
  The states of the dropped row have been judged, so they stay in the counts
  and the histogram.

Columns above 1151 and rows above 575 are never masked. With empty lists the
stage changes no word, so the block is the received frame word for word.

For example, with the pixels (100, 40), (100, 502) and (100, 504) masked and
column 7 set in the bitmap, the row word 0x0643 (row 100, three states)
followed by the states 0x001C (column 7, one pixel), 0x00A0 (column 40, one
pixel) and 0x07DB (column 502, four pixels) becomes 0x0641 and 0x07DE. The
first two states go, and the third is trimmed to columns 503 to 505 with 504
kept and counted. Three pixels are removed from the frame.

A masked block is never longer than the received frame, so the buffer lines,
the merge time and the rates of release 1.0 hold as they are. The data
checker still judges the received frame, so the status word is that of 1.0,
and the descriptor's word count is that of the masked block.

Removed pixels
~~~~~~~~~~~~~~

The number of pixels removed from a frame (at most 4,104) goes into the
descriptor's spare field, bits 12:0 of the 16 spare bits held in bits 35:32 of
the descriptor memory's four entries (entry 0 gives bits 3:0 of the field).
The reorder buffer, the slot flags and the merge carry it unchanged, and the
merge writes it into bits 31:16 of word 0 of the block header. Placeholders
carry 0. A frame that the reorder buffer turns into a placeholder carries 0
as well, because its block has no data.

Two clk_sensor counters per chip, 32 bits wide and wrapping, count the pixels
removed and the masked pixels kept inside runs, over every frame that the
stage passes on, including frames later truncated. They are reset only by
the power-up reset.

Mask memory and lists
---------------------

Each chip has one block RAM of 512 words of 36 bits, written from clk_core
and read in clk_sensor. It holds two banks of 256 words, bank b at words
256b to 256b + 255. One bank is active and read by the stage, the other is
the shadow that the host writes.

=========  =================================================================
Offset     Content
=========  =================================================================
0 - 219    Pixel entries. Bit 31 valid, bits 25:16 row, bits 10:0 column
220 - 255  Column bitmap, word 220 + k bit j masks column 32k + j
=========  =================================================================

A list is the run of entries from offset 0 up to the first entry that is not
valid, has a row above 575 or a column above 1151, or is not strictly above
the entry before it in (row, column) order. A list that ends at an entry out
of order is still used up to that entry, and the order error is reported in
PIXEL_STATUS. Bits 31:0 of a bitmap word are used in full. Bits 35:32 of
every word are not used and read 0.

The host writes the shadow bank of chip c at 0x1000 + 256c + offset and reads
it back there. The window always addresses the shadow bank. After a commit has
taken effect the two banks have swapped, so the shadow then holds the list
that was active before, and the host writes the whole list again for the
next change. The memory holds zeros after configuration and is not cleared by
any reset, but the power-up reset makes both banks empty for the stage: a bank
is only used after a commit of that bank.

When a commit is made, the stage scans the shadow list in free read cycles to
find its length and any order error, before the swap can take effect.

Actions at a slot
-----------------

A mask commit, a histogram clear, a histogram start and a histogram freeze are
actions. The host names the chips and the slot S in one write (ACTION and
ACTION_SLOT below), and each named chip takes the action between two items of
its own stream, so that every frame is masked by exactly one list and counted
under one setting.

A chip takes the action at the first frame start or descriptor whose slot is
S or later and that reaches its stage while the action is pending (for a
commit, once its list scan is done, and for a clear, once the histogram has a
free generation, as given under "Histogram" below). The action then applies to that frame
and to everything after it. A frame start carries the low four bits of its
slot, which the stage widens with the frame timer, and a descriptor carries
its whole slot. Every slot gives each chip exactly one descriptor (Frame,
Truncated or Missing). A Frame or Truncated descriptor closes the frame that
its own frame start opened, so the stage takes an action at such a
descriptor only when no frame is open in it, and in normal running the
places are the frame starts and the Missing descriptors.

A running frame timer never takes an action. A frame of slot S - 1 can still
be on its way to the stage after the timer has passed slot S (its header came
late in its slot, or the decoder held it behind the previous frame), and a
stage that is idle at that moment must still mask it with the old list.

While RUN is clear the timer is stopped and no frame start or descriptor
comes, so the stage then takes an action by itself. We call R the slot with
which the next run begins, which is the timer's slot plus one after a run and
0 before the first run. Once the timer has been stopped for eight cycles,
with the stage's input queue empty and no frame open in it, the stage takes
an action whose slot S is R or earlier at once. A frame whose start is
followed by a second frame start counts as closed here, because that is how
the decoder ends a frame that it discards. An action for a slot after R
waits for the restart. The take is safe because at the stop every decoder
discards the frames it has not committed and hands on its last frame start
within three cycles, and the restart begins at slot R, so every frame that
reaches the stage after the take has slot R or later, and every frame before
it an earlier slot.

ACTION_DONE holds the slot of the frame start or descriptor that took the
action, or R for an action taken while the timer is stopped. Every frame
whose slot is ACTION_DONE or later is handled under the new setting and
every earlier frame under the old one. For an action written in time,
ACTION_DONE is S when the chip has a frame or a Missing descriptor for slot
S. While an action of a chip is pending, its mask window answers status 2
and a new ACTION that names the chip is ignored and counted.

For example, with a commit for slot 6 written during slot 4, a chip whose
frame of slot 5 reaches its stage only after the timer has reached slot 6
masks it with the old list, takes the commit at the start of its frame of slot
6 and reports ACTION_DONE 6. A chip without a frame in slot 6 takes it at that
slot's Missing descriptor and also reports 6. A commit for slot 2 written in
the middle of slot 7 reaches a chip inside its frame of slot 7, so that frame
keeps the old list and the commit is taken at the start of slot 8, and
ACTION_DONE reads 8.

A crew that sets up a run while RUN is clear can write its actions one after
the other. With RUN cleared in slot 9 after the frames of slot 9 have passed,
a commit for slot 2 is taken at once, and ACTION_DONE reads 10. A clear and
start for slot 10 written next is taken at once as well, and a freeze for
slot 12 waits for the frame start or Missing descriptor of slot 12. Frames
from slot 10 on are masked with the new list and counted in the cleared
histogram, and the frame of slot 9 kept the old list.

Pipeline and lag
----------------

The decoder decides each step of its back end on ``in_ready`` and passes the
item through two registers, its decode stage and its output stage, so an
item decided in cycle t enters the stage's queue at the end of cycle t + 2.
``in_ready`` is a register that falls once the queue would hold more than
13 items, and the three items that can still arrive after it falls find room
in the 16 entries. The stage relies on exactly these two registers, because a
third one would let a fourth item overrun the queue.

The stage does not copy a descriptor into its queue. It reads ``in_desc`` in
place while the commit is at the head of the queue, for its kind and slot,
and passes it on with its own word count in the cycle after. It relies on
the decoder holding ``in_desc`` from one commit until the next, and it keeps
``in_ready`` low from a commit until that commit has left the queue, so no
second commit can enter behind it. The decoder hands on no two commits
within three cycles, so none is among the items still on their way. Both
rules are simulation assertions in the stage.

Lag against the lane rings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane front writes its words into a 16-word ring, one word every 16
cycles at 80 Mb/s, so a word is overwritten 256 cycles after it was written.
The back end reads D0 word k together with D1 word k. With D1 behind by s
words a D0 word waits 16s cycles for its partner, 128 cycles at the largest
skew of 8 words, and the decision stage and the lock step add to that. The
mask_worst case, with 8 words of skew and a stage that never held the
decoder, measured a largest ring wait of 163 cycles (runs/mask-lag.md). A
word may therefore wait at most 256 - 163 = 93 cycles more for the stage.

The same bound holds where one frame follows another. The next header on the
leading lane can come while the back end still reads the frame before on the
lagging lane, but that frame ends at least 32 cycles before the lagging
lane's own next header. The new frame therefore begins before the partner of
its header word has come, and that word waits no longer than any other. With
D1 8 words behind, a frame of L = 58 ends on D1 96 cycles after the next D0
header and the next D1 header comes at 128. A run of full-length frames with
8 words of skew measured the same largest wait of 163 cycles
(runs/frame-deadline.md).

At full occupancy the two lanes bring one data word every 8 cycles, so a row
of nine states, ten words, arrives in 80 cycles. The stage spends on it:

======================================================  =======
Step                                                    Cycles
======================================================  =======
Row word                                                1
State judged, bitmap word cached                        4
State judged, one bitmap word read                      6
Second bitmap word of a run that crosses a word         +3
List search past one entry below the state              +3
List search past d entries                              about
                                                        +2 log2 d + 3
Run scan of further listed pixels of the run            +1 each
Row written (none when every state is removed)          1 per word
======================================================  =======

A state whose list is not in use (list empty or off, row above 575) takes a
cycle less. The first state of a frame, or a state that starts inside the
run before it, takes one more to load its entry.

A row of nine states that each read one bitmap word takes 1 + 9 x 6 + 10 = 65
cycles, which leaves 15 of the 80. A stage that falls behind first fills its
queue, which takes 13 words or 104 cycles of arrivals, and then holds the
decoder. So the stage may fall behind by 104 + 93 = 197 cycles over a stretch
of rows, and it makes up the difference in rows that take less than 80
cycles.

A list entry costs the stage only where the stream meets it. The 220 entries
of the worst list spread evenly over the 115 rows of a full frame come to
about two a row, 6 cycles of search, within the 15 left. A full column
bitmap masks every state, so no row is written, and a row takes
1 + 9 x 6 = 55 cycles. The bound is not met for every stream at full
occupancy and 8 words of skew, though:

* When every state of every row crosses a bitmap word boundary with pixels
  to judge in both words, a row takes 1 + 9 x 9 + 10 = 92 cycles, 12 more
  than arrive, and the stage falls behind without limit.
* With every column masked and every state across a word boundary, a row
  takes 1 + 9 x 9 = 82 cycles, 2 more than arrive, and over a full frame
  words wait up to 197 cycles.
* When the list puts one entry just below every state of 25 rows in a row,
  those rows take 92 cycles each, and the stage falls 300 cycles behind, so
  words wait 196 cycles.

In these cases lane words are overwritten before the back end reads them and
the frames are cut. The unit testbench holds the three streams, which stay
listed as known misses, and the run record gives the figures. Streams that
the model's chips generate, with the worst list and a bitmap word in every
one of the 36, never made the stage hold the decoder.

Histogram
---------

Each chip has a histogram of 512 bins of 32 bits in one block RAM, each bin
saturating at 0xFFFFFFFF. Bits 35:32 of each word hold the clear generation
that wrote it. A clear takes the mode that HIST_CONTROL held when its
ACTION was written:

======  ==================================  ====================================
Mode    Counts                              Bins
======  ==================================  ====================================
0       Hit pixels by column                Bin ``column / 4``, 0 to 287
1       Hit pixels by row                   Bin ``row / 2``, 0 to 287
2       Frames by their hit pixel count     Bin ``min(pixels, 511)``
======  ==================================  ====================================

HIST_CONTROL bit 2 selects the pixels before the mask (0) or after it (1).
After the mask means the pixels of the block as it is written, masked pixels
kept inside runs included. In mode 0 a state adds each of its pixels to the
bin of its column, so a run adds to at most two bins. In mode 1 a state adds
its pixel count to its row's bin. Pixels at columns above 1151 or rows above
575 are not counted. In mode 2 every Frame descriptor adds one to the bin of
its pixel count. Modes 0 and 1 count the states of every frame that the stage
passes on, including frames that are later truncated. The frame count
(HIST_FRAMES) counts the Frame descriptors taken while the histogram counts
since the clear, and wraps at 2^32.

The histogram counts only while it is started. A start or a freeze takes
effect at the frame start or descriptor that takes the action. A clear sets every bin and
the frame count to zero at the same boundary and takes the mode, and does
not change whether the histogram counts.

A clear does not walk the bins. It advances the generation (4 bits), and an
update or a read that finds a bin of an older generation takes it as zero and
writes it back with the current one. A sweep takes every cycle in which no
update or read enters the histogram's pipeline and rewrites one bin with the
current generation, so a pass over the 512 bins needs 512 such cycles. The
sweep runs on through every reset.

An advance onto a generation that some bin still holds would bring that bin's
old count back, so the histogram keeps the oldest generation that a bin can
hold. A pass starts each time the sweep reaches bin 0, and the histogram notes
the generation then. Every bin has been rewritten since the pass before last
started, so the generation noted then is the oldest. The generation advances
only while the next value is not the oldest, so an advance waits only after
fifteen others since the pass before last started, which is at most three
passes back.

A clear that finds no free generation stays pending in the mask stage, as a
commit does during its list scan. It is taken at the first frame start or
descriptor that comes once the sweep has made room, or at once while the
timer is stopped, and it waits at most three passes after the first of the
fifteen advances before it. Until then the chip shows the action pending in
ACTION_STATUS, its mask window answers status 2, a start or freeze named with
the clear waits with it, and reads of the bins and of HIST_FRAMES return the
counts from before it. ACTION_DONE gives the slot at which the clear is
taken. For example, sixteen clears of a chip written one after the other
while RUN is clear, each polled in ACTION_STATUS and none within 20 us of an
earlier clear, are taken at once up to the fifteenth. When no bin is read,
every cycle is a sweep cycle, and the sixteenth is taken at most 1,536 cycles
(19.2 us) after the first. An ACTION naming the chip meanwhile is ignored and
counted.

While the timer runs, no clear waits. A chip then takes its actions at frame
starts and Missing descriptors of ever later slots, each less than three
slots after its own slot began, so fifteen advances span more than eleven
slots, and three passes fit into five. In five slots the feed brings the
states of at most six frames, each state taking at most two cycles and each
Frame descriptor one, and a host read takes one cycle and comes at most every
five cycles, because only one is out at a time and it takes at least four.
That leaves at least 5,120 - 1,392 - 6 - 1,024 = 2,698 sweep cycles
(5 passes) in the short build, with slots of 1,024 cycles and frames of at
most 116 data words, and 46,080 - 13,680 - 6 - 9,216 = 23,178 (45 passes) at
full size. Only clears taken at once while RUN is clear come closer together.
After a burst of them, a clear for the slot with which the run begins can
still find no free generation at the first frame start of the run, and it is
then taken at a later frame start or descriptor, as a late action is.

The power-up reset also advances the generation. One that finds no free
generation waits for it, at most three passes, and the histogram answers
every read of a bin with 0 meanwhile. No update meets that wait, because the
histogram is stopped after the reset and the host cannot start it before the
PHY leaves its reset 10 ms later (resets chapter).

A host read of bin b of chip c at 0x2000 + 512c + b is served by the
histogram's own clk_sensor logic through the per-chip read request (below).
It returns the bin as it stood after some whole update, never a torn value.
A write to the window answers status 3.

At the power-up reset the histograms are stopped, every bin reads 0 and the
mode is 0. The generation, the bins and the frame count are kept over soft
resets.

Histogram timing
~~~~~~~~~~~~~~~~

The histogram takes one feed item a cycle. It holds the mask stage
(``feed_ready`` low) for one cycle after each counted state whose run crosses
into the next group of four columns (modes 0 and 1), and for one or two cycles
while a host read enters its pipeline. Every item, the actions included, is
taken only in a cycle with ``feed_ready`` high. The mask stage offers a clear
only while ``clear_ready`` is high, which is low while no generation is free
and in the cycle after every advance. A clear, start or freeze in the
same cycle as a state or a Frame descriptor is taken after it, so a state that
comes with a clear is erased with the other bins.

========================================  ======================================
Event                                     Seen at the histogram's ports
========================================  ======================================
Host read request (``host_read``)         ``host_read_done`` 4 to 6 clk_sensor
                                          cycles later. An update of the same
                                          bin right behind the read may be
                                          included
Counted Frame descriptor                  HIST_FRAMES within 33 cycles, or 64
                                          for a second descriptor within 32
                                          cycles of the first. A third within
                                          those 32 cycles is not counted
Clear, start or freeze                    Mode, counting and HIST_FRAMES change
                                          in the next cycle
Soft reset of clk_sensor                  Updates from the feed items of the
                                          last three cycles before it can be
                                          lost, and a read in flight may go
                                          unanswered
========================================  ======================================

HIST_FRAMES lags because the count moves one bit a cycle. Frame descriptors
come once a slot, so the limit of two in 32 cycles is not reached in
operation. After a soft reset the settings, the bins and the frame count are
as before it, apart from the updates above.

Cases the rules leave open
--------------------------

The rules above do not settle a few cases, and we fix them here so that the
stage, the histogram and the model agree. They follow what a beam-test crew
would expect from a mask that only ever removes pixels.

* An edited state keeps its reserved bits 15:13, and an edited row word keeps
  its row and overflow bits. Only the column, the pixel count and the state
  count are rewritten.
* A row cut by the frame end of a Frame descriptor is removed only when its
  lowered state count is 0. Otherwise it is written with the lowered count
  and the states that arrived. For example, with column 7 in the bitmap, the
  words 0x0333 0x001C 0x0051 and a Frame descriptor give 0x0332 0x0051,
  while 0x0332 0x001C and a Truncated descriptor give no word.
* In a frame whose states go back (a row below the one before, or a column
  below the one before in the same row, data checker bits 12 and 13), the
  pixel list is not used from the first such state to the frame end, and
  only the column bitmap masks, because the list walk cannot go back. Such a
  frame is a placeholder in its event, so only the counts and the histograms
  see the difference. A state at the same column as the one before does not
  count as going back.
* A run may reach past column 1151. Its pixels there are never masked, so a
  run trimmed at the front can start above 1151. For example the state
  0x11FB (column 1150, four pixels) with columns 1150 and 1151 masked
  becomes 0x1201 (column 1152, two pixels), and two pixels are removed.
* An entry that is not valid or out of range ends the list without an order
  error, even when it is also below the entry before it. Two equal entries
  are out of order.
* In modes 0 and 1 the pixels of a run above column 1151 are left out one by
  one. The pixel count of a frame in mode 2 is every pixel of its states, as
  the chip reported them, so it includes pixels out of range, and after the
  mask it is that count less the pixels removed.
* HIST_FRAMES counts only the Frame descriptors taken while the histogram
  counts, so it always gives the frames behind the bins, and it wraps at
  2^32.
* The mode that a clear takes is the one HIST_CONTROL held when its ACTION
  was written, since a later write must not change a pending action.
* ACTION_STATUS shows a chip from the ACTION write on, while the ACTION still
  crosses to clk_sensor, until the chip has taken the action. A read in the
  same request as the ACTION already shows it.
* While the timer runs, an action is never taken by the frame timer alone,
  not even in a stage that has been idle since before slot S. It waits for
  the chip's next frame start or descriptor of slot S or later. While RUN is
  clear it is taken once the stage is empty, as given above, when S is R or
  earlier, and otherwise it waits for the restart.
* An action that reaches a chip inside a frame of slot S or later (written
  late, a commit whose list scan ends after that frame started, or a clear
  that waited for a free generation) is not taken at that frame's
  descriptor, which would split the frame between two settings. It is taken at the next frame start or descriptor, and
  ACTION_DONE gives that slot.
* A descriptor that comes with no frame open takes the action whatever its
  kind. Besides Missing descriptors this happens only when a clk_sensor reset
  has ended the frame in the stage. A Missing descriptor right after a frame
  start that the decoder gave up (a replaced or discarded frame) closes that
  frame and does not take the action.
* An action stays pending in ACTION_STATUS, and the chip's mask window
  answers status 2, until ACTION_DONE holds its slot. For an action taken at
  a frame start that can be as late as the end of that frame, when its
  descriptor gives the slot. An action taken at a descriptor has its slot at
  once. When a RUN clear cuts the frame that took the action, no descriptor
  comes for it, and ACTION_DONE takes R once the stage is empty with the
  timer stopped. The words of the cut frame that passed the stage stay
  counted under the new setting, although the frame's slot is before R,
  and the frame is in no event.
* The counts and the histogram cover every frame the stage passes on,
  whatever the classification of its event later is (format error, counter
  mismatch, a disabled chip). The words of a frame that the decoder cuts or
  discards after they passed the stage stay counted.
* The clk_core registers ACTION_SLOT, ACTION, ACTION_STATUS and HIST_CONTROL
  answer normally while clk_sensor is in reset, and so does a write to the
  mask window, which is done in the block RAM's clk_core port. Reads of the
  windows and of offsets 10 to 13 and 15 answer status 2 then, and so does a
  write to the histogram window.

Registers
---------

The new registers and windows are listed in the interface document. They
take per-chip offsets 10 to 15, global addresses 0x0050 to 0x0052, and the
windows 0x1000 to 0x3FFF, all of which answer status 1 in release 1.0. The
ID register gives version 1.1.

A read of a per-chip clk_sensor register, a mask word or a histogram bin goes
through one request and acknowledge handshake, like the clk_sensor registers
of release 1.0. clk_core holds the chip, the target (register, mask word or
bin) and the index, and toggles a request. The chip's filter logic takes the
read at its next free read cycle of the block RAM, ahead of the stage, and
the answer crosses back as in release 1.0.
