Receive and alignment rules
===========================

These rules fix every slot-level outcome, so the model and the RTL give the
same events. Sizes are parameters. The full configuration has
``SLOT_CYCLES = 9216`` (576 words) and ``MAX_LEN = 570``. The short
configuration used in CI has ``SLOT_CYCLES = 1024`` (64 words) and
``MAX_LEN = SLOT_WORDS - 6 = 58``. Row and column limits do not scale.

Frame timer
-----------

One frame timer in clk_sensor counts slots of ``SLOT_CYCLES`` cycles and a
32-bit slot number. When the run bit is set it starts at cycle 0 of the next
slot number (slot 0 after power-up) and drives the start outputs high for the
first 4 cycles of that slot. It stops when the run bit is cleared and keeps
its slot number. Slot numbers never go back, so a stop and a new start need
no re-basing in the controller. The clk_sensor soft reset does not touch the
timer.

Every chip sends frame k of a run with its header leaving the chip at
``start + D + k x SLOT_CYCLES``, where start is the run's start pulse and D
is the chip's fixed start latency (a model parameter, under a quarter slot).
A chip takes every start pulse as the start of a new frame sequence, also
while it is still sending the old one. Its frame counter runs on, and the
design does not rely on its value.

Lane receiver
-------------

The lane receiver looks at its lane one bit at a time, with bits counted
along the lane. A *structure* at bit p is the three words
``(0x5555, C, L)`` starting at p with ``L <= MAX_LEN``. It is found at bit
p+47, when its length word is complete. Its *trailer decision* falls one word
after word L+3, at bit ``p + 16 x (L+4) + 15``, and the structure is
*complete* when word L+3 is 0x8001. A structure is *in a run* when the 16
bits starting two bits before it also read 0x5555.

The receiver tracks one lane position at a time and sends its words one after
the other, from the header word on. When the output moves to a new position,
the words of the old one that start before the new header are still sent. A
decision made at a bit takes effect from the next bit, so a candidate dropped
at its trailer decision has sent its words up to word L+1.

The receiver also keeps a *trailer grid*: the bit phase (bit position modulo
16) of the last 0x8001 word that is followed directly by a 0x5555 word. In a
toggling gap that word is the previous frame's trailer, and every header of
the chip lies on its word grid.

1. With no candidate and no alive lock, a structure found becomes the
   *candidate*. Its header word is sent with ``relock``, and its words
   follow.
2. A structure found exactly 16 bits after the candidate's header becomes the
   candidate's *second header*, if it has none. It raises no ``relock``, and
   the output stays where it is.
3. A structure found 1 to 32 bits after the candidate's header, and not on
   its word grid, replaces the candidate as in rule 1 if the candidate is in a
   run, unless the candidate lies on the trailer grid and the new structure
   is in a run but not on the grid. Any other structure found while there is a
   candidate is ignored.
4. At the trailer decision of the candidate's header or of its second header,
   a complete structure confirms the candidate at that header, and the second
   header wins when both are decided on the same bit. The lock is then
   *alive* at that header. When the header and any second header have failed,
   the candidate is dropped.
5. An alive lock expects its next header ``SLOT_WORDS`` words after the last
   one. A structure there keeps it alive, and its trailer decision is made as
   in rule 4. No structure there, or a trailer decision that finds no
   0x8001, is a *miss*. Structures found while the lock is alive are ignored.
6. A miss makes the lock stale. A stale lock keeps sending its words and
   expects its next header one slot on. With no structure there it is
   dropped, and the output stops. Any structure found while the lock is stale
   starts a candidate as in rule 1, which takes the place of the stale lock.
7. ``locked`` is high while the lock is alive or stale, and while a candidate
   that took the place of a stale lock, directly or through replacements, is
   waiting for its trailer decision.
8. Within one bit, the trailer decisions come first (the second header's
   before the header's), then the expected header of an alive or stale lock,
   then a structure found, and the trailer grid is updated last.
9. A sensor domain reset clears the candidate, the lock and the trailer grid.
   The bits up to two bits after the end of the reset then read as 0 for
   every test.

Header aliases, least significant bit first. 0x5555 is sent as 1, 0, 1, 0
and so on. Offsets are in bits from the first bit of the word named,
positive meaning later:

==============  =================  ============================================
Where           Offsets            When the alias is also a structure
==============  =================  ============================================
Toggling gap    even, -2 to -30    L' is made of counter and length bits, and
                                   passes for small L or small counter halves.
                                   At -16 L' is the counter half itself, and
                                   when that equals L+1 the alias is complete.
``toggle_b``    odd, -17 to -31    At -17 L' is twice the counter half.
gap
Header          2k, k = 1 to 8     The counter half's low 2k bits read
                                   01...01. L' is L shifted down with the low
                                   bits of the first data word on top, and
                                   passes when those bits are small. At +16
                                   (counter half 0x5555) L' is the first data
                                   word.
Trailer         -14                Only after a last data word of 0x5554 to
                                   0x5557, which is never valid, and a zero
                                   gap. It fails at its own trailer decision.
Trailer         +15 and on         Never, because the word after them is gap,
                (``toggle_b``),    or a trailer-shaped word far above
                +16 and on         ``MAX_LEN``.
                (toggling gap)
==============  =================  ============================================

Rules 2 and 3 let the chain of gap aliases move the candidate onto the
header, and the trailer grid stops it there, so the header aliases behind it
cannot take it. In the zero, one and ``toggle_b`` gaps the header is not in a
run, so the grid never holds it back and nothing replaces it. Only a
toggling gap refreshes the grid, and in the other gaps it can be left over
from before a restart. Without a trailer grid, which is the case for the
first frame after power-up, after a reset, and after a restart off the old
grid inside a toggling gap, a header alias can still take the candidate and
the frame is lost. The next frame then locks, because the lost frame's trailer
has set the grid. A restarted chip whose new grid lies a few bits off the old
one fails its old trailer decisions, so its lock misses and moves to the new
position instead of staying on a gap alias.

Frame decoder
-------------

The decoder sees the words of each lane at the cycles they are sent. Within
one cycle it handles, in order: the deadline of a running frame (unless a
``relock`` comes in that cycle), ``relock``, new lane structures and
acquiring, the frame's words and the header windows, and then the window
decision and the Missing descriptor at the end of a slot.

A *lane structure* is three words ``(0x5555, C, L)`` with ``L <= MAX_LEN``,
one after the other on a lane since that lane's last ``relock``. The decoder
keeps the latest lane structure of each lane, with the cycle of its header
word and L. A ``relock`` clears the lane's latest structure.

Acquiring. After the words of a cycle that gave a new lane structure, the
chip is acquired when the latest structures of the two lanes have equal L and
header cycles at most 128 cycles (8 words) apart. The frame belongs to the
slot of the D0 header word, and when that slot already has a descriptor the
pair is ignored. A newer matching pair that comes before the acquired frame
has ended, and before the first lane window of the next slot opens, replaces
it, and the replaced frame gets no descriptor. This picks the real header
over the gap word one word before it (a D1 counter half of L+1 in a toggling
gap). An acquired frame that does not end with the trailer
at word L+3 on both lanes (status bit 30 clear, Truncated included) was taken
on the wrong words, for example on the counter word 0x5555 one word after the
header, and the decoder is acquiring again after its descriptor. A header
that the next slot's window has taken by then is dropped, and when the
acquired frame was cut at its deadline the decoder acquires from the next
cycle on. While acquiring, the last cycle of every slot that has no
descriptor yet commits a Missing descriptor.

Tracking. Each lane's window centre is its header's cycle in the slot, and it
moves to every header that the window takes, which follows phase drift. A
lane's window is open from 8 cycles before to 8 cycles after its centre and
takes the first 0x5555 word in it. The chip's window opens with the first
lane window, and its slot is one after the slot of the chip's previous window
or acquired frame. The window decision is made after the last open cycle of
the later lane window. No header gives Missing, and one header gives a
one-lane frame (see the data checker).

The deadline of a frame is the opening of the later of the chip's two lane
windows of the next slot. A frame that has not ended by then is committed as
Truncated with bit 0, before the words of that cycle. Each lane thus has at
least until its own next window, whatever the skew. A lane frame of L words
ends 16 x (L + 4) cycles after its header, and the lane's next window opens
``SLOT_CYCLES`` - 8 cycles after it, so with ``MAX_LEN = SLOT_WORDS - 6`` a
frame of full length ends 24 cycles before its deadline on the lagging lane
and earlier on the other. For example, in the full configuration with D1 8
words behind D0, a frame of L = 570 ends on D1 9,312 cycles after the D0
header, and its deadline falls at 9,336.

With skew, the leading lane's window can open, and take the next header,
while the frame before is still running on the lagging lane. A word of the
leading lane then goes to both frames: the running one reads it until that
lane has ended, and the next one starts from the header. The next frame is
read once the one before it has been committed, in slot order.

A ``relock`` during a frame ends it before the words of that cycle. If the
``relock`` comes within 128 cycles of the frame's first header word, the
frame is dropped without a descriptor and the slot is filled by acquiring or
by Missing. A later ``relock`` commits the frame as Truncated, without bit 0,
also in the cycle of its deadline. A frame of the next slot whose header the
window took while the frame before was still running is dropped. The decoder
is then acquiring. A frame otherwise ends when both lanes have ended or are
absent, after its window decision for a tracked frame, and its Frame
descriptor is committed then, but not before the last cycle of its slot.
Every chip commits exactly one descriptor per slot, in slot order.

Descriptor flags:

* ``relocked`` is set when any ``relock`` came since the previous descriptor,
  and always on an acquired frame.
* ``lock_lost`` is set when a lane's ``locked`` is low at the window decision,
  at the ``relock`` for a frame cut before its window decision, or at the last
  cycle of the slot for Missing while acquiring. It is never set on an
  acquired frame.
* ``clock_switch`` is set when the sensor clock source changed at any cycle of
  the descriptor's slot, and also on a Frame or Truncated descriptor whose
  back end read a word that came 28 to 99 cycles after a switch event, on
  either lane from the header on (for events less than 100 cycles apart,
  from 28 cycles after the first to 99 after the last). Those are the words
  that can hold the bit that the switch replaced (sensor control, Why the
  lanes keep their phase), so a frame still arriving when the clock pauses
  is flagged, and so is one that ended at most about a word before the
  pause, or more with a long lane delay, or began up to about three words
  after it. ``local_clock`` is set when the local clock is in use at the
  slot's last cycle.

Data checker
------------

Each lane ends at its trailer, at an early 0x8001 (bit 6), or at word L+3
when that word is not 0x8001 (bit 7). A lane with ``L > MAX_LEN`` ends only at
a 0x8001 word, which then also sets bit 6. The status word is built at the
commit from the words received. A frame cut by a ``relock`` or its deadline
keeps the words read in the order D0 word k, D1 word k, k = 0, 1, ..., up to
the first word that did not come before the cut, a lane that has ended being
passed over. With skew, the last words of the leading lane before the cut can
thus be left out.

* Bits 3 and 4 need the length words. The data sequence is parsed only when
  both lanes have headers and ``L0 = L1 <= MAX_LEN``.
* The sequence stops at the first word that has not arrived or lies after an
  early trailer. Bit 5 is checked only in a frame that ended on both lanes,
  when all 2L words were parsed.
* At index 2L-1, when no states are pending, the word is the filler: bit 14
  if it is not 0x0000, and it is not stored. Otherwise it is a state word.
* Every row word is checked for bits 8, 9, 10 and 12, also one with 0 or more
  than 9 states. Bit 10 needs the overflow bit with fewer than 9 states.
  Bit 12 compares with the previous row word of the frame, bit 13 with the
  previous state word of the same row, and both use "lower than".
* Bit 2 compares the counter with the previous Frame descriptor's counter
  plus one when that descriptor is of the previous slot. The first Frame
  descriptor after an acquisition is not checked.
* Bit 30 needs the trailer at word L+3 on both lanes, bit 31 both lanes
  ended before the deadline. Bit 0 is set only at the deadline.

A one-lane frame (tracking, one window without a header) has bit 1, the
counter half of its present lane, the lane's bits 4, 6 and 7, and no data,
bit 3, bit 30 or bit 31. It is a Frame descriptor, committed when the present
lane ends, or Truncated at the deadline. Every Frame descriptor stores the
data words of its parsed sequence, and its ``words`` field counts them, so a
frame with format errors keeps the words parsed before the error. Truncated
and Missing descriptors store none, and a Missing descriptor has counter and
status zero.

Reorder buffer
--------------

The buffer stores each Frame's data words in lines of 64 bits as they arrive
and the descriptor when it is committed. Truncated and Missing descriptors
rewind the line pointer to the frame's start. When the line ring has no room
for a word, the rest of the frame is not stored and its descriptor becomes
Truncated with no lines. When the descriptor ring (128 entries) is full, the
descriptor is discarded. ``above_hwm`` is raised while more than HWM_LINES
lines or HWM_DESC descriptors are in use.

Alignment controller
--------------------

Per chip the controller keeps a state (acquiring, aligned, disabled), a
counter offset and a candidate offset. All start acquiring.

Slot selection. The controller waits until all 16 buffers hold a
descriptor. Let n be the largest head slot. Head descriptors with a slot
below n are released without an event, and the controller waits again. A
released head still applies rule 2 below, so a ``relocked`` or
``lock_lost`` flag is never lost with it. A head whose slot is not above the
last classified event's slot (a second descriptor for a slot, which a decoder
commits after an acquisition across a slot boundary, a relock after the
slot's descriptor, or a clk_sensor reset after a commit) is released the same
way, so no event number repeats. After a clk_core reset there is no last
classified event until the first one. When all 16 heads hold slot n, event n
is classified.

Classification of each chip, first match wins:

1. Disabled by register: reason 6.
2. ``relocked`` or ``lock_lost`` set: the state becomes acquiring (offset
   void), then go on.
3. ``clock_switch``: reason 7.
4. Missing: reason 5 if acquiring, else 1.
5. Truncated: reason 5 if acquiring, else 2.
6. Status, with bit 2 ignored, is not 0xC0000000: reason 3.
7. Acquiring: adopt ``offset = counter - n``, state aligned, candidate
   cleared, reason 0.
8. ``counter == n + offset``: reason 0, candidate cleared.
9. Candidate valid and ``counter - n`` equals it: adopt it as the offset,
   candidate cleared, reason 0.
10. Otherwise the candidate becomes ``counter - n`` and the reason is 4.

All arithmetic is modulo 2^32. Classification and state updates happen for
every event, emitted or dropped.

Emit or drop. The event is dropped when the spill buffer's free space in
words is below the event's length, or when any buffer raises
``above_hwm``. A dropped event releases all 16 head descriptors and their
lines. Released and dropped slots count in the next emitted event's drop
count (``n - last emitted - 1``, zero for the first event after a clk_core
reset).

Merge. An emitted event is written as its header, then each chip's block
header and, for reason 0, its data lines. The heads are released as their
blocks finish.

RUN stop and restart
--------------------

Clearing RUN stops the frame timer in slot n. Setting it again starts the
timer at cycle 0 of slot n+1 with a new start pulse, however long it was
stopped, so no slot number is skipped. The chips go on sending their old
sequence while the timer is stopped and begin a new one at the pulse.

At the stop every decoder leaves tracking. A frame that it has not committed
is discarded without a descriptor, like a frame cut early by a ``relock``,
and the buffer gets its lines back at once. A descriptor of slot n that is
waiting for the slot's last cycle is handed over at the stop. While the
timer is stopped the decoders commit nothing and keep no lane structure, so
a structure counts only when its header word comes with the timer running.
After the restart each decoder is acquiring and commits a Missing descriptor
at the end of every slot until it acquires. No slot before n+1 gets one.

A slot gives an event only when every chip committed its descriptor before
the stop. That normally holds for slot n-1 and not for slot n, whose frames
are cut. A stop early in slot n can also cut the last frames of slot n-1,
and a stop after every chip has decided slot n lets event n through. The
heads that an incomplete slot leaves in the buffers wait there until the
first descriptors after the restart arrive, and are then released by the
slot selection without an event (rule 2 still applies to them). Since the
drop count counts every slot after the last emitted event, the first event
after the restart counts the slots that the stop cut. No event ever holds a
frame cut by a stop, and every event emitted before the stop leaves whole,
also when it is still in the spill buffer.

The stop does not touch the lane locks. The chips restart at some point of
their old grid, so a lane keeps its lock on the old grid until it misses a
header there, and the first slot after the restart usually has
resynchronizing placeholders (reason 5) on every chip. For example, with
every chip sending full frames, RUN cleared in the middle of slot 5 and set
again three slots later:

=====  ===========================  ===================  ====================
Slot   Timer                        Descriptors          Event
=====  ===========================  ===================  ====================
4      Runs                         Frame                4, drop count 0
5      Stops at cycle 580           None, frames cut     None
6      Starts at cycle 0, start     Missing, lanes on    6, reason 5 for every
       pulse                        the old grid         chip, drop count 1
7      Runs                         Frame, relocked      7, reason 0
=====  ===========================  ===================  ====================

The latency rule does not apply to a slot whose last fragment was due after
the stop, because that fragment never comes.

