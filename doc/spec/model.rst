Reference model
===============

The reference model is the Python package ``model/`` (Python 3.11, standard
library only). It turns a case file into the lane bit streams that the chips
drive, runs the receive, decode and alignment rules of the other
specification files on those bits, and builds the events, datagrams and
register replies that the design must produce. Every later test is checked
against it, so wherever the other files leave a choice open the model makes
one, and the RTL must follow it. Those choices are collected at the end.

The model works in clk_sensor cycles. Bit i of a lane in ``lanes.bin`` is
driven in cycle i, counted from the cycle in which slot 0 of the frame timer
begins, and slot n covers cycles ``[n x SLOT_CYCLES, (n+1) x SLOT_CYCLES)``.
Cable delays, lane skew, drift and the phase picker are not modelled, and
the edge rule below keeps them from changing any outcome. Only the clock
switch tags (Master clock loss) take each lane's delay and drift, and the
clocks' ppm, as bounds, and a case whose tags they leave open is refused.

Tools
-----

==========================================  =======================================
Command                                     Result
==========================================  =======================================
``python3 -m model.gen CASE.json OUT``      Writes ``lanes.bin``, ``harness.json``
                                            and ``expected_events.bin`` to OUT and
                                            prints the reason of every chip per
                                            slot. Exit status 1 on a case error.
``python3 -m model.check CASE.json OUT``    Reads ``capture.bin`` and
                                            ``replies.bin`` from OUT, prints one
                                            line per failed check and then
                                            ``N passed, M failed``. Exit status 1
                                            on any failure.
``python3 -m pytest -q model/tests``        Unit tests of the model.
``python3 -m model.tests.mutate_checker``   Breaks each data checker bit in a copy
                                            of the model and shows that its test
                                            fails.
==========================================  =======================================

The checker runs the model again from the case and fails if
``expected_events.bin`` differs from it, so a stale output folder is caught.

Receive timing and the edge rule
--------------------------------

A lane word is output 48 cycles after the cycle of its first bit
(``RX_LATENCY``). The header word of a structure is therefore output one
cycle after its length word is complete. The design's latency will differ,
and the outcomes must not depend on it. Every case must keep the following
margins, and ``model.gen`` refuses a case that breaks one of them:

* Every header word is output at least 64 cycles from a slot edge, that is
  ``(header bit + 48) mod SLOT_CYCLES`` lies in ``[64, SLOT_CYCLES - 64]``.
  With the default chip latencies (``40 + 11 x chip`` cycles) this holds.
* The edges of ``lane_dead`` and ``chip_stuck`` lie at least 64 bits outside
  ``[header, header + 48]`` of every header of that chip. A restart lies
  exactly on the old header grid or at least 112 bits from it (modulo
  ``SLOT_CYCLES``).
* A master loss starts at least 1 µs after a slot edge and 3 µs before the
  next one, and the return time (below) lies at least 3 µs from a slot edge.
  Each earlier loss adds 2 µs and the clock offset adds ``ppm x t`` to both.
* A master loss must not stop the chips' clock in a header or counter word.
  No chip's bits from a header bit to that bit + 31, on either lane, may lie
  within 3 bits of the window of a pause of the chips' clock (Master clock
  loss, below), at the loss or at the return.
* A register write during the run takes effect 2 µs after the harness sends
  it. A ``CHIP_ENABLE`` write must take effect at least 3 µs from the
  classification time of every slot, which the model estimates as the last
  descriptor commit of that slot plus 32 cycles. A descriptor is committed
  when the decoder decides it plus the 4 cycles of the RTL's longer lane
  latency, but not before the last cycle of its slot, because the decoder's
  output stage holds a descriptor of the current slot until then.
* The delay of a lane plus its drift over the run stays below 400 ns.
* No ``relock`` comes 1 to 3 cycles after the model has decided a Frame, or a
  Truncated frame at its deadline, because the decoder's back end commits
  that descriptor up to 3 cycles later and the ``relock`` would then flag it
  instead of the next one. With skew this can happen when the lagging lane's
  frame ends just before the leading lane relocks at its next header. The
  decoder model checks this as it runs.
* A RUN write during the run lands between 0.5 and 2.5 µs after the harness
  sends it (the testbench takes about 0.9 µs). RUN writes that change the bit
  must be at least 10 µs apart, and the model's descriptors of the case's
  slots and the next one must not change when any one of them lands at
  either end of its window instead of the middle (below).

Chip streams
------------

Each chip sends frame k with its header at bit ``latency + k x SLOT_CYCLES``
and counter ``counter_start + k``. The hit data of a frame follow the
chip's occupancy. The data word count N is drawn uniformly between 0.5 and
1.5 times ``occupancy x 2 x MAX_LEN`` (then capped), and is filled with
rows. Each row has a random row address above the previous one, 1 to 9
states with strictly increasing random columns, run lengths of 1 to 4 pixels,
and the overflow bit set on half of the rows that have 9 states. A frame with
an odd N gets the filler 0x0000 as its last D1 data word. The random
generator of chip c is seeded with ``seed x 65536 + c``.

Three chip keys serve the mask and skew cases. ``max_length`` caps L below
MAX_LEN (``length: full`` then gives frames of that length, and ``length:
filled`` the same frames with exactly 2L data words, so without the filler).
``noisy`` lists ``[row, column]`` pixels that fire in every frame with a
nonzero occupancy: a one-pixel state is added to the pixel's row unless the
row already has 9 states or a state at that column, and other rows are
dropped from the end where the frame would grow past its cap. ``skew_bits``
(at most 128 either way, the lane skew limit of 8 words) delays the whole D1
lane against D0, and a negative value delays D0 against D1 instead. A frame
of any length up to ``MAX_LEN`` still ends 24 cycles before its deadline on
the lagging lane.

The gap after the trailer and before the first header carries the chip's gap
content. ``toggle`` and ``toggle_b`` are kept in phase with the next header,
so a toggling gap reads 0x5555 (or 0xAAAA) on the header's word grid.

========================  =====================================================
Fault                     Effect on the bits
========================  =====================================================
counter_jump              Counters of frames ``frame`` and later are shifted.
counter_flip              The counter of frame ``frame`` has one bit inverted.
truncate                  Frame ``frame`` keeps its first ``words`` words on
                          both lanes, and gap follows.
lane_dead, chip_stuck     The lanes are forced to ``level`` over
                          ``[from_bit, to_bit)``. The chip keeps counting
                          underneath.
restart                   The frame in progress stops at ``bit`` and a new
                          sequence starts there with ``counter``.
master_loss               No change to the bits, only to the clock flags.
========================  =====================================================

Frames are numbered by the order in which the chip starts them, across
restarts. The harness drives 0 on a lane before bit 0 and after the last bit.

At a RUN restart every chip begins a new sequence, with its first header
``latency`` bits after the restart and the counter that follows its last
frame. The old sequence runs on to the restart, and in a bit string of its
own one slot further, with a frame of its own data if one starts there, so
that the testbench's chips can go on with it when the restart comes late.
``lanes.bin`` then holds each run's bit string one after the other, and
``restart_bits`` in harness.json gives the bit at which each later run
begins. ``skew_bits`` delays the lagging lane within each run's bit string,
so that lane of every run begins low for that many bits, as at the first
start, and the chip keys ``max_length`` and ``noisy`` also hold for the old
sequence's frame past the restart.

Receive rules
-------------

The model implements the lane receiver, frame decoder and data checker rules
of the receive and alignment rules chapter bit for bit. A lane is not stepped
bit by bit. The model reads the lane as 16 word streams, one per bit phase,
finds every structure and every trailer followed by 0x5555 with a byte
search, and runs the lane rules as a sequence of events on those positions
and on the trailer decisions and expected headers that follow from them. For
events after a sensor reset it reads a copy of the lane in which the bits up
to two after the end of the reset are 0. The decoder then runs on the words
that the lanes send, cycle by cycle.

Alignment and events
--------------------

Classification follows the receive specification step by step. A chip
disabled by ``CHIP_ENABLE`` becomes disabled (reason 6), and when it is
enabled again it starts acquiring. The enable value is the one in the
register when the slot is classified. The event flags are the OR over all 16
descriptors. Every block, including placeholders and disabled chips, carries
the descriptor's flags, counter and status. Events are built for slots 0 to
``slots - 1`` with drop count 0.

Master clock loss
-----------------

The times of ``master_loss`` are in ns from the start pulse and are turned
into slots at 12.5 ns a cycle.

* The switch to the local clock happens within 2 µs of ``from_ns``, so it
  falls in slot ``floor(from_ns / slot_ns)``. That slot gets
  ``clock_switch``.
* PLL_M locks at ``to_ns + lock_ns``. Qualification then takes exactly one
  slot, counted on clk_lo (2,880 cycles at full size, 320 short). The switch
  back happens at the next slot boundary, so slot
  ``r = floor((to_ns + lock_ns + slot_ns) / slot_ns) + 1`` starts on the
  master and gets ``clock_switch``.
* Every slot from the switch slot to r-1 gets ``local_clock``.

Every chip's descriptor of a flagged slot carries the flags, so all 16 blocks
of a switch slot have reason 7 and the chips stay aligned.

A loss with ``reverse_ns`` takes the master away again just after the return
(testbench chapter, clocks). The monitor then sets the select again 3 to 8
clk_lo cycles after clearing it, so the reversal falls in the first row of
the clocks chapter's Reversals table: the local clocks stop at the return's
own pause and start again without the master ever reaching the outputs. Slot
r then gets ``clock_switch`` and ``local_clock``, and every later slot
``local_clock``. The clock switch counter counts every select change, so a
run expects one for the return after power-up, two per loss and one more for
a reversal.

The model refuses what it cannot predict here:

* a ``reverse_ns`` above 240 ns, because with one more cycle in the lock
  synchronizer the select could come back more than 9 clk_lo cycles after
  the return, where the other pair's clocks have started (Reversals table),
* a reversal whose return slot r is not one of the case's slots, because the
  testbench would then never make it,
* a negative ``reverse_ns``, a ``pll_output`` other than those of the
  testbench chapter, and a second master loss (below).

A frame can also carry ``clock_switch`` of its own (receive and alignment
rules, descriptor flags). The model places each pause of the chips' clock,
as the bit of their first edge after it, which is also the frame timer's
cycle:

* At a loss, from the bit of ``from_ns`` (at the master's ppm) to 0.3 µs
  later. The testbench's PLL_M drops its lock at once, so the monitor
  selects the local clocks within about 160 ns and the old clock stops two
  clk_lo cycles and two of its own falling edges later (about 270 ns in
  all; 1 to 17 bits in the master-loss cases). After a loss the chips' bits
  fall behind the start pulse's time by the pauses and the local clock's
  offset, so the model takes one master loss per case.
* At the return, 12 to 23 bits into slot ``r`` (sensor control chapter,
  Return). A reversed return stops the chips at the same bit, only for
  longer, and gives one switch event after the pause, because the
  monitor's count of switches has moved two steps by then. The testbench
  gave the chips' first edge at cycle 16 of slot r and the event at 18 for
  every ``reverse_ns`` from 0 to 240 ns (Switch reversal run record).

The decoders take the switch event 2 cycles after that bit, and the RTL
writes a lane word into a decoder's ring 6 cycles after the model's word
time, plus 0 or 1 cycle and the lane's delay in whole cycles. A word is
tagged when that write falls 28 to 99 cycles after the event (the model
refuses two switch events less than 100 cycles apart, which the decoder
tags as one run), and a Frame
or Truncated descriptor is flagged when a word that the back end reads for
it, the first words of each lane up to the cut for a Truncated one, is
tagged. Where the window of the pause makes a tag uncertain and no tagged
word settles the frame, the model refuses the case (``model.gen`` gives the
slot), except in a switch slot, whose flag is set anyway. Such frames lie
in the slot before a switch slot, or in the switch slot itself, which the
model checks.

The model predicts a switch slot and a flagged frame without the bit that
the switch replaces, so their statuses are clean. The fields that the sensor
control chapter leaves open at a switch are compared under a mask or as a
range:

* In every block of the switch slot, and in the block of every descriptor
  flagged by its own frame, status bits 0, 3 to 15, 30 and 31 and the
  ``relocked`` and ``lock_lost`` flags are masked. In the slot after the
  switch slot only the two flags are.
* A read of the chip state register after such a block's classification
  masks its flag, state and candidate bits, and a read of the offset or
  candidate register is not compared. After the slot after the switch slot
  only the flag bits are masked.
* In the counter snapshot, items 0, 1 and 3 to 18 of these descriptors when
  they are Frames, and items 19 and 20 of these and of the slot after the
  switch slot, are a range, in which each of these descriptors may count or
  not.

Resets
------

Every reset, whether a ``SOFT_RESET`` write of the case or an entry of its
``resets`` list (which the testbench's reset client writes), is placed in a
window taken from the soft reset timing of the resets chapter. It is asserted
no earlier than 258 clk_core cycles after the reply could have left, counting
both frames on the wire from the request's start, and no later than 14.3 us
after that (one longest data frame ahead of the reply, and 2 us for the
engine). It is held 39 clk_core cycles and released two to three cycles of
its own clock later.

A reset of clk_sensor clears the lane receivers and decoders from the start
of its window to the end, and the decoders start again from the slot in which
it ends. The model cannot say which events near a reset survive, so the slots
from one before the window to one (sensor) or two (core) after its end are
left out of ``expected_events.bin`` and are not compared. Register values
survive soft resets. Resets of clk_sdram, clk_tx and clk_rx leave the events
unchanged.

A clk_core reset sets every chip to acquiring, and the chips learn their
offsets again from the frames of the slots left out, as the controller does
after its re-base. The flush removes every descriptor committed before the
release, so the first event is the largest of the chips' first slots after
it, and a chip's first frame there is Truncated when it began before the
release. The model classifies the slots left out from every first event that
the window allows, with and without that Truncated frame, and refuses a case
in which a chip can enter the first compared slot in more than one state
(acquiring or aligned, offset and candidate). A chip whose first compared
descriptor is Missing therefore gets reason 1 there, like any aligned chip.

Each register request is answered, lost, or either, by the rules of the
resets chapter. Only clk_core and clk_rx resets lose requests: every request
after the ``SOFT_RESET`` write that starts before the release is lost (it
waits in the request FIFO, which the reset flushes, or meets the reset), and
so is a clk_core request whose first entry (50 bytes into the frame) reaches
the FIFO before the release. A request is answered when its first entry
comes three rgmii_rxc cycles after the latest release (clk_core), or when it
starts 16 rgmii_rxc cycles after it (clk_rx). A lost request changes no state
in the model. A request that may be lost must open its own session and only
read, and the request after it must open a newer session, so that the
protocol state does not depend on its fate. Operations on a predicted
register whose domain may be in reset accept status 2 with data 0, and
require it where the whole operation falls inside the hold.

RUN stops and restarts
----------------------

RUN writes of the case during the run stop and restart the model's frame
timer, which follows the RUN stop and restart rules of the receive and
alignment rules chapter: a stop keeps the slot number, a restart begins the
next one, the decoders discard the frames that a stop cuts, keep no lane
structure while stopped and commit Missing descriptors only for slots that
end while the timer runs. A slot that a stop leaves without a descriptor
from some chip has no event, and its heads apply rule 2 before the next
slot is classified. The model places each write in the middle of its window
for its events, and runs the lanes and decoders again with each write at
either end of its window. A case whose descriptors of its slots and the
next one differ among these runs is refused, because its outcome would
depend on the exact landing. When the case's last RUN write clears the bit,
the case ends with it: ``slots`` may reach at most the slot it cuts, and
``final_reads`` sends no RUN clear of its own.

The model does not follow a master loss in a case with RUN writes, or a
reset, a restart fault or a forced lane after the first RUN clear, and
refuses such cases. It refuses an ACTION in a case that sets RUN again,
because the stage frames after a restart are not followed, and in a case
whose RUN clear cuts a frame with hits on any chip, because the stage has
counted the words of that frame that passed it and the model does not know
how many did.

Registers
---------

The model executes the register protocol of the formats specification in the
order in which the harness sends requests. All fields of the request and
reply headers and of the operations are little-endian, like the event and
fragment headers. The global registers hold only their implemented bits:

=================  ======================  ===================================
Register           Implemented bits        Read and write replies
=================  ======================  ===================================
ID                 31:0                    Write gives status 3 and the value
                                           (0x0DA00101)
SOFT_RESET         4:0                     Read and write reply 0
STATUS             5:0                     Data compared under a zero mask
RUN                0                       Value now in the register
CHIP_ENABLE        15:0                    Value now in the register
HWM_LINES          10:0                    Value now in the register
HWM_DESC           6:0                     Value now in the register
DEV_MAC_HI,        15:0                    Value now in the register
HOST_MAC_HI
HOST_PORT          15:0                    Value now in the register
ACTION             19:0                    Read and write reply 0
ACTION_STATUS      23:0                    Predicted (masks and histograms)
Others listed      31:0                    Value now in the register
=================  ======================  ===================================

The mask used by the checker is exact for the reply header, the address and
opcode bytes, and the status and data of the registers above except STATUS.
STATUS data, and the status and data of every other address in the global,
per-chip, counter and JTAG windows, are masked out unless a section below
predicts them. Addresses outside every window must answer status 1, with data
masked. A
request is malformed (result 4) when it is shorter than 12 bytes, its length
is not 12 plus a multiple of 8, its magic or version is wrong, it has more
than 64 operations, or an operation has an opcode above 1 or a nonzero status
byte. Flag bits other than OPEN are ignored.

MDIO and JTAG masters
~~~~~~~~~~~~~~~~~~~~~

For requests sent during the run, the model predicts the MDIO registers
(0x0040 to 0x0044), the JTAG master registers and the vector memories
exactly, in place of the masks above. A frame of the MDIO master occupies it
from the request that wrote the command for 64 x 2 x MDIO_DIVIDER cycles, and
a JTAG run for LENGTH x 2 x JTAG_DIVIDER cycles, both counted from the
request's time in the case. Because a request executes some time after it
is sent, a case whose request falls within 3 µs of the end of a frame or run
is refused rather than predicted either way.

The exception is a host that starts the next run as soon as busy clears. It
is written as one request of consecutive starts to one master, which the
register engine executes 125 ns apart (10 clk_core cycles for the write and
its read-back). When the last of them comes more than 3 µs after the end of
the run, exactly one of them starts the next run and the others are ignored
and counted. The model then places the start anywhere from 3 µs before the
end to one start after 3 µs past it, and refuses the case when the new run
could end before the last start or when the starts could all come before
the end.

At the end of a frame the model applies it to its copy of the testbench
PHY, which answers at address 1 and holds the register set of the testbench
chapter. At the end of a run it clocks the vector through its copy of the
chain of four TAPs and writes the TDO bits over the TDI bits of the cycles
run, as the master does. The chain keeps its state from run to run. In the
short build the PHY's power-up hold has ended before the run starts, and in
the full build it lasts past the end, so MDIO_STATUS bit 2 follows PHY_RESET
in the first and stays set in the second. Setting PHY_RESET returns the PHY
registers to their reset values, and a read while it is set gives 0xFFFF.
A case that writes PHY_RESET during a frame, or resets clk_core during a
frame or run, is refused. Requests before the run start are not predicted
for these registers.

Masks, histograms and actions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/filter.py`` applies the edit rules of the masks chapter to the data
words of every Frame descriptor and writes the pixels removed into bits 31:16
of the block header when the block carries data. The stage is not modelled
cycle by cycle. Each frame and each Missing descriptor of a chip is taken as
one step of the chip's mask stage, and every step gets a time window in which
it happens:

==================  =====================================================
Step                Window, in clk_sensor cycles
==================  =====================================================
Frame start         From the header's output (header bit + 48) to the
                    header + 4 + ``STAGE_LAG``
Frame words         From the frame start to the decoder's decision + 4 +
                    ``STAGE_LAG``
Frame descriptor    From the decision to its hand-over (``commit_cycle``)
                    + ``STAGE_LAG``
Missing descriptor  The same as a Frame descriptor
Action taken        The window of the frame start or Missing descriptor
                    that takes it
==================  =====================================================

``STAGE_LAG`` is 384 cycles. A lane word is overwritten 256 cycles after its
own write in the decoder ring, and a row waits about 80 cycles more in the
row store, so no word leaves the stage later than that without breaking the
event compare anyway.

The model first runs the host side in the order in which the device
executes the operations. An ACTION reaches clk_sensor 250 ns after its
request's window, and a commit's list scan takes at most 256 cycles more.
Each named chip takes the ACTION at its first frame start or Missing
descriptor of slot S or later that reaches the stage after the ACTION, as
the masks chapter gives it, and ACTION_DONE is the slot of that step.
``FilterModel`` also takes the stops of the frame timer (``run_stops``), each
landing within 1 µs either side of the middle of its RUN write's window, and
an ACTION that surely reaches a chip while the timer is stopped, or that is
still pending at a stop, is then taken at once with the slot of the next run
when its slot is at most that one. It refuses an ACTION that may reach the
chip within 1 µs of the stop's landing, and a stop near which or during
which a frame may reach the stage. The
model takes an ACTION only when, for every named chip, each such step either
surely passed the stage at least 1 µs before the ACTION's earliest arrival or
surely comes at least 1 µs after its latest, and the step that takes it and
the one before it are known exactly. A Missing descriptor of a slot in which
the chip sent a frame is not known exactly, because the decoder may have
begun and given up that frame, which leaves the stage inside a frame. Any
other ACTION is refused by ``model.gen`` because the frame it starts with is
not known. A chip is pending from the ACTION until its action is taken, seen
250 ns later in clk_core, and may still show pending until the descriptor of
the frame it was taken with has passed. An ACTION
naming a chip that is surely pending is ignored and counted, and a mask
window access then answers status 2 with data 0. An ACTION or a window access
that may meet the end of a pending action is refused, with one exception. An
ACTION without a commit that repeats the last action of every chip it names,
with the same mode, where both are taken at once at one stop of the timer,
leaves the chips as they are whether it is taken or ignored. The model takes
it, and from then on it compares ACTION_STATUS without the ignored count
(bits 23:16). Several histogram clears in one request while RUN is clear are
such repeats. A clear can wait for a free histogram generation only behind
fifteen clears of the same chip whose windows end within five slots before
its arrival, because three sweep passes fit into five slots (masks chapter).
While the timer is stopped, such a clear may be taken up to five slots after
the end of the first of those fifteen windows. One that would be taken at a
frame start or Missing descriptor that may come sooner is refused. The window
reads and writes the shadow bank as the host side's own copy of both banks gives it.
The commit takes the shadow list as it stands when the ACTION arrives.

Reads are then predicted from the chip's state after each step that may have
happened within the read's window widened by 1 µs on both sides. Several
values are allowed where only atomic steps (an action, a descriptor) may
fall in that window, and ``model.gen`` refuses a read that a frame's words
may be changing while it runs. Cases therefore read counts and bins where
the frames concerned are empty or have left the stage (in a quiet slot, or
after RUN is cleared at the end). ``final_bins`` and ``final_masks`` add the
reads of every bin and every mask word of the chips listed to the final
reads.

Some frames are not known exactly:

* Frames of the slots left open around a clk_sensor reset pass whole, in
  part or not at all, so every count and every bin is a range from without
  them to with the whole frame, and HIST_FRAMES and the frame's mode 2 bin
  may or may not count it.
* A clock switch stops the chips for up to about 1.7 µs, within 0.3 µs of
  ``from_ns`` and 12 to 23 cycles into the slot where the clock returns
  (Master clock loss, above). A
  frame whose header or counter word a stop may meet passes whole or not at
  all and is taken as a range like the frames above. A frame whose later
  words it may meet, and a Truncated frame, pass an unknown part of their
  words, and a read whose value depends on them is refused.
* A read of a clk_sensor register or window within 1 µs of a stop is
  refused, because the handshake may time out.

Bits 15:0 of ACTION_STATUS are masked for chips whose action may be taken
while the read runs, bits 23:16 where a clk_core reset may fall between the
counted ACTIONs and the read, and bits 15:0 in a request timed to a clk_core
reset, whose clk_core copy of the pending bits may still follow its own
reset. A ``lands`` claim at ``sensor_access`` (the first access to a
clk_sensor register or window after a clk_sensor reset, counted from the
release as clk_core sees it) makes that request's clk_sensor operations
served, as the interface gives it. ``presented_max`` may stand in for
``presented`` in a ``lands`` claim, which then holds for any cycle from 1 to
that bound.

Datagrams
---------

The MAC addresses sit in the registers most significant byte first, so the
default device MAC is 02:da:0c:00:00:01. Data datagrams and replies follow
the formats specification. Register replies use IPv4 identification 0 and
the addresses in force after the request has executed. ARP replies answer a
request for the device IP. Frames shorter than 60 bytes are padded with zero
bytes before the FCS.

Case keys and harness.json
--------------------------

The model adds these optional case keys:

==================  =======================================================
Key                 Meaning
==================  =======================================================
allow_drops         Default false. When false, every slot from 0 to
                    ``slots - 1`` outside a reset window must arrive.
expect              Checked by ``model.gen`` on the model and by
                    ``model.check`` on the capture (table below).
start_ns            Harness time of the run request, default 200,000 ns.
run_request         ``{session, sequence, open}`` of the run request.
arp                 ARP requests ``{at_ns, src_mac, src_ip, target_ip}``.
monitor             Claims on the testbench's reset monitors (below).
expect_capture      Like ``expect``, checked only on the capture, for
                    slots that the model leaves out around a reset.
final_reads         ``counters`` or ``all``: the reads of the counter
                    snapshot, and with ``all`` of the per-chip registers,
                    after RUN is cleared at the end of the run (testbench
                    chapter, per-chip registers and counters).
final_bins          Chips whose 512 histogram bins are read after the
                    final reads.
final_masks         Chips whose 256 shadow mask words are read after the
                    final reads.
==================  =======================================================

A register entry may be timed to a reset instead of ``at_ns``:
``after_reset`` is ``{domain, count, edge, offset_ns}``, and the request goes
out ``offset_ns`` after the ``count``-th assertion (``edge`` ``assert``, the
default) or release (``release``) of that domain's reset since the start.
``lands`` ``{port, release, presented}`` states in which cycle after that
port's release the request is first presented, as a reset monitor reports
it, and the model takes the request's outcome from it: at ``rx_pins`` a
frame presented in cycles 1 to 16 may be lost, and at ``core_request`` and
``tx_reply`` a request presented in cycle 1 or later is answered. A
``monitor`` claim is ``{port, release}`` with any of ``presented``,
``ready`` and ``cycle`` (exact), ``ready_max`` and ``cycle_max`` (bounds) and
``taken_when_ready`` (the first transfer in the first ready cycle).

A register entry may give ``expect_data``, a list of ``[operation index,
value]`` pairs. ``model.check`` requires the reply to the request to carry
each of these operations with status 0 and exactly that value, from the
capture alone, so that a fault that the model shares with the design still
fails the case, and ``model.gen`` refuses a case whose model does not allow
the value.

A register entry may give ``payload_hex`` instead of its fields to send a
raw, possibly malformed, payload. The source defaults are 02:00:00:00:00:10,
192.168.10.1 and port 6000.

=====================  ==========================================================
``expect`` key         Requirement on the events
=====================  ==========================================================
``first_good``         List of ``{chip, after_slot, slot}``. The first event
                       after ``after_slot`` in which the chip has reason 0 is
                       ``slot``. With ``by_slot`` instead of ``slot`` it comes
                       no later than that.
``reasons``            List of ``{slot, chip, reason}``. That block has that
                       reason.
``clean_chips``        List of chips that have reason 0 or 7 in every event of
                       the run.
``sent_or_switch``     List of slots. Each chip's block there is a reason 7
                       placeholder with ``clock_switch``, or a reason 0 block
                       whose data words are exactly those the chip sent for
                       the slot. Checked against the chips' frames, not the
                       decoder model.
``data_blocks``        ``{chips, words}``. In every event of the run each
                       listed chip has a reason 0 block with exactly ``words``
                       data words.
``events``             Exactly this many events of slots below ``slots``.
``all_from_slot``      Every slot from this one to ``slots - 1`` arrives.
``spill_drops``        The harness's spill ring line shows at least this many
                       drops for spill space and none at the high-water mark.
                       Checked by ``model.check`` alone, and a missing line
                       fails.
``ring_wait``          The harness's decoder ring line shows every lane word
                       read less than this many cycles after its write.
                       Checked by ``model.check`` alone, and a missing line
                       fails.
``ring``               True: every event that the spill ring bounds (below)
                       call sent arrives, and none that they call dropped.
                       Checked by ``model.check`` alone.
``events_after_stop``  At least this many events of slots before the case's
                       last RUN clear begin to leave after the reply to that
                       clear, so they were still in the device when the timer
                       stopped. Checked by ``model.check`` alone.
=====================  ==========================================================

The run starts with a register request that the model adds: ``RUN = 1``,
sent at ``start_ns`` from the default client. It opens session 1 with
sequence 1 when no session is open, and otherwise continues the open session.
Case requests with a negative ``at_ns`` are sent before it, at ``start_ns +
at_ns``. All other case times (requests, resets, master loss, uplink pauses)
count from the start pulse, which the harness sees as the first rising edge
of clk_sensor with ``sensor_start`` high.

``harness.json`` holds ``version`` (1), ``config``, ``slot_cycles``,
``slots``, ``sensor_period_ns``, ``lanes_file``, ``lane_bits``, ``clocks``,
``lanes`` (32 delays and drifts), ``start_request_ns``, ``run_ns`` (run length
after the start pulse), ``master_loss``, ``resets``, ``uplink_pause_ns``,
``pause_rxc``, ``requests`` and, with RUN restarts, ``restart_bits``. Each
request has ``kind`` (register or arp), ``base``
(``power_up`` for harness time, ``start`` for time after the start pulse,
``reset`` for time after a reset edge, with ``reset_domain``,
``reset_count`` and ``reset_edge``), ``at_ns``, ``src_mac``, ``src_ip``, ``src_port``, ``payload_hex`` (register
requests) and ``frame_hex``, the whole Ethernet frame with FCS addressed to
the device.

Checks of model.check
---------------------

=====================  ======================================================
Check                  Passes when
=====================  ======================================================
inputs                 The case, ``expected_events.bin``, ``capture.bin`` and
                       ``replies.bin`` load, and the expected events match
                       the case.
capture                The capture holds at least one frame.
frame                  Every frame has a good FCS and IPv4 checksum and is a
                       data datagram, a register reply or an ARP reply.
data frame             Each data frame equals, byte for byte, the frame the
                       model builds from its payload and sequence number for
                       the current or a later register setting.
fragment size          Every fragment but the last of an event holds 1,456
                       bytes.
datagram sequence      Sequence numbers run from 0 without a gap.
reassembly             Fragments continue their event without interleaving,
                       and every event is completed.
event structure,       Events parse, have increasing slots, and equal the
event order,           model's event bit for bit with the drop count set to
event content          the slots skipped since the previous event, except
                       for the fields a clock switch leaves open.
drop count             As above, 0 for the first event.
event count            Every slot arrived, unless drops are allowed, except
                       the slots that a RUN clear cut.
expect                 Every ``expect`` entry holds.
register reply,        Every reply equals the model's under the mask, in
ARP reply              order, and none is missing. A reply to a lost request
                       fails, and a request that may be lost may go
                       unanswered.
chip register, mask    Each predicted read or write of a per-chip register,
window, histogram      a mask word, a bin or ACTION_STATUS gives the model's
bin, action status     status and a value it allows (one value, one of
                       several, or a range).
reset monitor          Every ``monitor`` and ``lands`` claim matches a line
                       of the testbench's reset monitors in harness.log.
expected data          The reply to every request with ``expect_data``
                       carries those values with status 0.
=====================  ======================================================

Sequence gaps, incomplete events and lower drop counts are accepted only when
the case has resets of clk_tx, clk_sdram or clk_core, and lost replies also
with uplink pauses or clk_rx resets. A data datagram repeated byte for byte
right after itself is accepted in a case with uplink pauses, where the
packetizer may send one again (network chapter). For the events, the resets that the case
writes to ``SOFT_RESET`` count as well. Events of slot ``slots`` and later are
checked for order but not compared.

Recovery timelines
------------------

The model gives these reasons for the faulted chip, slot by slot. s is the
slot of the fault and c the slot in which it clears (the slot of the chip's
first header after the fault, which is s for a restart). The last column
counts slots from c to the first good block. Every other chip has reason 0
throughout, and the slots are the same in the short and full configurations.

==============================  ====  ====  ====  ====  ==========  =========
Fault                           s     s+1   s+2   s+3   First good  After c
==============================  ====  ====  ====  ====  ==========  =========
counter_jump in frame s         4     0                 s+1         1
counter_flip in frame s         4     0                 s+1         1
truncate in frame s             3     0                 s+1         1
restart before old header       1     0                 s+1         1
restart after old header        3     5     0           s+2         2
lane_dead from s to c-1         3     3     3     3     c           0
chip_stuck from s to c-1        3     5     5     5     c           0
chip_stuck for one slot         3     5     0           s+2 = c     0
==============================  ====  ====  ====  ====  ==========  =========

For a master loss that switches in slot s and comes back in slot r, every
chip has reason 7 in slots s and r and reason 0 in between (with
``local_clock``), so the first good block after the return is r+1. With a PLL
lock time under one slot that is three slots after the slot of ``to_ns``.

In the restart rows the old frame of slot s is cut (reason 3, or 0 when the
restart falls after its trailer). After a restart past the old header the
lock misses at the old frame's trailer, slot s+1 is resynchronizing (5) and
the new lock is taken in slot s+1, but that slot already has a descriptor, so
data returns in s+2. In the dead-lane rows, the slots in which the chip's
frame was hit carry reason 3 (one-lane frames with bit 1), and the lost lock
sets ``lock_lost``, so the first header after the lane comes back is acquired
at once. A stuck chip cuts the frame of slot s, so its trailer is the first
miss of both lanes and the missing header of s+1 the second. Both lanes then
lose ``locked``, and the chip is resynchronizing (5) until it comes back. The
first reason 3 of the dead-lane and stuck-chip rows appears because the fault
starts inside that slot's frame.

Co-simulation of the receive path
---------------------------------

``tests/cosim/run.sh`` checks the receive RTL against this model without the
rest of the design. It builds the frame timer, 32 lane receivers and 16 frame
decoders in Verilator with short and with full slots, drives each lane from
``lanes.bin`` at four samples per bit with a fixed sample phase, and compares
per lane every word, its ``relock`` and ``locked``, and per chip every
descriptor of the case's slots with its data words. The one allowance is the
lane latency, 4 cycles more in the RTL than the model's 48, which also moves
a sensor reset by 4 cycles. The cases are random seeds with one fault each,
full-size seeds, a few cases that break the edge rules on purpose (restarts
a few bits off the grid), 24 cases that clear RUN at a random point of a slot
and set it again at a random phase, and every case file. The harness drives
the run bit so that the RTL's timer stops and restarts the lane latency after
the model's. Because the RTL decides a frame a few cycles after the model, a
RUN case moves a stop that falls within 16 cycles of a descriptor decision,
or a restart that puts a lane's lock change within 16 cycles of a slot end,
on by 500 ns. Each switch of a master loss is a one-cycle ``clock_switch``
pulse at the middle of the pause window that the model allows at the top
level (Master clock loss, above), and ``local_clock`` a level per slot. With
the co-simulation's fixed lane phases the tag of a word follows exactly from
its time in the model, the decoder's own ``clock_switch`` is compared bit
for bit, and the slot's flag, which the slot flags stage adds, is not part
of it. The script ends with ``N passed, M failed``.

``tests/cosim/plant.sh`` plants one-line rule changes in copies of the RTL
and fails unless the co-simulation catches each of them, among them a
decoder that never flags a frame, one whose tag window opens 4 cycles late
and one whose window closes 19 cycles early.
``tests/cosim/recovery.py`` runs the model alone on the random fault cases
and checks the recovery requirement: the faulted chip gives data again within
four slots of the fault clearing, and every other chip keeps reason 0 (or 7
in a switch slot) from the slot before the fault on.

Spill ring bounds
-----------------

``model/spill.py`` follows the spill ring twice through the classified
events, because the uplink is not timed exactly. The first pass takes the
slowest uplink that the network chapter allows and gives the most words the
ring can hold at each classification. The second takes wire speed and gives
the fewest. An event is called sent when it fits under the first with 64
words to spare, dropped when it misses under the second by 64 words, and
either way otherwise. The ring holds 16,384 words in the short build and
8,388,608 in the full one.

==========================  =================  ==============================
Figure                      Slowest            Fastest
==========================  =================  ==============================
Gap after a data datagram   38 bytes           12 bytes
Between events              3 us               none
First datagram after the    merge at 12.5 ns   at once
classification              a word and 10 us
Space back after the last   8 ns a word and    at once
datagram                    1 us
Datagram that a pause cuts  sent again in      finished after the pause
                            full, 0.5 us
                            after the pause
==========================  =================  ==============================

An event that may be in the ring counts in the first pass until its latest
release, and only events called sent count in the second, until their
earliest release. Drops at the high-water mark are not followed, so a case
that asks for ``ring`` keeps the marks at their reset values, where the spill
free space is the only cause of a drop.

LINK_STATUS is predicted from the pauses: 0x37 with the link up, the number
of pauses begun in 31:16, and with a pause edge within a microsecond of the
read either value. ``model.gen`` refuses a register or ARP request whose
frame would meet a pause, because the PHY model cuts or holds such a frame.

What the model leaves out
-------------------------

The model has no notion of throughput. The spill buffer, the SDRAM, the
uplink rate, drops, reorder buffer overflow and the high-water marks are not
modelled, so the checker takes drop counts from the gaps it sees. The spill
ring bounds above only say which events must arrive or must be dropped. Lane
delay, drift, clock ppm and the phase picker are not modelled, and the edge
rule keeps them from mattering; the clock switch tags take them as bounds
and refuse a case they leave open. STATUS is not predicted. The per-chip
registers, the counter snapshot, the MDIO registers and the JTAG masters are
predicted as the testbench chapter describes, some fields as a range, and
status 2 (unit in reset) is expected only for registers that are predicted.
Within a reset window the outcome is left open, as described above.
RUN writes are followed only with the limits given above. The mask stage and
the histogram have no timing in the model beyond the windows of their
section, so their lag and stalls are seen only by the testbench (the decoder
ring line).

Open points and the model's choice
----------------------------------

These are the points where the specification left a choice open or
contradicted itself, and the choice made. The choices about lane locking,
acquisition, relocks during a frame and the data checker are part of the
receive and alignment rules chapter.

1. Register protocol byte order (little-endian), the malformed cases, the
   register widths, the read of SOFT_RESET, the identification and addresses
   of replies, and register values across soft resets.
2. The MAC byte order in the address registers and zero padding of short
   frames.
3. The time base of case times and the run request. The case file has no
   way to start the run, so the model sends ``RUN = 1`` itself. The faults
   table gives master loss in ns although its heading says bits, and the
   model reads those times as ns from the start pulse.
4. The clock switch rules and the qualification length, given above.
5. The first event after power-up has drop count 0 whatever its slot, as
   after a clk_core reset.
6. The cases of the mask and histogram rules that the masks chapter settles
   in its own list, and the timing allowances of the masks section above.

Note also that a data block can carry status 0xC0000004, because bit 2 is
ignored by the classification (the frame after a counter flip).
