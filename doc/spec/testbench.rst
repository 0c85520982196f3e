Top-level testbench
===================

The top-level testbench runs the whole ``concentrator`` in Verilator against
models of everything on the board around it: the clock generator, the 16
chips, the SDRAM and the Ethernet PHY with a host behind it. The model writes
the stimulus (lanes.bin, harness.json) and the expectations
(expected_events.bin), the harness runs the design and records what leaves
the RGMII port (capture.bin, replies.bin), and the checker compares the two,
as the verification data flow chapter describes. The harness itself fails a
run on any protocol rule it can see at the pins, so a broken SDRAM sequence
or a bad Ethernet frame is reported where it happens rather than as a
missing event.

Structure
---------

``tb_top`` (tests/tb/tb_top.v) holds ``concentrator`` with the parameters of
the build, the design's own sensor clock switch and the four JTAG chains. The
switch is ``sensor_clock_switch`` as ``clock_gen`` instantiates it, with
PLL_M's and PLL_L's 80 and 160 MHz outputs, ``sensor_clock_local`` as its
select and clk_lo for its sequencer, so every case runs the switch-over logic
that goes into the device. ``pll_m_reset`` goes from the design to the PLL_M
model. ``clock_gen`` itself is left out because its PLLs are replaced by the
harness's clock models. The split bidirectional pins (``sdram_dq_*``,
``phy_mdio_*``), the JTAG pins and all clocks come out to the C++ harness,
which resolves the buses, models the JTAG chains and drives every input.

The C++ harness in tests/tb is a loop over timed events in femtoseconds. At
each time it toggles the clocks due, runs the model actions due (SDRAM output
changes, PHY receive nibbles), sets every input for that instant, evaluates
the design once and then hands the pins that changed to the models. Outputs
are sampled as they were before the evaluation, so a model flip-flop sees
exactly what a flip-flop of the design would. Every register of the design
starts at zero, as the device's global set and reset leaves it after
configuration.

===================  ======================================================
File                 Content
===================  ======================================================
tb_main.cpp          Event loop, harness.json, pin checks, output files
clocks.cpp           Oscillator and PLL outputs, master clock and PLL_M,
                     high and low times of the sensor clocks
latency.cpp          Wait of every event in alignment
chips.cpp            Replay of lanes.bin on each side's sensor clock
sdram_model.cpp      SDRAM array, read data timing and timing checks
rgmii_phy.cpp        RGMII transmit capture and checks, receive driver, MDIO
jtag_chain.cpp       Four TAPs on each JTAG chain
register_client.cpp  Requests, soft resets, ARP, reply sorting
json.cpp             Reader for harness.json
selftest/            Stand-in design with planted faults, and its script
===================  ======================================================

The simulation models of the ECP5 primitives are in sim/ecp5. Each is written
from the primitive's documented behaviour and has no timing. The DCSC model
is no longer instantiated by the testbench.

=========  ================================================================
Primitive  Behaviour in simulation
=========  ================================================================
IDDRX1F    D sampled on both SCLK edges. At each rising edge Q0 takes the
           sample of the previous rising edge and Q1 that of the falling
           edge after it, so Q0 is the earlier bit.
ODDRX1F    D0 and D1 taken on the rising edge. Q shows D0 while SCLK is high
           and D1 while it is low, so a forwarded clock follows SCLK.
DCSC       ``NEG``: the old clock is cut at its falling edge, the new one
           starts at its own next falling edge, and the output stays low in
           between. ``POS`` is the same on rising edges. Either select input
           high picks CLK1. MODESEL high gives a plain multiplexer.
DELAYG     Passes A to Z. The delay is left out.
=========  ================================================================

Clocks
------

Every clock is an edge generator locked to its reference. Edge k of a clock
with half period h and a frequency offset p falls at
``phase + k * h / (1 + p * 1e-6)``, computed in integers, so outputs of one
PLL with related periods share their coincident edges exactly and the
clk_sample to clk_sensor hand-off sees edge-aligned clocks.

==============  =========  =======  ==================  =====================
Clock           Frequency  Offset   Source              Phase
==============  =========  =======  ==================  =====================
clk_lo          25 MHz     lo_ppm   oscillator          0
clk_core        80 MHz     lo_ppm   PLL_L               0
local 80, 160   80, 160    lo_ppm   PLL_L               0
clk_sdram       133.33     lo_ppm   PLL_L               0
clk_sdram_out   133.33     lo_ppm   PLL_L               150 degrees (3.125 ns)
clk_tx          125 MHz    lo_ppm   PLL_E               0
clk_tx90        125 MHz    lo_ppm   PLL_E               90 degrees (2.0 ns)
clk_master      80 MHz     master   master pin          0
master 80, 160  80, 160    master   PLL_M               0
rgmii_rxc       125 MHz    phy_ppm  PHY                 1.37 ns, unrelated
==============  =========  =======  ==================  =====================

The SDRAM clock phase is the one the clock chapter gives for PLL_L CLKOS2.
It can be changed with ``--sdram-clock-phase DEG`` or a
``sdram_clock_phase_deg`` key in harness.json, which moves the read window
against the capture edge. PLL_L and PLL_E report lock 1 µs after power-up and
``reset_btn_n`` is released at 2 µs (``pll_lock_ns`` and ``reset_ns`` in
harness.json override them).

During a master loss (``from_ns`` to ``to_ns``) the master pin stays low and
``pll_m_lock`` drops at once. What PLL_M's outputs do is set per loss by
``pll_output``, because the device documents do not say:

================  ============================================================
pll_output        PLL_M outputs during the loss
================  ============================================================
free_running      Keep running about 5% slow (period times 1.05), and lock
                  again by themselves ``lock_ns`` after the master returns.
                  This is the default.
held_low          Stop after the next falling edge of the 80 MHz output, with
                  both outputs low, until a reset.
held_high         Stop after the next rising edge of the 80 MHz output, with
                  both outputs high, until a reset.
================  ============================================================

``pll_m_reset`` from the design is PLL_M's RST. While it is high both
outputs and ``pll_m_lock`` are low, and a high output is cut at once. After
its release the outputs free-run, 5% slow, and ``pll_m_lock`` rises
``lock_ns`` after the release, or ``lock_ns`` after the master returns if it
is still missing at the release (the outputs stay low until then). A stopped
PLL_M comes back only through a reset. At every re-lock the outputs wait, in
a stretched low phase, for the next rising edge of the master, so the model
itself makes no runt pulse except where a reset cuts a high phase. The
free-run ratio, the stopping levels and the instant drop of lock are
assumptions, not data-sheet figures.

A loss can also reverse the return to the master that follows it. With
``reverse_ns`` in the loss, the harness takes the first fall of the design's
``sensor_clock_local`` after ``from_ns`` as the return, and ``reverse_ns``
after that fall the master pin stops low and ``pll_m_lock`` drops again, for
the rest of the run. PLL_M's outputs do what the loss's ``pll_output`` says,
and the harness checks this second loss like the first. The monitor sees the
lock drop through its synchronizer and sets the select again 3 clk_lo cycles
after the return for ``reverse_ns`` up to 40 ns, and one cycle later for every
further 40 ns. A loss with ``reverse_ns`` whose
return never comes fails the run.

Chips
-----

Each side's chips take ``sensor_clk`` and ``sensor_start`` of their side (chips
0 to 7 side 0, chips 8 to 15 side 1). A chip starts at the first rising edge
of its sensor clock at which start was high just before the edge. Counting
that edge as edge 0, it drives bit i of its lanes in lanes.bin from edge i,
plus the lane's delay, until edge i+1 plus the delay. The delay is ``delay_ps`` plus
``drift_ps_per_ms`` times the time since the start, so a drifting lane moves
smoothly across the four sample positions. Before the start and after the
last bit a lane is low.

The first edge of every later start pulse restarts the side's chips: they
go on from the bit of lanes.bin that the next entry of ``restart_bits``
gives, counting that edge as edge 0 of the new run. Each run's bits end
where the next run's begin, and past that end the lanes are low. A start
pulse that ``restart_bits`` does not list, or a listed restart that never
comes, fails the run. The lanes are recomputed before every evaluation, so
the IDDRX1F sees them as they are at each clk_sample edge.

The start edge of side 0 is the reference of every time in a case: register
requests with ``base`` ``start``, soft resets, master losses, uplink pauses
and the run length all count from it. Only the power-up requests (``base``
``power_up``) count from time zero. A run without a start pulse by
``start_request_ns`` plus 200 µs fails.

SDRAM model
-----------

The model is one 512 Mb x32 device: 4 banks, 8,192 rows, 512 columns, CAS
latency 3, bursts of 8. It samples commands on the rising edge of
``sdram_clk`` at the pin, with the pins as they were just before the edge. A
location never written reads as a pattern made from its address, so a read
of the wrong place cannot pass by chance.

Read data leave the device tAC after the edge that clocks them out and stay
until tOH after the next edge, both seen at the capture registers through the
read path of the pin plan. Outside that window the bus carries a new random
value at every evaluation, so a capture at the wrong phase gives wrong data.
Read DQM masks the word two edges later. The bus is driven from tLZ after the
edge before the first word until tHZ after the last one, and any controller
output enable in that time is reported as contention.

=================  =========  ===============================================
Figure             Value      Use
=================  =========  ===============================================
tAC                5.4 ns     Output valid after the clock edge
tOH                2.5 ns     Output held after the next edge
tLZ, tHZ           1.0, 5.4   Bus driven from, released after
Read path X        4.2 ns     Clock output 2.5, flight 0.7 each way, input 0.3
=================  =========  ===============================================

The timing figures of the verification chapter are checked in clock cycles,
because the controller counts cycles and a few ppm would otherwise turn a
2-cycle tWR into a false violation.

================  ==========================================================
Check             Rule
================  ==========================================================
Power-up          Nothing but NOP or INHIBIT in the first 100 µs
Initialization    PRECHARGE all, two AUTO REFRESH and LOAD MODE before the
                  first ACTIVE
Mode register     Exactly 0x033 on BA and A (burst 8, sequential, CL 3,
                  burst write), with all banks idle
tRCD, tRAS, tRC   ACTIVE to READ or WRITE 3, to PRECHARGE 6, to ACTIVE 9
tRP               PRECHARGE to ACTIVE or AUTO REFRESH 3
tRRD              ACTIVE to ACTIVE in another bank 2
tRFC              AUTO REFRESH to any command 9
tMRD              LOAD MODE to any command 2
tWR               Last write word to PRECHARGE 2
Refresh           Never more than 8 refreshes behind one per 7.8125 µs
                  (8,192 rows in 64 ms), counted from the LOAD MODE that ends
                  the initialization. Refreshes ahead of that schedule
                  are allowed, as SDR SDRAM allows bursts of them.
Bank state        ACTIVE only to an idle bank, READ and WRITE only to an
                  open row, AUTO REFRESH with every bank idle
Data bus          No contention, every write byte that DQM lets through
                  driven by the controller
================  ==========================================================

Auto precharge, burst interruption by READ, WRITE, BURST TERMINATE and
PRECHARGE, and a repeated initialization after a clk_sdram reset are all
handled. The input setup and hold of the SDRAM cannot be checked in a
simulation without delays, and is left to the interface budget.

Ethernet PHY
------------

On transmit the PHY samples TXD and TX_CTL at every TXC edge (its own
transmit delay is off, as the pin plan assumes), low nibble and TX_EN on the
rising edge, high nibble and TX_EN xor TX_ER on the falling one. Data that
change less than 1.0 ns before or after a sampling edge are a setup or hold
error. Each frame must start with exactly seven 0x55 and the SFD, follow at
least 12 idle bytes after the previous one, carry no TX_ER, hold 64 to 1,522
bytes and end with a correct FCS. TXC must run at 125 MHz within 10% with no
phase under 3.2 ns.

capture.bin holds every frame, from the destination MAC through the FCS,
stamped with the time of its first preamble byte, except frames that are on
the wire at any time while an ``uplink_pause_ns`` interval holds the link
down, which are lost as on a real link. replies.bin holds the UDP datagrams addressed to the source
address and port of a request in harness.json, and the ARP replies to our
ARP requests. A frame that a clk_tx reset cuts short is expected by the reset
chapter: one bad frame within 50 µs of the reply to a transmit reset is
dropped, as the host would drop it, and is reported but not counted as an
error.

On receive the PHY drives RXD and RX_CTL 2 ns after each RXC edge, so the
data are centred on the edges, as with the PHY's internal receive delay. A
frame goes out at the first byte time after its request time, after at least
12 idle bytes, with preamble and SFD added to the frame in harness.json. RXD
carries the in-band status (link up, 1000 Mb/s, full duplex) between frames
from power-up on, and link down during a pause. A pause cuts a receive frame
in flight, and a frame due during a pause waits until the link is back. With
``pause_rxc`` ``stopped`` RXC is also held low through each pause and RXD
stands still.

MDIO
----

The PHY answers clause 22 frames at PHY address 1 only, so a frame to any
other address meets the pull-up. It holds the register set below, which
harness.json gives (``mdio``) from the model's copy, so the model predicts
every read. Registers 1 to 3 ignore writes, and every other register keeps
the 16 bits written.

========  ======  ==============================
Register  Reset   Meaning
========  ======  ==============================
0         0x1140  Control
1         0x796D  Status, read-only
2, 3      0x0022  PHY identifier, read-only
          0x1622
4, 5      0x01E1  Advertisement, link partner
          0xC1E1
6         0x000D  Expansion
9, 10     0x0300  1000BASE-T control and status
          0x3C00
others    0
========  ======  ==============================

A read puts the turnaround 0 and then the data on MDIO after MDC rises. The
bits change alternately at once and 300 ns after the rise (the output delay
of the pin plan), so only a master that samples each bit on the rise after
the one that started it reads every bit right. The PHY fails the run on:

* an MDC period under 400 ns, or a high or low phase under 160 ns, or MDC
  high for more than 4 µs (it must idle low), or MDIO driven by the master
  while MDC has been low for more than 4 µs (it must be released);
* a change of the master's MDIO while MDC is high, or less than 10 ns before
  a rise;
* a preamble of other than 32 ones before the start bits, start bits other
  than 01, an opcode other than 10 or 01, and a header bit the master does
  not drive;
* a write turnaround other than 1 then 0 driven by the master, and a master
  that drives MDIO in the turnaround or data of a read;
* MDIO driven by both sides.

The short build sets ``PHY_RESET_CYCLES`` to 4,000, so ``phy_rst_n`` rises
50 µs after the power-up reset, and the full build keeps the 10 ms. While
``phy_rst_n`` is low the PHY leaves MDIO to the pull-up and answers no frame,
but it still checks the master's bits. When the pin falls, a frame in
progress is dropped and the registers return to their reset values. The
harness fails a run in which ``phy_rst_n`` rises within the hold of the build
after PLL_L locks (``reset_hold_ns`` in harness.json, 50 µs or 10 ms), which
is a lower bound because the power-up reset ends after the lock.

JTAG chains
-----------

Each chain is four TAPs in the harness, chip 4m nearest TDI and chip 4m+3
driving TDO, each following the IEEE 1149.1 state machine from
Test-Logic-Reset at power-up. A TAP takes TMS and TDI as they were before the
TCK rise, captures and shifts on the rise, updates on the fall and drives
TDO from the fall while it is in Shift-IR or Shift-DR. Between the chips and
at TDO an idle TAP reads as 1 (the pull-up).

===========  ======  ==================================================
Instruction  Code    Data register
===========  ======  ==================================================
IDCODE       0x0E    32 bits, 0x10000001 + 0x1000 x chip, selected at
                     Test-Logic-Reset
USER         0x02    16 bits, 0xA500 + chip after power-up, loaded at
                     Update-DR
BYPASS       0x1F    1 bit, captures 0
===========  ======  ==================================================

The instruction register is 5 bits and captures 00001. The harness fails the
run when TCK is high or low for less than 50 ns or high for more than 4 µs,
when TMS or TDI changes while TCK is high or less than 20 ns before a rise,
and when a TAP is given an instruction it does not have. At the end it
prints each chain's TCK count and TAP states.

Host and soft resets
--------------------

Register and ARP requests come from harness.json as whole frames
(``frame_hex``) and go out at their times, in time order. The register
payloads are little-endian, as the model writes them.

Each entry of the case's ``resets`` list is applied by the harness's own
reset client at its time. The reset client sends from port 5101 of
192.168.10.1, MAC 02:00:00:00:51:01, so its replies stay out of replies.bin.
A reset is one request with OPEN set, a session number one above the newest
session seen so far in requests and replies, sequence 1 and a single write
of the domain's bit to SOFT_RESET. Because it opens a newer session, the
case's own client is stale after a reset, so a case with resets should not
send requests after them. The ``cycles`` field is not used: the length of a
soft reset is the design's (39 clk_core cycles plus the domain's
synchronizer, by the reset chapter).

Right behind the reset request the client sends reads of ID, each in a
session of its own, at the minimum frame spacing of 84 byte times (672 ns),
until eight of them have gone out after the reply to the reset write. The
design asserts the reset once that reply has left, so the train covers the
whole reset and one probe reaches the device within one frame time after it
ends, which is as close to the first cycle after the reset as a request at
the RGMII port can be timed. The harness requires the reset write to be
answered with result 0 and status 0, every answered probe to give status 0
with the ID value or status 2 (unit in reset), and the last probe of each
train to be answered. Probes before it may be lost, as the reset chapter
allows for the rx, tx and core domains. A train that sees no reply to its
reset write after 200 probes fails.

A request with ``base`` ``reset`` goes out ``at_ns`` after the
``reset_count``-th assertion or release (``reset_edge``) of its domain's
reset since the start. tb_top brings the five domain resets out for this,
and the harness notes every assertion and release in its log.

Reset monitors
--------------

tb_top watches the ports where a transfer meets a domain that can be reset.
After every release (number 0 is the power-up release) each monitor prints
one line to the harness log with the cycle in which a transfer was first
presented at the port, the cycle in which the port was first ready and the
cycle of the first transfer. Cycle 1 is the first edge of the port's clock at
which the logic behind it is out of reset. A monitor of a port that must be
closed fails the run on a transfer while the reset is asserted, after a grace
of 5 cycles where the port learns of the reset through a synchronizer.

=============  ==========  ====================  ================================  ======
Monitor        Clock       Reset                 Presented, ready, transfer        Closed
=============  ==========  ====================  ================================  ======
rx_pins        rgmii_rxc   clk_rx                Frame start at the RX_CTL pin     no
rx_config      rgmii_rxc   clk_rx                Receive configuration valid       no
core_request   rgmii_rxc   request FIFO write    First entry of a request, not     yes
                           side                  full, entry written
core_engine    clk_core    clk_core              FIFO not empty, pop, pop          yes
tx_reply       clk_core    reply FIFO write      Engine waits with a reply, not    yes
                           side                  full, entry written
tx_data        clk_tx      clk_tx                ``rd_valid``, ``rd_ready``, both  yes
sdram_event    clk_core    clk_sdram             ``ev_valid``, ``ev_ready``, both  grace
sdram_output   clk_tx      clk_sdram             ``rd_valid``, ``rd_ready``, both  grace
sensor_lane    clk_sensor  clk_sensor            Lane 0 high, locked, word         yes
sensor_commit  clk_sensor  clk_sensor            Chip 0 frame start, always,       yes
                                                 commit
sensor_access  clk_core    clk_sensor as         Register bus access to a          no
                           clk_core sees it      clk_sensor register or window,
                                                 always, the same
=============  ==========  ====================  ================================  ======

The sensor_access monitor counts a release of either clk_sensor or clk_core,
because clk_core's copy of the clk_sensor reset is held through a clk_core
reset as well. Its addresses are the per-chip offsets 6 to 8, 10 to 13 and
15 and the mask and histogram windows.

Checks at the ports
-------------------

========================  =================================================
Check                     Failure
========================  =================================================
Design                    Any ``$error``, ``$stop``, ``$fatal`` or
                          ``$finish``
Wall clock                Run longer than ``--wall-limit`` (1,800 s)
Start                     No start pulse, a start pulse not 4 cycles long,
                          or a run that starts on the local oscillator
Sensor clocks             A high or low phase under 5 ns on either
                          ``sensor_clk`` pin
Selector outputs          A high or low phase of clk_sensor under 6.25 ns or
                          of clk_sample under 3.125 ns (less the clocks'
                          ppm offset), or no edge on either for 2 µs
Selector hand-off         A clk_sensor rising edge without a clk_sample
                          rising edge, outside 200 ns around a switch
Master loss               No switch to the local clocks within 2 µs of the
                          loss, a switch back before PLL_M locks again or
                          more than two slots after, no lock within two
                          slots of the master's return plus ``lock_ns``, a
                          switch to the local clocks with the master present,
                          a reversal whose return never came
Latency                   An event classified more than two slots after its
                          last expected fragment, or still waiting then
                          (below), or no event classified
Uplink                    No event at all, or a silence of 8 slots (at
                          least 100 µs) that begins before the chips' last
                          expected frame has been sent. A silence is counted
                          from 105 µs after a clk_sdram reset and from the
                          end of an uplink pause at the earliest, because of
                          the SDRAM power-up sequence and the held events,
                          and not while RUN is clear. A data datagram that
                          starts more than 120 ns into a pause
Reset monitors            A transfer into a closed port while its reset is
                          asserted
SDRAM                     Every rule of the SDRAM table
RGMII transmit            Every rule of the PHY section
MDIO, JTAG                Every rule of the MDIO and JTAG chain
                          sections, TCK above 10 MHz
Soft resets               The replies described above
Input files               A harness.json of another version or slot
                          length, or lanes.bin of another length
========================  =================================================

The Gray-coded indices of the clock crossings and the gearbox held register
of the clock chapter are inside the design, out of reach of a check at the
ports.

The selector outputs are checked at every edge against the pulse widths of
the clock chapter: every high and low phase lasts at least the shorter
nominal half period of the two inputs, 6.25 ns for clk_sensor and 3.125 ns
for clk_sample. The harness shortens both by the larger positive ppm offset
of the case's clocks (and 2 fs of rounding), since that is what the inputs
themselves keep. A switch may stretch a phase, but no phase may last 2 µs,
the specification's switch time, since a switch that waits for a stopped
clock never completes.

Latency
~~~~~~~

The latency rule of the specification is checked on two signals probed inside
the design: the frame timer's slot number and the alignment controller's
decision state (``S_DECIDE``), in which every classified event is either
emitted or dropped. The harness notes the time at which the frame timer
enters each slot. The last expected fragment of event n is at cycle
``S + D(n) - 32`` of slot n, where ``D(n)`` is the largest header offset of
any lane's frame in slot n (D1 with its ``skew_bits``) and S the slot length,
both in sensor cycles: a full frame ends 32 cycles before its lane's next
header (recovery timelines chapter), so no fragment of slot n can come
later. ``D(n)`` comes from the model's frame plan, restarts included, as
``header_offset_cycles`` in harness.json. Cycles are counted at the nominal 12.5 ns from the start of
slot n, so a sensor clock that stops does not stop the check, and the
receive pipeline (a few cycles) is not added.

A case fails when an event is classified more than two slots (2S x 12.5 ns)
after that point, or when the oldest slot not yet classified passes that
point without an event of its own or a later one being classified. A slot
whose heads the controller releases without an event (slot selection) counts
as gone once a later event is classified. When the frame timer stops, every
slot whose last expected fragment is still to come is left out, since the
decoders discard the frames that the stop cuts. The harness prints the largest
wait of the run, negative when every event left before its reference, in a
``latency:`` line. Because the reference is the latest end of a full frame,
the check is looser than the rule by the unused part of the slot for short
frames. ``--latency-limit SLOTS`` changes the limit for a scratch run.

Cases
-----

The CI cases use the short configuration (1,024-cycle slots, MAX_LEN 58) and
run through ``make sim`` at the top level. The full-size case has its own
target.

An uplink pause stops the data datagrams, and otherwise the uplink falls
behind only when the chips send more than it carries. At full occupancy a
short event holds about 450 words, 280 MB/s against the 116 MB/s that leave
as datagrams, so the spill ring of the short build (16,384 words,
``SPILL_RING_BITS`` 14) fills after about 60 slots. The spill_full case runs
that long with the high-water marks at their reset values, and its drops
come from the spill free space alone. The ring is still 34 times the largest
short event (479 words in the recorded run, testbench run record), as the
drop rule needs. Free space comes back a whole event at a time, when the
packetizer commits one, and a full short event takes about 33 us on the
wire, so the first small events after the flood may still be dropped. The
case therefore asks for every slot from the fourth one after the flood.

The overload case is shorter and makes its drops with a low high-water mark
instead. A full short frame takes 29 lines, and when event n starts,
the chips with early headers have already stored the first lines of frame
n+1. At 33 lines a buffer is above the mark in some slots and not in others,
which gives a mix of emitted and dropped events. How much of frame n+1 is
stored depends on when the merge starts, so the mark has to follow the
design: at 30 lines every event of the run is dropped and the case fails,
and above the stored amount none is, which the harness shows as no dropped
slot.

==================  =====  ==========================================================
Case                Slots  Content
==================  =====  ==========================================================
basic               20     All 16 chips and 32 lanes, lane delays across the whole
                           bit and drifts up to 12 ns/ms, occupancy 0 to 0.5, every
                           gap kind, clocks at -30, +25 and +40 ppm. Every event
                           compared, every chip clean.
gaps                16     Zero, one, toggle and toggle_b gaps at occupancy 0 to
                           0.05. Every chip must stay clean: no lock loss and no
                           placeholder.
alias               16     Counters whose halves hold 0x5555 or its two-bit shifts
                           (0x5555xxxx, 0x1555, 0x00150015, 0xFFFF5554 running into
                           0x5555, and more), toggling gaps around trailers, and
                           empty frames with D1 counter half 0x0001 (chips 0, 1, 15)
                           that give a second complete structure one word early.
                           Six chips lose their first frame to an alias as the
                           model predicts, and are good from slot 1.
faults              26     Lost lane (chip 2), counter jump (5), counter bit flip
                           (7), restart out of phase after (9) and before (12) the
                           old header window, stuck chip (14). The slot of each
                           chip's first good block is asserted, all within four
                           slots of the fault clearing, and the other ten chips
                           stay clean.
master_loss         18     Master lost for 25 µs from slot 5 and locked 5 µs after
                           its return. Slots 5 and 9 flagged (reason 7), local-clock
                           slots in between, every chip good again in slot 10.
                           The fields a switch leaves open are compared under the
                           model's mask. The clock stop hits data words of several
                           chips (and chip 15's length word with PLL_M held), so
                           their slot 5 statuses carry checker bits.
master_loss_low     18     As master_loss, with PLL_M's outputs stopped low
                           (``held_low``) during the loss.
master_loss_high    18     As master_loss, with PLL_M's outputs stopped high
                           (``held_high``) during the loss.
master_slow_lock    34     As master_loss, with PLL_M locking 250 µs after the
                           master returns. Slots 5 and 28 flagged.
switch_inflight     10     Full frames on every chip with header offsets from 28 to
                           252 cycles, and the master lost 1.5 µs into slot 4 and
                           back in slot 7. The slot 3 frames of the seven chips above
                           170 cycles and the slot 6 frames of the twelve above 50
                           cycles are still arriving at the pause, so they must be
                           reason 7 placeholders, as is every block of slots 4 and 7.
                           The four chips at 28 to 32 cycles keep their data in slots
                           3 and 6, and every chip is good again in slots 5 and 8.
reversal            10     switch_inflight with other hit data and the return
                           reversed: PLL_M drops its lock 40 ns after the select
                           goes back to the master, and the select returns to the
                           local clocks 3 clk_lo cycles later. Slots 3, 4, 6 and 7
                           have the reasons of switch_inflight, and each of their
                           blocks must also be a reason 7 placeholder with
                           ``clock_switch`` or hold exactly the data its chip sent.
                           Slots 7 to 9 carry the local-clock flag, every chip is
                           good again in slot 8, and the counter snapshot holds
                           four clock switches.
overload            64     Every chip at full occupancy, a 120 µs uplink pause,
                           HWM_LINES 33 and HWM_DESC 2. Drops allowed, each must
                           remove a whole event. 64 slots of full frames wrap the
                           reorder buffer line rings.
spill_full          90     Every chip at full occupancy for 76 slots, then at 0.05,
                           with the high-water marks at their reset values and no
                           uplink pause. At least five events must be dropped for
                           spill space and none at the high-water mark, and every
                           slot from 80 on must arrive. Since no frame is lost, every
                           datagram, every event and every drop count is checked
                           exactly.
link_down           64     The link goes down with RXC stopped for 504 µs, in the
                           second datagram of slot 8's event, while every chip
                           runs at full occupancy, longer than the short build's
                           ring holds. Every datagram and event is checked exactly, with no
                           sequence gap, the datagram cut by the loss sent again
                           under its number, and the arrivals checked against the
                           model's ring bounds (slots 44 to 47 must be dropped
                           for spill space, 50 and 51 may be). LINK_STATUS reads
                           0x37 before the loss and 0x00010037 after it.
resets              26     clk_core, clk_sensor, clk_sdram, clk_tx and clk_rx reset
                           one at a time, 4 slots apart, in mid-traffic, each with
                           its probe train.
registers           14     A write whose reply is lost in an uplink pause and its
                           retry (replayed), a late duplicate (out of sequence), a
                           restarted client opening a new session, the old session
                           then stale, a second client taking over, a soft-reset
                           write of clk_rx and its retry (replayed, no second
                           reset), and an ARP request.
reset_regs          28     Register access at the edges of soft resets that the
                           case's own client writes to SOFT_RESET, one session per
                           domain (clk_tx, clk_sensor, clk_sdram, clk_core). The
                           requests queued behind each reset write run inside the
                           hold, and the requests after the clk_rx and clk_core
                           resets are timed to the reset itself (about 25 rgmii_rxc
                           cycles and 3 clk_core cycles after the release). ID,
                           SCRATCH (written and read back across every reset) and
                           HWM_LINES (written inside the clk_sensor reset) are
                           compared exactly.
reset_first         34     In mid-traffic, a frame that starts inside a clk_rx reset
                           (lost), one in the first rgmii_rxc cycle after the release
                           (lost or received) and one in cycle 17 (received), a
                           request whose first entry reaches the request FIFO in the
                           first cycle after a clk_core reset (answered) and one
                           whose entries meet the reset (lost), a reply waiting in
                           the engine through a clk_tx reset, and an event word
                           waiting at the spill port through a clk_sdram reset (taken
                           in the first ready cycle, within 16 cycles).
reset_lane          16     Chip 0's header reaches its lane in the first clk_sensor
                           cycle after a clk_sensor reset and must be delivered in
                           its own slot.
mdio                33     MDIO frames through the register port while data flows:
                           reads and writes of the PHY (each polled after its 27.2
                           us), a command while busy (ignored, counted), a divider
                           write while busy (not done), divider writes of 8 and 0x128
                           (17 and 40), a write to a read-only PHY register, a read
                           and a write to absent PHY addresses (0xFFFF), and
                           PHY_RESET set and cleared with a read in between (0xFFFF)
                           and a read after it that finds the written register back
                           at its reset value.
jtag                27     Three runs on each of the four masters (dividers 4 to 7):
                           the IDCODEs of the chain, USER loaded in chips 0, 1 and 3
                           with BYPASS in chip 2 and written, then read back in two
                           runs split in Pause-DR. A start, vector accesses and
                           length and divider writes while busy, a start with length
                           0, the length and divider limits, and every vector word
                           read back. Then a run through the IDCODEs and 16 to 19
                           bits beyond, restarted by 56 starts 125 ns apart from 3.1
                           µs before its end, so that the next run starts as soon as
                           busy clears and plays the TDO just written back. The four
                           masters' restarts are 25 ns apart in phase.
chip_registers      14     Per-chip registers of chips with a counter jump (5), a
                           lost lane (2), a stuck chip (9), a chip disabled through
                           its ENABLE (12) and one disabled through CHIP_ENABLE and
                           enabled again through its ENABLE (14), each read a few µs
                           after a classification. The ENABLE alias in both
                           directions and in both orders within one request, offsets
                           10 and 15 (reserved in release 1.0), writes to read-only
                           registers, every per-chip register and the counter
                           snapshot at the end.
run_restart         14     Every chip sending full frames. RUN cleared in the
                           middle of slot 5 and set again about three slots later,
                           then cleared in the middle of slot 13. Slots 5 and 13 have
                           no event, event 6 has drop count 1 and resynchronizing
                           placeholders, and data return in slot 7. At least four
                           events must begin to leave after the reply to the second
                           clear, so the spill buffer still held them at the stop.
                           The per-chip registers and the counter snapshot are read
                           at the end.
mask_pixels         16     Lists picked from each chip's own frames and committed for
                           slot 2: noisy pixels that fire in every frame (the masks
                           chapter's example among them), wholly and partly masked
                           rows, runs trimmed at either end and masked inside, whole
                           columns through the bitmap (0 and 1151 too), 9-state
                           overflow rows losing one state and all of them, and both
                           corners of the pixel range. Each list read back from the
                           shadow bank, window accesses while the commit is pending
                           (status 2), the counts and PIXEL_STATUS read in a slot of
                           empty frames, every per-chip register and chip 0's shadow
                           bank at the end. The block header field in every event.
mask_commit         18     Occupancy 0.9, D1 skews of 0 to 8 words and full frames on
                           chips 0 to 3, so their frames of slot 5 are still in the
                           stage when slot 6 starts. Lists written in mid-run and
                           committed for slot 6, chip 3's ending at an entry out of
                           order, window accesses while pending (status 2), an
                           ACTION naming a pending chip (ignored and counted) and two
                           without a chip or an action (ignored), ACTION_SLOT written
                           while pending. A second commit for slot 11 swaps chip 0
                           back to its empty bank and chip 1 to a new list.
mask_worst          12     Every chip at full occupancy with L = 50, 8 words of D1
                           skew, a 220-entry list taken across the rows its frames
                           cross and a bitmap word in every one of the 36, chips 14
                           and 15 with every column masked, and the histograms
                           counting. The largest decoder ring wait must stay below
                           256 cycles (``ring_wait``).
histogram           20     Full frames, modes 0, 1 and 2 before and after the mask on
                           chips 0 to 5 and mode 3 (stored as 2) on chip 6, all
                           started at slot 1. A clear at slot 6 with a mode written
                           while it is pending, a freeze at slot 8 read bin by bin in
                           mid-run, start and freeze together (freeze wins), a clear
                           and freeze that leaves every bin 0 until a start at slot
                           15, chip 7 started at slot 9 without a clear, HIST_FRAMES,
                           and all 512 bins of chips 0 to 7 at the end.
filter_resets       39     Masks and histograms active on every chip. A clk_sensor
                           and a clk_core reset from the reset client in mid-traffic,
                           then three clk_sensor resets written in quiet stretches,
                           each followed by an access to a new register, mask word
                           or bin in the first clk_core cycle after the release
                           (sensor_access), and the other new registers and windows
                           behind it. A clk_core reset with an action pending over
                           it and an access in its first cycles (core_request).
                           Counts and bins over the reset windows are ranges.
filter_master_loss  18     The master_loss case at occupancy 0.08 with masks and
                           histograms on every chip, the loss placed after every
                           frame of slot 5, and a clear taken on the local clock.
                           The fields left open at a switch stay open, and the
                           frames of chips 0 and 1 whose header the return switch
                           meets make their counts and bins ranges.
hist_clears         6      Chip 0 counting by column from slot 2, RUN cleared at
                           the end of slot 5, and 30 us after that write one request
                           with sixteen histogram clears of chip 0, each followed by a
                           read of ACTION_STATUS, then HIST_FRAMES and the 29 bins
                           that held counts. The clears come closer together than
                           one sweep pass. HIST_FRAMES and every bin must read 0
                           (``expect_data``), and all 512 bins are read at the end.
skew                8      Frames of L = 58 with exactly 116 data words on every
                           chip (``length: filled``), with D1 behind D0 by 1, 2,
                           3, 4.5, 5 and 8 words on six chips, D0 behind D1 by 1,
                           2, 3, 5, 7.5 and 8 words on six others and no skew on
                           chips 0, 7, 14 and 15. Every block must have reason 0
                           and 116 words (``data_blocks``).
full_basic          4      All chips at full occupancy with full-size frames,
                           drifting lanes and clocks, in the full configuration.
full_skew           4      The skew case in the full configuration, with L = 570
                           and 1,140 words a block.
full_switch         6      Frames of L = 570 with 1,140 data words on every chip,
                           header offsets from 190 to 2,200 cycles, and the master
                           lost 3 µs into slot 2 and back in slot 4, in the full
                           configuration. The slot 1 frames of the fifteen chips
                           above 400 cycles and every slot 3 frame are still arriving
                           at the pause, so slots 1 to 4 have reason 7 on every chip
                           but chip 0 in slot 1, and every chip is good again in slot
                           5.
full_reversal       7      full_switch with other hit data, chips 0 and 8 at 30 and
                           32 cycles, and the return in slot 4 reversed 200 ns after
                           the select's change (select back 7 clk_lo cycles later).
                           Slots 1 and 3 have reason 7 on every chip but 0 and 8,
                           slots 2 and 4 on every chip, and every block of slots 1
                           to 4 must be a reason 7 placeholder with
                           ``clock_switch`` or hold exactly the data its chip sent.
                           Slots 4 to 6 carry the local-clock flag, and every chip
                           is good again in slot 5.
==================  =====  ==========================================================

Running
-------

``make -C tests/tb build`` builds build/sim/tb/Vtb_top and ``make -C tests/tb
build-full`` the full configuration in build/sim/tb_full.
``tests/run_cases.sh [CASE ...]`` runs model, harness and checker for each
case (all short cases by default, six side by side, ``CASE_JOBS`` to
change), keeps each case's files and logs in build/sim/CASE and ends with
``N passed, M failed``. ``make -C tests/tb full_basic`` runs the full case,
and ``make sim-full`` runs full_basic, full_skew, full_switch and
full_reversal.
``make coverage`` and ``make gate-level`` are the release runs that the
verification data flow chapter describes.

``tests/power_up.sh``, the last step of ``make sim``, powers the design up
with arbitrary register values, as a simulator without the device's global
set and reset would. It runs the harness on the basic case's files with
``--power-up-only 20000`` and ``+verilator+rand+reset+2`` for seeds 1 to 3.
The chips then never start, and the run ends 20 us after every domain has
left its power-up reset. Failed design checks and harness errors before that
point are counted but not held against the run, because the registers only
then hold their reset values. Any check that fails after it fails the run,
so a simulation check of the design that looks at a register not yet in use
is caught. The script ends with ``N passed, M failed``.

The harness alone is ``build/sim/tb/Vtb_top build/sim/CASE``, with the
options ``--wall-limit S``, ``--sdram-clock-phase DEG``,
``--latency-limit SLOTS``, ``--no-probes`` (no latency check, for a design
without the probed signals), ``--power-up-only NS`` (above), ``--trace-sdram``
(every SDRAM command, and every read of a word never written) and
``--verbose`` (every request and reply). Its last lines give the SDRAM
traffic, the reads of words never written, the longest refresh gap, and the
frames, events, dropped slots and first fragments without the event marker
that it saw. One line more comes from tb_top, which watches signals inside
the design: the spill ring size, the lowest ``spill_free`` while the input
side is open, the largest event judged, and the drops whose judge inputs
showed too little spill space or a buffer above its high-water mark. A read of a word never written is legal, since a burst can run
past the data, so it is only counted, but a large count next to a bad event
points at the spill buffer. The last line gives the largest wait of a lane
word in its decoder ring, from its write to the read that takes it, against
the ring's 256 cycles, after which the word is overwritten. It is probed at
the decoder's ring ports and read step (``consume``, ``turn``), so it shows
how much of the ring the back end and the mask stage behind it use.

``make -C tests/tb selftest`` builds the harness around a stand-in design
(tests/tb/selftest/fake_concentrator.v) that forwards the sensor clocks,
gives one start pulse, runs an SDRAM write and read loop with a check of the
data read back, sends frames and checks the frames it receives, and sends an
MDIO read of PHY register 2 and a write. The clean stand-in must pass, with
and without a master loss, and each planted fault must fail with its own
message: tRCD, tWR, mode register, a command in the power-up wait, missing
refresh, bus contention, wrong read capture phase, short preamble, bad FCS,
short gap, TXC at the data phase, fast TCK, TMS moved while TCK is high,
fast MDC, an MDIO preamble of 31 ones, a master driving the read
turnaround, a master sampling MDIO on the fall (its read of register 2 comes
out wrong), MDIO left driven after the frames, ``phy_rst_n`` released early (with the check on in
harness.json), short start pulse, runt sensor clock, a late clock switch, a
selector that breaks the clk_sample hand-off (planted in tb_top with
``FAULT_SELECTOR``, which swaps the two 160 MHz inputs of the switch), short
clk_sample pulses (``FAULT_CLOCK_PULSE``, clk_sample gated with clk_sdram)
and a soft reset that is never answered. The self-test builds with
``TB_STANDIN``, which ties off the latency probes, because the stand-in has
no frame timer or controller. ``SELFTEST_JOBS`` limits how many variants
build at once and ``SELFTEST_BUILD_JOBS`` the jobs of each build.

Not covered
-----------

* Gray index steps of the crossings and the gearbox held register, which
  need probes inside the design.
* An access in exactly the first cycle after a reset, except where a case
  times it to a reset monitor (reset_first, filter_resets). The probe train
  comes within one minimum frame time of it. A clk_sensor access can be timed
  only after a reset written while the uplink is idle, because the reply to
  the reset write waits behind a data frame in flight, so filter_resets makes
  those three resets in stretches of empty frames.
* Setup and hold at the SDRAM and lane pins. The lane delays move the sample
  point, but no pin delay or jitter is modelled.
* The 10 ms hold of ``phy_rst_n`` in the full build, and the LEDs.
* A clk_core reset during an MDIO frame or a JTAG run: the model refuses
  such a case.
* A master clock that returns at another frequency, and PLL_M behaviour
  other than the three output modes above, such as an output that drifts
  in frequency or duty cycle before it stops.
