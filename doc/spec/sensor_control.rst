Sensor control
==============

Sensor control drives the chips. It sends them their 80 MHz clock and the
start pulse, programs them through four JTAG chains, and keeps the sensor
clock running when the master clock fails. The rules below are the ones the
RTL must follow. Register addresses and fields are in the interface
document.

Clock and start outputs
-----------------------

Each side of the detector gets its own sensor clock pair and start pair,
index 0 for chips 0 to 7 and index 1 for chips 8 to 15. All four pairs are
true LVDS outputs in bank 3.

* ``sensor_clk[i]`` is an ODDRX1F on clk_sensor with D0 low and D1 high. The
  chips' rising edge therefore falls in the middle of our clk_sensor cycle.
* ``sensor_start[i]`` is an ODDRX1F on clk_sensor with both inputs driven by
  the frame timer's start level, so it changes half a period before the
  chips' rising edge.
* The reset inputs of these ODDRX1F are tied low and their data inputs do
  not depend on any soft reset. The chips keep their clock through every soft
  reset, and only the power-up reset stops the frame timer.

The frame timer also sends a toggle to clk_lo at cycle 0 of every slot, and a
``timer_running`` level through a two-flop synchronizer. The clock monitor
uses both to time the return to the master clock.

JTAG masters
------------

There are four masters, one per chain. Chain m runs through chips 4m to 4m+3,
and its TDO comes from the last chip. A master plays a vector of TMS and TDI
bits from its own EBR and writes the TDO bits it captures back into the same
EBR, in place of the TDI bits that have been sent.

Vector memory
~~~~~~~~~~~~~

Each memory holds 512 words of 32 bits (one EBR), so one run can clock up to
8,192 TCK cycles. Word w covers cycles 16w to 16w+15:

========  ==========================================================
Bits      Content
========  ==========================================================
15:0      TDI for cycle 16w + i in bit i, replaced by the TDO
          captured in that cycle once the word is done
31:16     TMS for cycle 16w + i in bit 16 + i
========  ==========================================================

A run always starts at word 0, bit 0. For example, a run of 20 cycles uses
all of word 0 and bits 3:0 and 19:16 of word 1. After it, bits 15:0 of word 0
and bits 3:0 of word 1 hold TDO, and every other bit keeps what the host
wrote. Longer scans are split into several runs that end in a shift state,
since the chain does not move while TCK is still.

Runs
~~~~

The host writes the vectors, sets the run length (1 to 8,192 cycles) and the
TCK half period, and writes 1 to the start bit. A start is accepted only when
the master is idle and the length is not zero. The master then raises busy,
clears done and clocks the vector:

* TCK is made in clk_core and is never used as a clock inside the FPGA. It
  idles low. Each cycle holds it low for H clk_core cycles and high for H,
  where H is the half period, at least 4, so TCK never exceeds 10 MHz.
* TMS and TDI of the first cycle are driven before TCK first rises, and
  those of every later cycle on the clk_core edge at which TCK falls, half a
  TCK period before the chips sample them.
* TDO of cycle k is taken on the clk_core edge at which TCK falls at the end
  of cycle k, a full TCK period after the chain started to change it. It
  passes a two-flop synchronizer first, which that capture point allows for.
  The usual capture on the rising edge leaves only a few nanoseconds at 10
  MHz with beam-test cables (see the JTAG budget).
* After the last cycle TCK stays low, TMS is driven high and TDI keeps its
  last value. The chain does not move while TCK is still.
* The master writes each word back when its 16 cycles or the run are done.
  The last write-back reaches the EBR one clk_core cycle after the last TCK
  fall, and the shifter's read port needs one more cycle to read word 0
  again, so busy is held for these two cycles and then cleared as done is
  set. A start accepted earlier would take its first word from the read
  port as it was before the write-back.

A start written while the master is busy is ignored and counted in the
master's ignored-start count, including one on the clk_core edge of the last
TCK fall or in the two cycles after it. A start with length zero does
nothing. While busy, the master does not touch its registers or
memory on behalf of the host: a vector memory access answers status 2 and is
not done, and writes to the length or half period are not done either (the
reply shows the unchanged value).

A clk_core reset stops a run at once. TCK goes low, TMS high and TDI low, and
the master's registers return to their reset values. The chain is left in
whatever state it had reached, and the host must take it through
Test-Logic-Reset before the next scan.

Clock monitor
-------------

The clock monitor runs in clk_lo and owns ``sensor_clock_local``, the select
of the sensor clock switch, and ``pll_m_reset``, the RST input of PLL_M. It
starts on the local clocks at power-up with PLL_M in reset.

Loss
~~~~

A toggle in clk_master changes every 4 master cycles, so it divides the
master by 8 (a 10 MHz square wave, 50 ns per level, longer than a clk_lo
period). It is synchronized into clk_lo with two flops. The monitor counts
clk_lo cycles since the last change of that bit and also watches
``pll_m_lock`` through a two-flop synchronizer. The master is lost when no
change has been seen for 25 cycles (1 us) or as soon as PLL_M is seen out of
lock. The monitor then sets ``sensor_clock_local`` on the next clk_lo edge.

The worst case from the last master edge to the select is 50 ns to the
missing change, 1 us of silence, 80 ns of synchronizer and one 40 ns cycle,
about 1.17 us. The switch then starts the local clk_sensor 13 clk_lo cycles
and up to two and a half local periods later (0.55 us, see the clock
chapter), so the chips have their clock back about 1.72 us after the last
master edge, against the specification's 2 us. Until then the chips see one
long high or low phase.

PLL_M recovery
~~~~~~~~~~~~~~

After every loss the monitor takes PLL_M through its reset, so that PLL_M
locks again from a known state whatever it did while its reference was
missing. ``pll_m_reset`` drives the RST input of the PLL_M EHXPLLL, whose
``PLLRST_ENA`` is enabled.

1. Six clk_lo cycles after ``sensor_clock_local`` rises, the monitor raises
   ``pll_m_reset``. By then a PLL_M that still runs has been gated off in the
   switch, and the switch clears the master enables four cycles later.
2. The reset stays high while the master is silent. Once the divided master
   has kept changing, with no silence, for 64 clk_lo cycles (2.56 us) with
   the reset high, the monitor releases it.
3. PLL_M must then report lock. A silence before that, or no lock within
   524,288 clk_lo cycles (21 ms, above the 15 ms lock time given below),
   raises the reset again and returns to step 2.
4. With lock, the master is qualified as described under Return. A silence
   or a loss of lock from then on is a new loss.

A loss of lock with the master present takes the same path, and the reset
is released 64 cycles after it rose. At power-up the reset is high with the
power-up reset, so PLL_M is first released 64 cycles after ``rst_lo`` ends
with the master present.

For example, a master that returns at time t after a long loss changes the
divided bit within about 0.2 us, PLL_M leaves reset at about t + 2.8 us and
locks its own lock time later. The qualification count starts with the lock
and takes one slot, and the switch back follows at the next slot start.

Return
~~~~~~

A master that comes back is qualified before it is used:

1. PLL_M must be out of reset and in lock, and the divided master must be
   changing.
2. The monitor then counts the changes of the divided master over one slot
   of clk_lo, ``SLOT_CYCLES x 5 / 16`` cycles (2,880, or 115.2 us). At 80 MHz
   that is ``SLOT_CYCLES / 4`` changes (2,304), and the count must be within
   2 of it. PLL_M must stay in lock for the whole count, and a loss starts
   the qualification again.
3. Once qualified (STATUS bit 3), the monitor waits for the next slot start
   toggle and clears ``sensor_clock_local`` on the clk_lo edge after it sees
   it, 2 to 4 clk_lo cycles after the slot boundary. The first master edge
   reaches clk_sensor 13 clk_lo cycles and up to two and a half master
   periods after that, so the switch lands 50 to 57 clk_sensor cycles after
   the slot boundary. The local clock stops at its second falling edge after
   the sequencer drops its request two clk_lo cycles after the select, so
   the chips and the frame timer pause after 12 to 23 cycles of the slot,
   counted in frame timer cycles, which stand still in the pause (15 to 17
   in the master-loss cases, runs/inflight-switch.md). When the frame timer
   is not running there are no slot starts, and the switch is made as soon
   as the master is qualified.

PLL_M may take up to 15 ms to lock after the master returns (*ECP5 and
ECP5-5G Family Data Sheet*, sysCLOCK PLL timing). For all that time, about
130 slots, the chips run on the local clock and stay aligned, and the events
carry the local-clock flag. Nothing is re-acquired when the master returns,
because nothing lost alignment.

Assumptions
~~~~~~~~~~~

The switch and the recovery rest on the following assumptions about PLL_M,
none of which we could check against a device document:

* While RST is high, PLL_M's outputs start no new pulse. The switch clears
  the master enables outright four cycles into the reset, and a rising edge
  in the few nanoseconds before the clear would be cut short. The testbench
  models the outputs held low in reset.
* When its reference goes, each PLL_M output either keeps toggling faster
  than 25 MHz or stops, high or low, and it does not start again in the
  80 ns before its reset. A clock that toggles that fast drops its enables at
  its own falling edges between the request and the reset, so the reset
  cannot cut one of its pulses. An output that runs slower, or restarts just
  before the reset, can have one pulse cut by the reset. With its VCO in the
  400 to 800 MHz range PLL_M's slowest output runs at 50 MHz.
* A stopped input is not measured as stopped. The switch clears the old
  enables 10 clk_lo cycles (400 ns) after the select, because the monitor only
  switches away from the master after 1 us of silence or a loss of lock, and
  a PLL_M output that still runs has been gated off within 80 ns. A switch
  back only follows a qualified master, and PLL_L never stops, so on that
  side the clear finds the enables already off.
* The reset is held at least 64 clk_lo cycles (2.56 us). We assume that this
  is above the minimum RST pulse width of the *ECP5 and ECP5-5G Family Data
  Sheet*, which has not been checked.

Why the lanes keep their phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chips are clocked from the switched clock itself. A switch stretches one
clock cycle, for the chips and for our receivers alike. Each chip still sends
one bit per cycle of the clock it receives, and the frame timer and the lane
receivers count the same cycles, so the chips' frames stay in step with our
slots and no bit is gained or lost. The phase picker needs a run of
consistent votes before it moves, so the pause does not move it, and the word
lock stays where it was.

What a switch does cost is the bit in flight. A lane bit reaches our
capture more than a cycle after the clock edge that made the chip send it
(the sensor_clk pin is clk_sensor inverted, and the cable, the IDDR and the
gearbox add the rest). When the clock stops, the last bit the chip sent stays
on the lane through the pause, and the first capture after the pause takes
it in place of the bit before it, which arrived while clk_sensor was stopped.
The bit count is unchanged, but that bit is replaced by its successor. The
clock stops when PLL_M's outputs stop, at the loss itself, or at the switch
when they run on. The testbench shows it in master_loss_low, where a D0 data
word 0x0C90 of chip 5 arrived as 0x8C90. The same errors appeared with every
lane delay set to 0.4 ns and to 12 ns, so they come from the capture path
and not from the cable. Where the two bits are equal nothing is lost.

The lane gearbox also loses its write phase at a switch. clk_sample stops
after clk_sensor and starts before it (see the clock chapter), and the count
of clk_sample cycles in the pause is odd or even by chance. The gearbox
therefore watches for three clk_sample cycles without a clk_sensor edge and
takes the first edge after such a stop as its write phase at once, instead
of waiting for four disagreeing sightings. At most one capture after the
pause then comes from the old phase, and it holds the bit that stayed on the
lane through the pause. With the voting alone the lane read half a bit off
for about seven cycles after every other switch, and could slip a bit. The
gearbox unit testbench stops clk_sensor for 21 and 45 clk_sample cycles and
requires the samples to follow again within 5 cycles.

Flags
~~~~~

The monitor tells clk_sensor about every switch through a two-bit Gray count
of select changes (00, 01, 11, 10, from 00 at the clk_lo reset), and about
the selected source through a two-flop level. The sensor side's copy resets
to 00 as well, so power-up makes no event.
From these the sensor side makes a one-cycle switch event and a level:

* The switch event comes within 4 clk_sensor cycles after the first edge of
  the new clock in either direction. The monitor sends it 4 clk_lo cycles
  after the select changes, when the old clock is already gated off, so
  clk_sensor picks it up only once the new clock runs. The slot flags stage
  records for each slot whether an event came in it, so a second switch in
  the same slot (a loss soon after a return) changes nothing there, and
  every decoder takes the event for the tags of its lane words.
  The event is made from any change of the count, one step or two. A
  reversed return (clocks chapter, Reversals) steps the count twice while
  clk_sensor is stopped, and the sensor side then finds it two steps on and
  makes one event, so the pause of a reversal is flagged like any other.
* ``local_clock`` is high while the local clocks are selected. It follows
  the select through two flops, so it can change up to 4 cycles of the old
  clock before the switch.

Every descriptor of a slot carries ``clock_switch`` if an event came at any
cycle of the slot, and ``local_clock`` if the local clocks are selected at
its last cycle (receive and alignment rules, descriptor flags). In the switch
slot every chip's block is therefore a placeholder with reason 7, whether its
frame was in flight at the switch or not. In any other slot that ends on the
local clocks every block carries the local-clock flag.

A frame of the slot before the switch can still be arriving when the clock
pauses: a full frame runs until D - 32 cycles into the next slot, and a
chip's header offset D may be anything under a quarter slot. Each decoder
therefore also flags the frame itself, when a word of it came in the window
after the switch event that holds the word with the replaced bit (receive
and alignment rules, descriptor flags; receive chapter, frame decoder). Its
block is then a reason 7 placeholder as well, and the chip stays aligned.

clk_core takes the same count through its own two flops, and the counters
count every change of it. clk_core samples faster than clk_lo can step the
count, so each select change counts once and a reversal counts two.

What a switch leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~

Where the replaced bit falls depends on when the master goes and on the
monitor's timing, so the fields that it can change are not defined. They are
the following, for the switch slot (the slot whose descriptors carry
``clock_switch``) and the slot after it. A descriptor of the slot before the
switch slot that carries ``clock_switch`` because its frame was arriving at
the pause leaves open what a switch slot's descriptor leaves open. The event
blocks and the chip registers that show these descriptors leave the same
fields open.

=================  ===========================================  ========================================
Slot               Field                                        Why
=================  ===========================================  ========================================
Switch slot        Status bits 0, 3 to 15, 30 and 31 of every   The bit can fall in the length word, a
                   chip's descriptor, and whether it is a       data word or the trailer. A longer
                   Frame or Truncated                           length can run into the deadline.
Switch slot        ``relocked`` and ``lock_lost``               A trailer out of place leaves the lane's
                                                                lock stale
Next slot          ``relocked`` and ``lock_lost``               The next header then relocks the lane
Switch slot        State and candidate bits of the chip state   A relocked or lock_lost flag makes the
                   register, the offset and candidate           chip acquiring (alignment rule 2) until
                   registers                                    the next slot is classified
Both slots         Counter items 0, 1 and 3 to 18 (switch       They count the fields above
                   slot only), 19 and 20
=================  ===========================================  ========================================

Everything else is fixed. In the switch slot every chip's block has reason 7,
N = 0, the counter that was received and status bits 1 and 2, which the
header and counter words decide. In the next slot every chip has the reason
and the data it would have had without the switch, because a chip that
relocks finds its counter offset unchanged and resumes at once. In
master_loss_low, for example, the clock stopped in the length word of chip
15, whose frame then ended with bit 7 in place of bit 30 and whose lanes
relocked on the next header.

This holds when the clock does not stop in a header or counter word. A bit
replaced there costs that chip's frame as a lost lane would (see the receive
chapter), and the chip comes back on the lost-lane timeline. The model
refuses a master loss that could stop the clock there (see the model
chapter).
