Recovery timelines
==================

This chapter works each required fault through the receive and alignment
rules slot by slot. The target is the requirement's: a faulted chip carries a
data block again within four frame periods after its fault clears, and no
other chip loses a frame.

We write S for the slot length, slot k for frame timer cycles kS to
(k+1)S - 1, and D for the chip's header offset (under S/4), so the chip's
header k is output in slot k. The fault *clears* in slot f when frame f is the
first frame the chip sends correctly. The chip is *back* at the first event
in which its block has reason 0. Reasons are those of the event format (1
missing, 2 truncated, 3 format error, 4 counter mismatch, 5 resynchronizing,
7 clock switch).

Why no other chip loses a frame
-------------------------------

Every decoder commits a descriptor for every slot, whatever its lanes do. A
Frame is committed at its trailer, a Truncated one at its deadline, when the
later of the chip's lane windows of the next slot opens, and a Missing one
when the window closes. So a dead lane, a stuck chip or a restarted chip
delays no event beyond the latency bound below.
Classification of one chip never changes another chip's state, and drops
happen only under overload and then on all chips together. In none of the
timelines below does another chip get anything but reason 0.

Lost lane
---------

Lane D0 of the chip holds a constant level from slot a to slot f-1 and comes
back before header f.

=====  =======================  ==========================  ===============
Slot   Lanes                    Descriptor                  Event
=====  =======================  ==========================  ===============
a-1    Both locked              Frame, good                 0, aligned
a      D0 misses its header,    Frame, status bit 1, no     3
       lock stale               data
a+1    D0 misses again, lock    Frame, bit 1, lock_lost     3, acquiring
       lost                     (here or in a+2)
f-1    D0 unlocked              Frame, bit 1, lock_lost     3, acquiring
f      D0 locks provisionally   Frame, relocked, good,      0, offset
       on header f              acquired at once            adopted
=====  =======================  ==========================  ===============

When D1 runs three words or more behind D0 and the frames are full, D0's
``relock`` at header f comes while D1 is still sending frame f-1, so that
frame is Truncated (reason 5) instead.

The chip is back in slot f, the first slot after the fault. It takes one slot
more (f+1) when the decoder acquires only on the next frame, which happens if
D1's header was output before D0's ``relock``, if D0 first locks on a false
structure, or if the ``relock`` comes after the tracking window closed. In
the last case the decoder commits both a Missing and a Frame for slot f. The
Missing gives reason 5 in event f, and the extra Frame is released by slot
selection in event f+1, where the next frame is adopted.

Stuck chip
----------

Both lanes hold a constant level from slot a to slot f-1.

=====  =======================  ==========================  ===============
Slot   Lanes                    Descriptor                  Event
=====  =======================  ==========================  ===============
a      Both miss, stale         Missing                     1
a+1    Both lost                Missing, lock_lost          5, acquiring
f-1    Unlocked                 Missing, lock_lost          5, acquiring
f      Provisional lock on      Frame, relocked, acquired   0, offset
       header f                                             adopted
=====  =======================  ==========================  ===============

Back in slot f, or f+1 for the same reasons as a lost lane.

Counter jump
------------

From frame j on, the chip's counters are shifted by some delta. The fault
clears at j, since the new sequence is consistent from there.

=====  ==========================  ======================================
Slot   Descriptor                  Event
=====  ==========================  ======================================
j      Frame, counter off by       4, candidate = counter - j
       delta, status bit 2
j+1    Frame, new sequence         0, candidate matches and is adopted
=====  ==========================  ======================================

Back in slot j+1. Status bit 2 (counter not ascending) is set in frame j and
is ignored by the classification, as the rules require.

Single counter bit flip
-----------------------

Frame j alone has one counter bit inverted.

=====  ==========================  ======================================
Slot   Descriptor                  Event
=====  ==========================  ======================================
j      Frame, counter flipped      4, candidate = flipped counter - j
j+1    Frame, normal counter,      0, counter matches the old offset,
       status bit 2                candidate cleared
=====  ==========================  ======================================

Only frame j is lost, as a placeholder that keeps the received counter and
status. The chip never leaves the aligned state.

Chip restarted out of phase
---------------------------

The chip stops at time t in slot s and starts a new frame sequence with
counter K, its first new header at t. Its new header offset within the slot
is T = t - sS, unrelated to D. The lane lock stays on the old position while
it is alive, so the first new header is not taken. The outcome depends on
whether the new header falls before or after the old header window of its
slot.

Case T < D - 8 (new header before the old window):

=====  =======================  ==========================  ===============
Slot   Lanes                    Descriptor                  Event
=====  =======================  ==========================  ===============
s-1    Old frame cut at t       Truncated at its deadline   2
                                in slot s
s      New header at t missed   Missing at window close     1
       (lock alive), old
       header missing, stale
s+1    Provisional lock on new  Frame K+1, relocked,        0, offset
       header at (s+1)S + T     acquired                    K+1-(s+1)
=====  =======================  ==========================  ===============

Back in slot s+1.

Case T > D + 8 (new header after the old window):

=====  =======================  ==========================  ===============
Slot   Lanes                    Descriptor                  Event
=====  =======================  ==========================  ===============
s      Old frame s cut at t,    Frame, ends at word L+3     3
       lanes on the old grid,   with status bit 7
       new header missed
s+1    Old header missing,      Missing at window close,    5
       lock lost, then          ``lock_lost``
       provisional lock on
       (s+1)S + T, whose frame
       is ignored because slot
       s+1 has its descriptor
s+2    Locked, header at        Frame K+2, relocked,        0, offset
       (s+2)S + T               acquired                    K+2-(s+2)
=====  =======================  ==========================  ===============

Back in slot s+2. The ``lock_lost`` flag of slot s+1 makes the chip acquiring
(classification rule 2), so the acquired frame of slot s+2 sets its new
offset at once. The first data block is the chip's third new frame, whose
header leaves the chip at t + 2S, within the target of four frame periods.

When the new header falls inside the old window (T within 8 cycles of D) at
the old bit phase, it is taken as a normal header with a new counter, which
is the counter jump timeline, back in s+1 or s+2. At another bit phase it
follows one of the two cases above.

Master clock loss and return
----------------------------

The master stops at a time in slot L. The monitor switches the sensor clocks
to the local ones within 1.75 us. The chips and the frame timer run on the
switched clock, so nothing loses alignment. The master comes back, PLL_M
locks (up to 15 ms), the monitor qualifies it for one slot, which ends in slot
Q, and switches back after the boundary of slot R = Q+1.

==========  ===========================================  ===================
Slot        What happens                                 Event, every chip
==========  ===========================================  ===================
L-1         Frames still arriving at the pause are       7 where the frame
            flagged by their decoder                     was arriving, else
                                                         0
L           Switch to the local clocks                   7, local flag
L+1         Local clock. A frame that began within       7 where the frame
            about three words after a switch late in     began within the
            slot L is flagged by its decoder             window after a
                                                         switch late in slot
                                                         L, else 0, local
                                                         flag
L+2 to R-2  Local clock, about 130 slots if PLL_M        0, local flag
            takes 15 ms
R-1         Local clock. Frames still arriving at the    7 where the frame
            pause of the return are flagged              was arriving, else
                                                         0, local flag
R           Switch back: the clock pauses 12 to 23       7
            cycles into the slot, and the master runs
            50 to 57 cycles after the boundary
R+1         Master clock                                 0
==========  ===========================================  ===================

Every descriptor of a slot in which the clock source changed carries
``clock_switch``, so each switch costs every chip the frame of that slot, as
a reason 7 placeholder, whether or not the frame was in flight at the
switch. A full frame of the slot before runs until D - 32 cycles into the
switch slot, so with a large header offset D it is still arriving when the
clock pauses, and the bit that the switch replaces (sensor control chapter)
falls into it. Its decoder flags it, and it too becomes a reason 7
placeholder. So a switch costs a chip two frames where its frame of the
slot before was arriving at the pause, and one otherwise. A loss in the
last cycles of a slot can also cost the frame of the slot after, where it
began within about three words of the pause. In every case every chip stays
aligned. Every chip is back by slot L+2 after the loss (L+1 unless the loss
came in the last cycles of slot L) and R+1 after the return, which is at
most 15 ms plus three slots after the master comes back. If a lane slips a bit while the gearbox finds its write
phase again after a switch, that chip follows the lost-lane timeline from the
switch and is back one or two slots later, still within the target.

PLL_M can lose its lock just as the return is made, and the monitor then
reverses the switch (clocks chapter, Reversals). The clock pauses in slot R
as for a return, so slot R and the frames still arriving at the pause are
flagged as in the table, but the local clocks stay selected. Slot R's
blocks carry the local flag as well, and every slot after it gives 0 with
the local flag until the master is qualified again.

Latency rule
------------

No event may wait in alignment more than two frame periods past its last
expected fragment.

In normal running this holds with a large margin. Every chip's slot-n
descriptor is committed at the latest at its deadline in slot n+1, when the
later of its lane windows opens. That is 24 cycles after the latest end of a
full frame on its lagging lane, whatever the skew, and the descriptor
reaches clk_core within 4 cycles. Skew moves the commit later by up to 128
cycles, together with the last fragment it waits for. The previous event
started about a slot earlier, and at the required 160 MB/s its merge takes
0.64 slot at the guaranteed write share (see the budgets), so it is finished
and event n starts within about 30 cycles of its last fragment.

Under sustained overload the events queue behind merges that the SDRAM slows
down, and only the drop rule bounds the wait. A buffer holding more than
HWM_DESC descriptors means that some chip has already committed slot n +
HWM_DESC while event n is still waiting, so HWM_DESC = 2 caps the wait at two
slots past the last fragment, less the spread of header offsets. In normal
running a buffer holds at most two descriptors at the start of an event, so
this setting drops nothing there.

HWM_DESC therefore resets to 2. With HWM_DESC = 96 only HWM_LINES would act:
at full occupancy a frame fills 285 lines, so 1,200 lines are 4.2 frames, and
the head event would wait up to about 3.2 slots past its last fragment before
the drops start.
