Receive path
============

Every chip sends two lanes. Each lane goes through a lane receiver
(``lane_rx``), which turns the IDDR samples into 16-bit words at the frame's
bit phase, and the two lanes of a chip meet in a frame decoder
(``frame_decoder``), which checks the frame and writes data words and one
descriptor per slot to the reorder buffer. A single frame timer
(``frame_timer``) gives every decoder the slot number and the cycle in the
slot. Everything after the gearbox runs in clk_sensor.

The rules these units follow are those of the receive and alignment rules in
this specification. This chapter says how the RTL carries them out and adds
no rule of its own.

Frame timer
-----------

The timer counts ``SLOT_CYCLES`` cycles per slot and a 32-bit slot number. It
takes only the power-up reset of clk_sensor, so a soft reset of the domain does
not disturb slot numbers.

=================  ===  ==========================================================
Port               Dir  Meaning
=================  ===  ==========================================================
clk_sensor         in
rst_power          in   Power-up reset of clk_sensor only
run                in   Run bit from the register block, any clock
slot_number[31:0]  out  Slot number, 0 after power-up, kept while stopped
slot_cycle[13:0]   out  Cycle in the slot, 0 to ``SLOT_CYCLES``-1
timer_running      out  The timer is counting
start_pulse        out  High in cycles 0 to 3 of the first slot of every run, for
                        the start outputs
=================  ===  ==========================================================

The run bit passes two flops into clk_sensor. In the first cycle after it is
seen, the timer shows slot 0, cycle 0 with ``timer_running`` and
``start_pulse`` high. When run is seen low the timer stops with
``timer_running`` low, keeps its slot number, and one cycle later shows cycle
0. Setting run again starts the next slot number at cycle 0 with
``start_pulse`` high. All outputs are registered.

Lane receiver
-------------

Gearbox and the transfer to clk_sensor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDDRX1F at 160 MHz gives two samples per clk_sample cycle, four per bit.
The first gearbox stage keeps the previous pair, and the second stage, the
holding register ``held``, takes the current and the previous pair together
once every two clk_sample cycles. clk_sensor copies ``held`` into ``samples``
at every rising edge.

clk_sample and clk_sensor come from one PLL through the sensor clock switch,
so every clk_sensor rising edge falls on a clk_sample rising edge.
We call those clk_sample edges the *outer* edges and the clk_sample edges in
between the *middle* edges (they fall on the clk_sensor falling edges).
``held`` is written only at middle edges. The clk_sample cycle that ends at a
clk_sensor edge never writes it, so clk_sensor samples a value that has been
stable for half a period and stays stable for another half:

=================================  =========================================
Event                              Time from a clk_sensor rising edge
=================================  =========================================
``held`` written (middle edge)     -6.25 ns
``samples`` captures ``held``      0
next write of ``held``             +6.25 ns
Setup margin                       6.25 ns less clock-to-out and routing
Hold margin                        6.25 ns plus clock-to-out and routing
=================================  =========================================

The path from ``held`` to ``samples`` is therefore a two-cycle path in
clk_sample terms, timed against half a clk_sensor period in both directions.
Any skew between the two selected clocks up to a few nanoseconds is covered.
Out of context it routes in 0.92 ns.

To find the middle edges, clk_sensor toggles a flop (``sensor_toggle``) at
every edge. clk_sample sees it through a two-flop synchronizer and marks the
cycle after each change (``toggle_change``). With the toggle changing just
after an outer edge, the change shows up in the cycles that start at an outer
edge, and the write enable ``write_half`` must be high in exactly those
cycles. ``write_half`` simply alternates. When four sightings in a row
disagree with it, it holds its value for one cycle, which moves the write
phase by one clk_sample cycle and never writes in two cycles in a row. This
happens after reset, and after a clock switch that leaves an odd number of
clk_sample edges in one clk_sensor period. While clk_sensor is in reset the
toggle stops and ``write_half`` keeps alternating, which is harmless.

The RTL carries a simulation check (outside ``SYNTHESIS``) that ``held``
never changes at an outer edge. It counts clk_sensor edges, notes at every
clk_sample edge whether a clk_sensor edge came since the last one, and reports
a change of ``held`` at such an edge with ``$error`` and ``$stop``. A
violation followed within 8 clk_sample cycles by a disagreeing toggle sighting
is not reported, because that is the gearbox finding a new phase after a
clock switch. The check relies on both clocks rising in the same simulation
time step, as they do in hardware. It has been seen to fire when
``write_half`` is forced high in the gearbox testbench.

A formal or testbench proof of the transfer needs to show that, with the two
clocks aligned, ``held`` changes only in clk_sample cycles that start at a
middle edge once the gearbox has made one agreeing sighting, and that a
change of clock phase is followed by at most 11 clk_sample cycles (the
synchronizer, four sightings and one hold) before that holds again.

Phase picker
~~~~~~~~~~~~

Samples are numbered 0 to 3 in time order within a clk_sensor cycle, and the
boundary before sample k is boundary k (boundary 0 lies between the previous
cycle's sample 3 and sample 0). The picker counts transitions per boundary
over windows of 8 cycles, with counts saturating at 7. At the end of a window
the busiest boundary is the edge. The target is the sample two positions
after the edge, or one position after it when the boundary before the edge is
busier than the one after. That keeps the target still when the edge sits
between two boundaries. A window votes later or earlier when the target is
not the current position (a target opposite the current position votes
later). Four consecutive votes in the same direction move the position by
one. A window whose busiest boundary has fewer than 2 transitions does not
vote and does not break a run, so a constant gap holds the choice.

Bits leave the picker one per cycle, except in the cycle after a move across
the cycle boundary. Moving later from position 3 to 0 skips one cycle,
because sample 0 of the next cycle belongs to the bit just taken. Moving
earlier from position 0 to 3 gives two bits in the next cycle, the previous
cycle's sample 3 and the current sample 3. No bit is lost or repeated, so the
word aligner's counts stay exact.

Word aligner
~~~~~~~~~~~~

A three-bit buffer sits between the phase picker and the aligner, so the
aligner takes exactly one bit in every cycle that has one. After a move that
gives two bits in a cycle, the extra bit waits in the buffer until a cycle
without a bit, and until then the lane is one cycle later. The buffer holds
three bits, which is three net moves in one direction or 37 ns of drift. A
fourth bit is dropped, and the lane relocks.

Every bit goes into a 48-bit window. The oldest 16 bits are a possible
header, the middle 16 a possible trailer and the newest 16 a possible length
or gap word, so each new bit gets one structure test, one run test (a header
match two bits earlier, from a two-bit history) and one trailer grid test
(0x8001 in the middle followed by 0x5555). A four-bit counter gives the bit
phase of the oldest word, and the tracked position and the trailer grid are
both kept as such phases.

One tracker holds the candidate or the lock:

================  ==========================================================
Register          Content
================  ==========================================================
``state``         Empty, candidate, alive or stale
``grid_phase``    Bit phase of the tracked header
``index``         Number of the next word to leave, from 1022 at the header
``length``        L of the header (the expected header's L once alive)
``second``        L of the second header, with ``second_valid``
``late``          The lock took its second header, so its next header is
                  one word later
``in_run``        The candidate is in a run
``held``          The candidate took the place of a stale lock
``grid``          Trailer grid phase, with ``grid_valid``
================  ==========================================================

A word leaves when its phase comes round and it is the oldest in the window.
That is also when the tracker's checks are made: the trailer decision of word
L+3 when word L+2 leaves (the middle word is then word L+3), the second
header's when its word L+2 leaves, and the expected header when word
``SLOT_WORDS`` leaves. The word number counts from 1022 at the header, and a
copy of its previous value serves the second header, so every check is an
equality between registers or with a constant. A structure at a new position
loads the tracker, and its header word leaves in the same cycle with
``relock``.

Latency: a word leaves 52 cycles after its first bit reaches the sampling
point when the bit buffer is empty, 4 cycles more than the model's nominal 48.
The co-simulation measures this offset on every word of every case.

Limits of the lane receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A lane drops a bit when more than three phase moves in one direction pile up
  in the bit buffer, and then relocks.
* After reset with a constant gap, a lane whose first sample position sits on
  a bit edge needs four windows (32 cycles) per step to move, and can lose the
  first frame when jitter is large.

Frame decoder
-------------

Lane fronts and the decision stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane front (``rx_decoder_lane``) writes every word into a 16-word ring
(distributed RAM) and finds lane structures. It keeps the latest one with the
ring index, the ``now`` stamp, the slot cycle and the slot of its header word.
The age of the header word is worked out from the stamp when needed, and a
flag marks a structure that is more than 254 cycles old, before the 8-bit
stamp wraps. The header window of a lane is the distance of the slot cycle
from the lane's centre, which is loaded from the header word that the window
takes or from the acquired structure.

All decisions are made one cycle after the lane fronts, in the decision
stage, when the structures of the same words are known. The stage sees each
lane's word flags, ``relock``, ``locked`` and the ring index that the word
went to, in the order that the rules give.

Acquiring and tracking
~~~~~~~~~~~~~~~~~~~~~~

``acquire`` compares the two lanes' latest structures: equal lengths, ages at
most 128 apart, neither one stale, and a D0 slot stamp ahead of the last
committed slot. A replacement comes only while the acquired frame is still
being read and no header window has opened since. While tracking, a round
runs from the first open lane window to the later window's last open cycle,
and the chip's slot is kept as 4 bits. The round notes which lane windows
have opened (``lane_opened``), and the cycle in which the second one opens
is the deadline (``deadline_event``) of a frame that the back end began
before the round (``frame_due``). An acquired frame that ends without both
trailers, or is still running at its deadline, takes the decoder out of
tracking at that point and drops the round it had begun. Leaving tracking is
the last assignment of the cycle, so it also undoes a header that the round
took in the same cycle.

Reading the frame
~~~~~~~~~~~~~~~~~

The back end reads a frame from its two start points in lock step, D0 word k
then D1 word k for every word index k, one word per cycle. That puts the data
words in sequence order d[0], d[1], ... for the data checker and the output,
and absorbs any skew between the lanes. It reads a word only after the
decision stage has seen it. A lane that has not had its header yet makes the
lock step wait, and a lane that has ended or is absent is skipped.

The round can take the leading lane's next header while the back end still
reads the frame before on the lagging lane. The header's ring index then
waits in ``start_index`` like any other, and the frame begins once the one
before it has been committed. Its words stay in the leading lane's ring
meanwhile, and since the frame before ends on the lagging lane at least 32
cycles before that lane's next header, the header word still waits no
longer than for its partner on the other lane.

A relock, the deadline or a replacement becomes a ring index, the point at
which the frame is cut. The back end reads the words before it in lock step
and stops at the first one at the cut, so with skew the leading lane's last
words before the cut stay unread. If both lanes end there, the frame is a
Frame after all, and otherwise it is committed as Truncated or, for a frame
cut by a relock within 128 cycles of its first header word or by a
replacement, discarded. A frame age counter, loaded from the older header's
age at acquisition or from zero at the first header a round takes, stops at
128 and gives that test. When that header comes while the frame before is
still being read, the counter belongs to the waiting frame, and
``running_older`` marks the running one, which began a slot earlier, as
older than 128 cycles.

The counter check keeps the previous Frame's counter and compares the new one
with it plus one. The data checker runs on the data words in sequence order
and is cleared at every frame end, so a Missing descriptor finds counter,
status and words at zero.

Descriptor and data output
~~~~~~~~~~~~~~~~~~~~~~~~~~

``frame_start`` is pulsed once for every frame that the back end begins,
before its first data word and before its commit, and never for Missing. A
replaced or discarded frame gets no commit, so the reorder buffer rewinds at
the next ``frame_start``. ``data_valid`` carries the stored
words in sequence order, and a Frame's ``words`` field equals their count.
``start_line`` and the reserved bits are zero.

A descriptor of the current slot waits in the output stage until the slot's
last cycle, because only then is its ``local_clock`` flag known. The stage
keeps ``local_clock`` as the level at the last cycle, for the current and the
previous slot. A descriptor of the previous slot leaves at once. No
descriptor is more than one slot behind the timer at its commit, so the full
slot number is the timer's or the one before.

The decoder's own ``clock_switch`` is the frame's, not the slot's. The
``clock_switch`` input is a one-cycle event. The decoder counts the cycles
since the last one and writes a tag bit beside every lane word in its ring,
set for a word that comes 28 to 99 cycles after the event. Events less than
100 cycles apart form one run, tagged from 28 cycles after its first event
to 99 after its last, so a second switch soon after a first does not cut
the first one's window short. The back end ORs
the tags of the words it reads for a frame, and a Frame or Truncated
descriptor carries the result as ``clock_switch``. The slot flags stage then
adds the slot's own flag (units chapter, descriptor flags). The word that
holds the replaced bit of a pause comes 35 to 51 cycles after the event at
the top level with lane delays up to 12.4 ns (runs/inflight-switch.md), and
later by a longer lane delay, so the window keeps 7 cycles before it and
room for 48 cycles (600 ns) of lane delay after it.

Decoded words pass one more register stage before the outputs. That stage
holds no logic of its own and is kept for the noisy-pixel mask of the field
upgrade, which can use a whole cycle there.

Resources and timing
--------------------

Each unit was placed and routed alone with ``--out-of-context`` at a third
above its clock (the run record gives the commands):

=============  ============  =====  ======  ==============================
Unit           TRELLIS_COMB  FF     Budget  Fmax
=============  ============  =====  ======  ==============================
lane_rx        251           181    300     clk_sample 371.6 MHz,
                                            clk_sensor 125.8 MHz
frame_decoder  1,034         876    750     clk_sensor 139.7 MHz
frame_timer    100           52             clk_sensor 288.9 MHz
=============  ============  =====  ======  ==============================

The figures are from the RTL of commit 48944b0 (out-of-context run record).
Of the decoder's 1,034 TRELLIS_COMB, 224 are carry logic (112 CCU2C) and 20
hold the distributed RAM of the two rings. Thirty-two lanes need 8,032 against 9,600, and
sixteen decoders 16,544 against 12,000, so the receive path as a whole takes
24,576, which is 2,976 more than its 21,600.
