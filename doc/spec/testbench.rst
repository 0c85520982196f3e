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
the build, the two sensor clock selectors and the four JTAG chains. The
selectors are DCSC instances of our simulation model in its ``NEG`` mode,
CLK0 from PLL_M and CLK1 from PLL_L, both selected by
``sensor_clock_local``, as on the board. Each JTAG chain is four chips in
bypass, a 4-bit shift register on TCK. The split bidirectional pins
(``sdram_dq_*``, ``phy_mdio_*``) and all clocks come out to the C++ harness,
which resolves the buses and drives every input.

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
clocks.cpp           Oscillator and PLL outputs, master clock and PLL_M
chips.cpp            Replay of lanes.bin on each side's sensor clock
sdram_model.cpp      SDRAM array, read data timing and timing checks
rgmii_phy.cpp        RGMII transmit capture and checks, receive driver, MDIO
register_client.cpp  Requests, soft resets, ARP, reply sorting
json.cpp             Reader for harness.json
selftest/            Stand-in design with planted faults, and its script
===================  ======================================================

The simulation models of the ECP5 primitives are in sim/ecp5. Each is written
from the primitive's documented behaviour and has no timing.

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
clk_sdram_read  133.33     lo_ppm   PLL_L               67.5 degrees (1.406 ns)
clk_tx          125 MHz    lo_ppm   PLL_E               0
clk_tx90        125 MHz    lo_ppm   PLL_E               90 degrees (2.0 ns)
clk_master      80 MHz     master   master pin          0
master 80, 160  80, 160    master   PLL_M               0
rgmii_rxc       125 MHz    phy_ppm  PHY                 1.37 ns, unrelated
==============  =========  =======  ==================  =====================

The read capture phase is the one the clock chapter gives for CLKOS3. It can
be changed with ``--sdram-read-phase DEG`` or a ``sdram_read_phase_deg`` key
in harness.json. PLL_L and PLL_E report lock 1 µs after power-up and
``reset_btn_n`` is released at 2 µs (``pll_lock_ns`` and ``reset_ns`` in
harness.json override them).

During a master loss (``from_ns`` to ``to_ns``) the master pin stays low.
PLL_M is assumed to behave like an analog PLL that has lost its reference:
its outputs keep running about 5% slow (period times 1.05) and
``pll_m_lock`` is low from ``from_ns`` until ``lock_ns`` after the master
returns. At re-lock the outputs wait, in a stretched low phase, for the next
rising edge of the master, so they never carry a runt pulse. Both the free-run
ratio and the instant drop of lock are assumptions, not data-sheet figures.

Chips
-----

Each side's chips take ``sensor_clk`` and ``sensor_start`` of their side (chips
0 to 7 side 0, chips 8 to 15 side 1). A chip starts at the first rising edge
of its sensor clock at which start was high just before the edge. Counting
that edge as edge 0, it drives bit i of its lanes in lanes.bin from edge i,
plus the lane's delay, until edge i+1 plus the delay. The delay is ``delay_ps`` plus
``drift_ps_per_ms`` times the time since the start, so a drifting lane moves
smoothly across the four sample positions. Before the start and after the
last bit a lane is low. The lanes are recomputed before every evaluation, so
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
Read path X        4.9 ns     Clock output 2.5, flight 0.7 each way, input 1.0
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
stamped with the time of its first preamble byte, except frames that start
while an ``uplink_pause_ns`` interval holds the link down, which are lost as
on a real link. replies.bin holds the UDP datagrams addressed to the source
address and port of a request in harness.json, and the ARP replies to our
ARP requests. A frame that a clk_tx reset cuts short is expected by the reset
chapter: one bad frame within 50 µs of the reply to a transmit reset is
dropped, as the host would drop it, and is reported but not counted as an
error.

On receive the PHY drives RXD and RX_CTL 2 ns after each RXC edge, so the
data are centred on the edges, as with the PHY's internal receive delay. A
frame goes out at the first byte time after its request time, after at least
12 idle bytes, with preamble and SFD added to the frame in harness.json. RXD
carries the in-band status (link up, 1000 Mb/s, full duplex) between frames,
and link down during a pause. The receive path is not interrupted by a pause.

The PHY ignores ``phy_rst_n``, because the design holds it low for 10 ms,
longer than any run. MDIO answers clause 22 reads and writes at every PHY
address with a standard register set, and reports contention and an MDC
faster than 2.5 MHz.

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
soft reset is the design's (about 40 clk_core cycles, by the reset chapter).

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
Selector hand-off         A clk_sensor rising edge without a clk_sample
                          rising edge, outside 200 ns around a switch
Master loss               No switch to the local clocks within 2 µs of the
                          loss, a switch back before PLL_M re-locks or more
                          than two slots after, a switch to the local
                          clocks with the master present
Uplink                    No event at all, or a silence of 8 slots (at
                          least 100 µs) that begins before the chips' last
                          expected frame has been sent
SDRAM                     Every rule of the SDRAM table
RGMII transmit            Every rule of the PHY section
MDIO, JTAG                MDC above 2.5 MHz, TCK above 10 MHz, MDIO
                          contention
Soft resets               The replies described above
Input files               A harness.json of another version or slot
                          length, or lanes.bin of another length
========================  =================================================

The Gray-coded indices of the clock crossings and the gearbox held register
of the clock chapter are inside the design, out of reach of a check at the
ports.

Cases
-----

The CI cases use the short configuration (1,024-cycle slots, MAX_LEN 58) and
run through ``make sim`` at the top level. The full-size case has its own
target.

The PHY cannot slow the device down, since a paused link only loses frames,
and the spill buffer keeps up with all 16 chips at full occupancy in the
short configuration, so the overload case makes its drops with a low
high-water mark. A full short frame takes 29 lines, and when event n starts,
the chips with early headers have already stored the first lines of frame
n+1. At 33 lines a buffer is above the mark in some slots and not in others,
which gives a mix of emitted and dropped events. How much of frame n+1 is
stored depends on when the merge starts, so the mark has to follow the
design: at 30 lines every event of the run is dropped and the case fails,
and above the stored amount none is, which the harness shows as no dropped
slot.

==============  =====  ==========================================================
Case            Slots  Content
==============  =====  ==========================================================
basic           20     All 16 chips and 32 lanes, lane delays across the whole
                       bit and drifts up to 12 ns/ms, occupancy 0 to 0.5, every
                       gap kind, clocks at -30, +25 and +40 ppm. Every event
                       compared, every chip clean.
gaps            16     Zero, one, toggle and toggle_b gaps at occupancy 0 to
                       0.05. Every chip must stay clean: no lock loss and no
                       placeholder.
alias           16     Counters whose halves hold 0x5555 or its two-bit shifts
                       (0x5555xxxx, 0x1555, 0x00150015, 0xFFFF5554 running into
                       0x5555, and more), toggling gaps around trailers, and
                       empty frames with D1 counter half 0x0001 (chips 0, 1, 15)
                       that give a second complete structure one word early.
                       Six chips lose their first frame to an alias as the
                       model predicts, and are good from slot 1.
faults          26     Lost lane (chip 2), counter jump (5), counter bit flip
                       (7), restart out of phase after (9) and before (12) the
                       old header window, stuck chip (14). The slot of each
                       chip's first good block is asserted, all within four
                       slots of the fault clearing, and the other ten chips
                       stay clean. Counter snapshot at the end.
master_loss     18     Master lost for 25 µs from slot 5 and locked 5 µs after
                       its return. Slots 5 and 9 flagged (reason 7), local-clock
                       slots in between, every chip good again in slot 10.
                       Counter snapshot at the end.
overload        64     Every chip at full occupancy, a 120 µs uplink pause,
                       HWM_LINES 33 and HWM_DESC 2. Drops allowed, each must
                       remove a whole event. 64 slots of full frames wrap the
                       reorder buffer line rings. Counter snapshot at the
                       end.
resets          26     clk_core, clk_sensor, clk_sdram, clk_tx and clk_rx reset
                       one at a time, 4 slots apart, in mid-traffic, each with
                       its probe train. Counter snapshot at the end.
registers       14     A write whose reply is lost in an uplink pause and its
                       retry (replayed), a late duplicate (out of sequence), a
                       restarted client opening a new session, the old session
                       then stale, a second client taking over, a soft-reset
                       write of clk_rx and its retry (replayed, no second
                       reset), and an ARP request.
reset_regs      28     Register access at the edges of soft resets that the
                       case's own client writes to SOFT_RESET, one session per
                       domain (clk_tx, clk_sensor, clk_sdram, clk_core). The
                       requests queued behind each reset write run inside the
                       hold, and the next ones reach the register bus 3 to 23
                       clk_core cycles after the release. ID, SCRATCH (written
                       and read back across every reset) and HWM_LINES (written
                       inside the clk_sensor reset) are compared exactly.
chip_registers  14     Per-chip registers of chips with a counter jump (5), a
                       lost lane (2), a stuck chip (9), a chip disabled through
                       its ENABLE (12) and one disabled through CHIP_ENABLE and
                       enabled again through its ENABLE (14), each read a few
                       µs after a classification. The ENABLE alias in both
                       directions and in both orders within one request,
                       reserved offsets, writes to read-only registers, every
                       per-chip register and the counter snapshot at the end.
full_basic      4      All chips at full occupancy with full-size frames,
                       drifting lanes and clocks, in the full configuration.
==============  =====  ==========================================================

Per-chip registers and counters
-------------------------------

The model predicts every per-chip register and the whole counter snapshot
from its own alignment. It keeps, for every classified event, what the six
clk_core registers of each chip show after it, and for every chip the times
at which its lanes lock and unlock and its decoder starts and stops tracking,
with the window centres. A read is given the window from the moment the
harness sends it to 2 µs later, plus 0.4 µs for each operation before it in
the request (a clk_sensor read takes up to 32 clk_core cycles). The
classification time is the model's estimate of the reference model chapter,
which holds a descriptor of the current slot until the slot's last cycle. An
event counts as shown from 3 µs after it and may already be shown from 1 µs
before it, so a read more than that far from every classification has one
answer. Otherwise each event that may be the last one shown adds its value
to the allowed set. The clk_sensor fields take
1 µs of margin on each side of a lock or tracking change.

With ``"final_reads": "counters"`` (or ``"all"``) in a case, ``model.gen``
adds the reads of the end of the run. The model follows the lanes four slots
past their last bit, where they are low, so the chips' last frame, a Missing
event and resynchronizing events are predicted like any other. It then
clears RUN in the first slot j from slot ``slots`` on in which the write can
land (2 µs) after every chip has decided its slot-j descriptor (1 µs of
margin) and event j - 1 has been classified (3 µs), and before the slot's
last cycle (1 µs). The decoders hand over the descriptors they hold when the
timer stops, so event j is the last one and nothing else is classified.
Once every event has left (the uplink taken as busy from each event's
classification with that event and all later ones, plus 60 µs), it
writes COUNTER_CONTROL bit 0, reads COUNTER_CONTROL 20 µs later and then the
512 entries, 64 to a request and 12 µs apart. With ``"all"`` the 256
addresses of the per-chip window are read first. These requests open
session 0x10000, newer than any session of the case or the harness's reset
client, and the run is lengthened to 50 µs past the last of them.

=================  =========================================================
Register, field    Prediction
=================  =========================================================
CHIP_STATE         Exact: state (2 when the chip was disabled at the
                   event), candidate valid, reason and descriptor flags
COUNTER_OFFSET     Exact, 0 unless the chip is aligned
CANDIDATE          Exact, 0 unless the candidate is valid
LAST_STATUS,       Exact, from the chip's classified descriptor
LAST_COUNTER,
LAST_SLOT
LANE_STATUS        Bits 0 and 1 exact (lock of each lane), bit 8 (decoder
                   tracking) exact until RUN is cleared. Bits 5:2 (the
                   phases) are not compared during and after the run, and
                   read 0 before it
WINDOW_CENTRES     0 while the decoder does not track. While it tracks, each
                   centre lies from the model's centre plus the lane's delay
                   in whole cycles to 8 cycles later. Not compared after
                   RUN is cleared
BUFFER_USE         Between the lines and descriptors committed and surely
                   not yet released and those possibly in use, including a
                   frame still being written. 0 and 0 after the stop
ENABLE             Exact, the bit of CHIP_ENABLE, read and written through
                   both addresses in request order
Offsets 10 to 15   Status 1, data 0
Counter items      Exact counts of the classified events before the stop,
0 to 27            after the last clk_core reset. Placeholders count only in
                   emitted events
Events emitted,    Exact without drops. With drops allowed, emitted at
dropped            least the captured events, dropped at least the sum of
                   their drop counts
Datagrams sent     The last captured sequence number plus one, which counts
                   the frames lost in a pause
Clock switches     Two per master loss, plus one for the power-up switch
                   from the local clocks to the master
High-water mark    From 1 (when an event was emitted) to the words of all
                   counted events
COUNTER_CONTROL    0 when read after the copy: not clearing, not busy, and
                   the sticky overflow clear. The reply to the snapshot
                   write may show busy
=================  =========================================================

These fields cannot be predicted exactly, and are compared as stated:

* The lane phases (LANE_STATUS 5:2), which follow the harness's analog lane
  delays and drifts, not the model's bits. They are masked.
* The window centres, because the model's receive latency is 4 cycles short
  of the RTL's and the chips start a fraction of a cycle after the start
  pulse. They get an 8-cycle range.
* BUFFER_USE during the run, because the model has no time for a buffer's
  write and release. It gets a range, and is exact after the stop.
* The spill high-water mark, because the model has no spill buffer. It gets
  a range.
* Around a reset of clk_core or clk_sensor, a read of a register of that
  domain is not compared, and the slots that the model leaves open around
  the reset may add one to any counter of items 0 to 27 and to events
  emitted and dropped. After a clk_core reset only datagrams of events after
  the reset's open slots surely count, and those of events before them never.
  A frame cut by a clk_tx reset may count or not.

Besides the entries one by one, the checker requires of every final snapshot
that each chip's Frames, Truncated and Missing add up to events emitted plus
dropped, and that its placeholders are no more than the events emitted. Each
per-chip and counter read is reported on its own line (checks ``chip
register``, ``counter snapshot``, ``counter control`` and ``counter
totals``), with the address, the request time, the value read and the
allowed values. ``model.gen`` prints how many reads of each kind are
predicted exactly, as a set or as a range.

Where the documents leave a choice, the model takes these readings. A
relocked or lost lane leaves a valid candidate as it is (rules 2 to 6 leave
the candidate), so CHIP_STATE bit 2 can stay set while the chip acquires,
until its next data block. Clearing RUN stops the frame timer, and the
decoders hand over the descriptors of the current slot that they have
decided, so a slot whose descriptors are all decided still gives its event
(the receive chapter says only that the timer stops). What the stop does to
the decoders' tracking is not stated, so LANE_STATUS bit 8 and the window
centres are not compared after it. The power-up switch to the master clock
counts as a clock switch, and a clk_core reset, which changes no clock,
counts none.

Running
-------

``make -C tests/tb build`` builds build/sim/tb/Vtb_top and ``make -C tests/tb
build-full`` the full configuration in build/sim/tb_full.
``tests/run_cases.sh [CASE ...]`` runs model, harness and checker for each
case (all short cases by default, six side by side, ``CASE_JOBS`` to
change), keeps each case's files and logs in build/sim/CASE and ends with
``N passed, M failed``. ``make -C tests/tb full_basic`` runs the full case,
and ``make -C tests/tb coverage`` runs the short cases on a build with line
coverage and annotates the sources in build/sim/coverage.

The harness alone is ``build/sim/tb/Vtb_top build/sim/CASE``, with the
options ``--wall-limit S``, ``--sdram-read-phase DEG``, ``--trace-sdram``
(every SDRAM command, and every read of a word never written) and
``--verbose`` (every request and reply). Its last lines give the SDRAM
traffic, the reads of words never written, the longest refresh gap, and the
frames, events, dropped slots and first fragments without the event marker
that it saw. A read of a word never written is legal, since a burst can run
past the data, so it is only counted, but a large count next to a bad event
points at the spill buffer.

``make -C tests/tb selftest`` builds the harness around a stand-in design
(tests/tb/selftest/fake_concentrator.v) that forwards the sensor clocks,
gives one start pulse, runs an SDRAM write and read loop with a check of the
data read back, sends frames and checks the frames it receives. The clean
stand-in must pass, with and without a master loss, and each planted fault
must fail with its own message: tRCD, tWR, mode register, a command in the
power-up wait, missing refresh, bus contention, wrong read capture phase,
short preamble, bad FCS, short gap, TXC at the data phase, fast TCK, fast
MDC, short start pulse, runt sensor clock, a late clock switch, a selector
that breaks the clk_sample hand-off (planted in tb_top with
``FAULT_SELECTOR``) and a soft reset that is never answered.

Not covered
-----------

* Gray index steps of the crossings and the gearbox held register, which
  need probes inside the design.
* An access in exactly the first cycle after a reset: the probe train comes
  within one minimum frame time of it.
* Setup and hold at the SDRAM and lane pins. The lane delays move the sample
  point, but no pin delay or jitter is modelled.
* The PHY reset time, the JTAG chips beyond a bypass register and the LEDs.
* A master clock that returns at another frequency, and PLL_M behaviour
  other than the free-run assumption above.
