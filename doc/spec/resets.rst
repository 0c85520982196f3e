Resets
======

Every clock domain has its own reset, asserted asynchronously and released
through a ``reset_sync`` on its own clock. The power-up reset covers
configuration, the board button (``reset_btn_n``) and the loss of lock of
PLL_L or PLL_E. The host can also reset one domain at a time through the
SOFT_RESET register, which is what this chapter is mostly about.

A soft reset clears the logic of its domain and nothing else. The global
configuration registers, the frame timer, the register session state (open
session, last sequence number, stored reply) and the datagram sequence number
are cleared only by the power-up reset, so a soft reset never changes the
configuration, never stops the chips, and never breaks the host's session.

Reset distribution
------------------

A domain reset reaches every flop of its domain, and clk_sensor and clk_sample
span the die, because the lanes sit at both side banks. The release of a reset
is a timed path into each flop's LSR input, so these two domains are not
released from one central flop. Nor is clk_tx, whose packetizer alone reaches
across half the die between the RGMII pins and the spill buffer, nor the
clk_sdram reset inside the spill buffer, which has a FIFO at either end.

* clk_sample. Each lane receiver synchronizes the clk_sample reset request
  (the power-up reset or the clk_sensor soft reset) with its own three-stage
  ``reset_sync`` next to its pins, because no flop can reach lanes at both
  side banks within one 160 MHz cycle. The request is asynchronous to every
  lane, so its path into the lanes is a clock crossing.
* clk_sensor. The synchronizer is split into two stages in the reset
  controller and a third stage (``reset_stage``) in each lane receiver and
  each frame decoder. The domain reset net then reaches two flops per lane and
  one per decoder instead of every flop.
* clk_tx. The synchronizer is split the same way. The two stages in the
  reset controller (``rst_tx_early``) feed seven third stages: five in the
  packetizer, one for each group of its registers (fill side, reply head,
  header look-ahead, byte output and frame sequencer), one in the spill
  buffer's read side (the read FIFO's clk_tx side and the output slice), and
  ``rst_tx`` in the reset controller for the rest of the domain (transmit MAC,
  configuration snapshot, the network FIFOs' read sides, RGMII output cells
  and the reset status). The largest third stage drives 365 flops, where
  one net from the synchronizer reached 1,003 flops, up to 55 tiles away
  (runs/reset-copies.md).
* clk_sdram. The SDRAM controller takes ``rst_sdram`` through two more flops
  of its own, so that a reset never cuts a command short (spill buffer
  chapter). The second of them has four copies, kept apart by ``keep_flop``:
  one for the controller, one for its flush and rebase logic, and one for the
  clk_sdram side of each spill FIFO. The copies hold the same value in every
  cycle.

In simulation every flop of clk_sensor, clk_sample and clk_tx is released in
the same cycle, three cycles of its clock after the request, as through one
``reset_sync``. The split moves no release by a cycle, and the four clk_sdram
copies are released together, two clk_sdram cycles after ``rst_sdram``. In
the device two lanes can be released one clk_sample cycle apart, which the
lanes tolerate because each finds its own phase. The paths from
``rst_sensor_early`` and ``rst_tx_early`` to the third stages are timed in
their own clock like any other, so those stages release together. The reset
controller keeps a full three-stage ``rst_sensor`` for the other clk_sensor
logic and an ``rst_sample`` output, which has no load.

Power-up
--------

At power-up every domain is held in reset and the sensor clock switch starts
on the local clocks, so the chips get their clock from the local
oscillator as soon as PLL_L runs. The power-up reset is held in clk_lo until
the button has been released for 256 clk_lo cycles (10 us) and both PLL_L and
PLL_E are locked. Every domain is then released through its own
synchronizer, clk_rx as soon as rgmii_rxc runs, which needs the PHY out of
reset.

``phy_rst_n`` is held low until 10 ms after the power-up reset of clk_core
ends, so at least 10 ms after PLL_L locks (the PHY's own requirement is
assumed to be shorter). After that the host can hold it low with PHY_RESET.
The SDRAM controller waits 100 us before its initialization sequence. The
counter memory is cleared by a walk over its 512 entries. The clock monitor
holds PLL_M in reset until the master clock has run for 64 clk_lo cycles,
qualifies the master clock as it does after a loss and moves the sensor clocks
to it (see sensor control). PLL_M is the only PLL with a reset, and a loss of
its lock resets no domain, because the sensor clocks then come from PLL_L.

clk_lo has no soft reset. Its logic is the clock monitor, and the power-up
reset is the only one that touches it.

Soft reset requests
-------------------

Writing 1 to a bit of SOFT_RESET (bit 0 clk_core, 1 clk_sensor, 2 clk_sdram,
3 clk_tx, 4 clk_rx) arms that domain's reset. clk_sample is reset together
with clk_sensor. The reply to the request that wrote the bit is sent first,
and the register engine takes no other request until the reset has fired.
The engine fires the armed resets when the reply FIFO has shown empty for 256
consecutive clk_core cycles (3.2 us), which leaves time for the reply frame to
leave the MAC, or 65,536 cycles (819 us) after the reply if the FIFO never
empties, for example because clk_tx is itself held. A retry of the same
request then gets the stored reply and does not reset the domain again.

The reset controller asserts the domain's reset two clk_core cycles after the
engine fires and holds the request for 39 clk_core cycles (487.5 ns). The
domain's own synchronizer then releases it on the third edge of the domain's
clock, so a soft reset holds its domain for 39 clk_core cycles plus two to
three cycles of the domain's clock, and clk_core itself for 42 cycles. With
an idle uplink the reset is asserted about 4.8 us after the request frame
starts at the pins. A data frame that the packetizer has already begun
delays the reply, and so the reset, by up to one longest frame (12.3 us).
These figures are taken from the design (register engine, global registers
and reset controller), since nothing had fixed them beyond a length of about
40 clk_core cycles.

Crossing handshake
------------------

A reset of one side of a crossing is a handshake, so that the two sides never
disagree about what is stored:

* Each FIFO or ring that crosses has a combined reset, asserted
  asynchronously on both sides when either domain is reset. Both sides are
  flushed together and both indices return to zero.
* While a side sees the combined reset, its write port shows full and its
  read port shows empty. Nothing is transferred.
* Each side is released by its own synchronizer. The reader starts from the
  synchronized write index. If the writer was released first and has already
  written, the reader sees that entry through the normal index synchronizer,
  so no index ever moves by more than one step.

The reorder buffers add one rule because their reader works on stored lines
that the writer could overwrite. A flush clears both descriptor indices but
not the line pointers, so the lines of an event that the merge is still
reading stay where they are and are not reused before the first new
descriptor has been released. After a flush the write side stores data only
from the next ``frame_start``, and a Frame commit whose words were not all
stored becomes Truncated with no lines. The descriptor sequence of a chip
therefore restarts cleanly, with one descriptor per slot.

Reset of one domain
-------------------

clk_core
    The alignment controller, merge, spill write side, counters, JTAG masters
    and register engine state machines are reset. The global configuration
    registers, the receive statistics and the session state are kept. A run in progress on a JTAG
    master stops, the chain is left wherever it was, and the master's
    registers return to their reset values. An MDIO frame stops with MDC low
    and MDIO released, while MDIO_DIVIDER, PHY_RESET and ``phy_rst_n`` are
    kept. The counters are cleared by a walk of their memory, and the
    snapshot memory keeps its contents. The spill buffer
    discards the partly written event, because the ring's write pointer seen
    by the read side moves only at ``ev_last``. The reorder buffers are
    flushed on both sides (above).

clk_sensor and clk_sample
    Lane receivers, decoders and reorder write sides are reset. The frame
    timer is outside the soft reset and keeps counting, so slot numbers run
    on and the start outputs are unaffected. The sensor clock outputs keep
    running. The reorder buffers are flushed on both sides (above), so the
    descriptors committed before the reset never reach an event. Every lane
    re-locks and every chip is re-acquired on the lost-lane timeline,
    normally at the first frame after the release.

clk_sdram
    The SDRAM controller and both spill FIFOs are reset and flushed. The
    ring positions are counted since configuration and are kept in the
    domains that own them, so the controller can resume from the last
    committed event. What the ring keeps through the reset, and what each
    spill port shows meanwhile, is given in the spill buffer chapter. Events
    that are lost show as a gap in event numbers, not in the drop count.
    After the release the controller runs the whole power-up sequence of the
    spill buffer chapter again, 100 us of NOP included, so the ring output
    stops for about 102 us. The controller sees one reset and cannot tell a
    soft reset from a power-up reset after a loss of PLL_L lock, when the
    SDRAM clock has been out of specification and the device needs the wait.
    The wait costs only uplink time: events keep arriving and wait in the
    write FIFO and the reorder buffers, which drop whole frames on every chip
    if they fill. Output always resumes at the start of a whole event.

clk_tx
    The packetizer, MAC TX and RGMII TX are reset. The frame on the wire is
    cut short and the host drops it as a bad frame. The spill read side
    rewinds to the first event not committed, and the packetizer sends that
    event again from offset 0. The datagram sequence number is kept and
    advances only when a datagram's last byte has left the MAC, so the
    datagram that was cut goes out again under the same number. A register
    reply in the reply FIFO is lost, and the host's retry gets the stored
    reply.

clk_rx
    RGMII RX and MAC RX are reset. The frame being received is lost, and so
    is any request in the request FIFO that the register engine has not yet
    started. A request is executed whole or not at all. The MAC takes its
    address and port from clk_core again after the release, and drops every
    frame that starts before it has them (below).

clk_lo
    Only by the power-up reset.

Controller re-base after a clk_core reset
-----------------------------------------

After a clk_core reset every chip is acquiring with no offset and no
candidate. The controller does not keep an event number of its own. It takes
the event number from the slot numbers in the descriptors, through the slot
selection rule, and the first emitted event has drop count zero. Each chip
then adopts the offset of its first good frame, so the offsets are learned
again within one slot.

The 16 write sides leave the flush together, but each chip's next descriptor
can belong to either of two slots, depending on whether that chip committed
its previous frame just before or just after the release. For example, chips
0 to 9 commit slot 41 just after the release, while chips 10 to 15 committed
slot 41 just before it and start with slot 42. The heads then hold slots 41
and 42, the largest head slot is 42, the slot-41 heads of chips 0 to 9 are
released without an event, and event 42 is the first one emitted.

Spill buffer and whole events
-----------------------------

The spill buffer always resumes at a whole event, so the packetizer never
reads data as an event header. On the write side an event becomes visible to
the read side only at its last word. On the read side ``rd_commit`` marks the
last fully sent event, and every rewind goes back to the start of the first
event after it. A datagram is handed to the MAC only when its payload is
complete, so a flush of the read FIFO can only lose whole datagrams.

Ports while in reset
--------------------

No port accepts a transfer while the logic behind it is in reset.

=======================  ==========  ===========================================
Port                     Domain      While in reset
=======================  ==========  ===========================================
lane[31:0]               clk_sample  Ignored, ``word_valid`` and ``locked`` low
sensor_clk[1:0]          clk_sensor  Keeps running (ODDRX1F with constant data,
                                     reset not connected)
sensor_start[1:0]        clk_sensor  Driven by the frame timer, power-up only
jtag_tck, tms, tdi       clk_core    TCK low, TMS high, TDI low
sdram_* outputs          clk_sdram   No command (CS_n high or NOP), DQ
                                     released, clock running, no refresh
rgmii_txc                clk_tx      Keeps running
rgmii_tx_ctl, txd        clk_tx      Low
rgmii_rx*                clk_rx      Ignored
phy_mdc, phy_mdio        clk_core    MDC low, MDIO released
phy_rst_n                power-up    Low until 10 ms after the power-up reset,
                                     then while PHY_RESET is set
led[3:0]                 clk_core    led[3] off, others show their inputs
Reorder write port       clk_sensor  Refuses, decoder commits are dropped
Reorder read port        clk_core    ``head_valid`` low
Spill ev_* port          clk_core    ``ev_ready`` low
Spill rd_* port          clk_tx      ``rd_valid`` low
Async FIFOs              either      Full to the writer, empty to the reader
Register bus             per unit    Status 2 (unit in reset), no data, from
                                     the per-chip clk_sensor registers
=======================  ==========  ===========================================

A port in another domain than the reset learns of it through a synchronizer
and closes within 5 cycles of its own clock after the assertion. After a
clk_sdram reset the spill ``ev_*`` port closes this way, and the words it
takes meanwhile belong to the event that the reset drops. The ``rd_*`` port
closes this way too, and the words it passes meanwhile were read from the
ring before the reset and are sent as usual.

A register access to a unit whose domain is in reset is answered with status
2 until the release has been seen in clk_core, which takes at most 3 cycles of
the unit's clock and 3 clk_core cycles. In this release the per-chip
clk_sensor registers are the only such unit, because every other register is
in clk_core. From then on it is served normally and
sees the unit's reset state. During a clk_core reset the register engine
itself is held, the request FIFO shows full to the MAC, and requests are
dropped without a reply.

First access after a release
----------------------------

The table gives what happens to a transfer that is presented at the port
behind a reset in the first cycle after the release, which is the first edge
of the port's clock at which that logic is out of reset. At every port the
transfer is either taken whole or refused whole.

=============  ========================  ===================================  ==========================================
Domain         Port                      Presented in the first cycle         Outcome
=============  ========================  ===================================  ==========================================
clk_core       Request FIFO, written by  First entry of a request             Taken in that cycle, executed under the
               the MAC in clk_rx                                              session rules, which the reset keeps,
                                                                              and answered. A request with an entry
                                                                              that met the reset, or that waited in
                                                                              the FIFO when the reset was asserted,
                                                                              is dropped whole without a reply
clk_rx         RGMII RX pins and MAC RX  First nibble of a frame              Dropped whole or received whole while
                                                                              the frame starts within 16 rgmii_rxc
                                                                              cycles of the release, received from
                                                                              cycle 17 on
clk_tx         Reply FIFO, written by    A reply that was executed during     Written in cycle 3 (the engine's own
               the engine in clk_core    the reset and waits in the engine    handshake) and sent once the packetizer
                                                                              has its addresses again
clk_sdram      Spill ``ev_*`` port       An event word of the merge           ``ev_ready`` rises within 16 clk_core
                                                                              cycles and the word is taken in that
                                                                              cycle. The output resumes about 102 us
                                                                              after the release
clk_sensor,    Lanes and reorder write   The first bit of a frame header      Decoded and committed in its own slot,
clk_sample     port                                                           like every later frame, except where
                                                                              the receive limits apply. A frame
                                                                              whose header came before the release
                                                                              can be lost
=============  ========================  ===================================  ==========================================

Each lane's clk_sample logic is released by its own synchronizer two to three
clk_sample cycles after the request ends, one to two clk_sensor cycles before
the clk_sensor logic, so it already samples the bits that arrive in the last
cycles of the clk_sensor reset. The reference model drops the bits up to two
cycles after the end of the reset request and keeps the rest, and the receive
co-simulation compares the lanes with it across resets. Both come before the
release of the clk_sensor logic, so a header in the first cycle after the
release is received.

The receive MAC has no address after a clk_rx reset until the configuration
snapshot has crossed from clk_core again, which takes about 10 rgmii_rxc
cycles with the line idle, and it takes the snapshot only between frames. A
frame that starts earlier is therefore dropped whole, and the snapshot is
taken after it. The bound of 16 cycles leaves room for the synchronizers.

A request that reaches the request FIFO during a clk_core reset meets a full
FIFO, so the MAC closes it as bad and the engine drops it whole. Because the
MAC writes the first entry only after the UDP header, a frame can start at
the pins up to about 50 rgmii_rxc cycles before the release and still be
taken whole.
