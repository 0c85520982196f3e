######################
Concentrator interface
######################

This document gives what the outside world sees of the concentrator: the
device pins and the registers that a host reads and writes through the
control port. The data formats (chip frames, events, datagrams and the
register protocol) are in the specification's data formats chapter.

Top-level ports
===============

These are the ports of ``concentrator_top``. Every port has a pin in the
bank given, and the constraints file holds the pin-level assignment.

=======================  ====  =========  ====  ===============================================
Port                     Dir   Standard   Bank  Meaning
=======================  ====  =========  ====  ===============================================
clk_lo                   in    LVCMOS33   0     25 MHz oscillator, PLL input pin
master_clk               in    LVDS25     3     80 MHz master clock, LRC_GPLL0 pair, 100 ohm
lane[15:0]               in    LVDS25     6     Lanes of chips 0 to 7, 100 ohm
lane[31:16]              in    LVDS25     2     Lanes of chips 8 to 15, 100 ohm. Lane 2c is
                                                chip c's D0 and lane 2c+1 its D1
sensor_clk[1:0]          out   LVDS25     3     80 MHz sensor clock, 0 for chips 0 to 7, 1 for
                                                chips 8 to 15
sensor_start[1:0]        out   LVDS25     3     Start, high for the first 4 cycles of slot 0,
                                                0 left and 1 right as above
sdram_clk                out   LVCMOS33   0, 1  133.33 MHz SDRAM clock
sdram_cke                out   LVCMOS33   0, 1  Clock enable
sdram_cs_n, ras_n,       out   LVCMOS33   0, 1  Command
cas_n, we_n
sdram_ba[1:0]            out   LVCMOS33   0, 1  Bank address
sdram_a[12:0]            out   LVCMOS33   0, 1  Row and column address
sdram_dqm[3:0]           out   LVCMOS33   0, 1  Byte masks
sdram_dq[31:0]           io    LVCMOS33   0, 1  Data
rgmii_txc                out   LVCMOS33   7     125 MHz, 2 ns after the data
rgmii_tx_ctl             out   LVCMOS33   7     TX enable and error, both edges
rgmii_txd[3:0]           out   LVCMOS33   7     Transmit data, both edges
rgmii_rxc                in    LVCMOS33   7     Receive clock, PCLK pin, delayed in the PHY
rgmii_rx_ctl             in    LVCMOS33   7     RX valid and error, both edges
rgmii_rxd[3:0]           in    LVCMOS33   7     Receive data, both edges
phy_mdc                  out   LVCMOS33   7     MDIO clock, 2.35 MHz at most
phy_mdio                 io    LVCMOS33   7     MDIO data, pull-up on the board
phy_rst_n                out   LVCMOS33   7     PHY reset, low for 10 ms after power-up
jtag_tck[3:0]            out   LVCMOS33   7     TCK of chains 0 to 3, at most 10 MHz
jtag_tms[3:0]            out   LVCMOS33   7     TMS
jtag_tdi[3:0]            out   LVCMOS33   7     TDI, to the first chip of the chain
jtag_tdo[3:0]            in    LVCMOS33   7     TDO, from the last chip, pull-up on the
                                                board
reset_btn_n              in    LVCMOS33   8     Board reset, low active, pull-up
led[3:0]                 out   LVCMOS33   8     Status LEDs, below
=======================  ====  =========  ====  ===============================================

Differential ports are declared by their true pin. Chain m of the JTAG
ports runs through chips 4m to 4m+3.

=====  =====================================================================
LED    Lit when
=====  =====================================================================
0      PLL_L and PLL_E are locked
1      The sensor clocks come from the master (STATUS bit 4 clear)
2      RUN is set
3      An event was emitted in the last 100 ms
=====  =====================================================================

Register access
===============

Registers are 32 bits wide at 16-bit word addresses and are reached through
the register protocol on the control port. Every operation is answered with a
status:

======  ================  ==============================================
Status  Name              Meaning
======  ================  ==============================================
0       OK                Done. A read returns the value, a write returns
                          the value now in the register
1       No such register  Unmapped or reserved address, or no unit
                          answered within 64 clk_core cycles. Nothing
                          is done, the data returned is 0
2       Unit in reset     The unit behind the register is in reset or
                          did not answer in its own time limit, or the
                          address is a vector memory whose master is
                          running. Nothing is done, the data is 0
3       Read-only         Write to a read-only register. Nothing is
                          done, the data is the current value
======  ================  ==============================================

A read of a write-only register returns 0 with status 0. Bits not defined in
a register read as 0 and ignore writes. The engine follows every write with a
read of the same address, and the write's reply carries the value of that
read together with the write's status.

The global configuration registers (the RW registers of the global window)
and the per-chip ENABLE are set to their reset values only by the power-up
reset, so a soft reset never changes the configuration. The receive
statistics RX_GOOD to RX_DROPPED also count from power-up through every soft
reset, and wrap at 2^32. Status registers show the state of their logic and
follow its resets, as stated with each table. The operations of one request
are executed in order, so a later write to the same address wins, and each
operation's reply shows the register after that operation.

Register map
============

==================  =====================================================
Addresses           Use
==================  =====================================================
0x0000 - 0x00FF     Global: identity, control, status, network, run
0x0100 - 0x01FF     Per chip, 16 registers at 0x0100 + 16 x chip
0x0200 - 0x03FF     Counter snapshot
0x0400 - 0x04FF     JTAG masters, 64 registers each
0x0800 - 0x0FFF     JTAG vector memories, 512 words each
0x1000 - 0x1FFF     Noisy-pixel mask lists, 256 words per chip
0x2000 - 0x3FFF     Hit-rate histograms, 512 bins per chip
==================  =====================================================

Every address not listed in the tables below, including 0x0500 to 0x07FF and
0x4000 to 0xFFFF, answers status 1. Release 1.1 filled the two windows that
1.0 reserved and added registers only at addresses that answered status 1 in
1.0.

Global registers
----------------

The first sixteen rows are the data path's global registers and keep exactly
the addresses, access and reset values of the unit interfaces. The domain is
where the register's effect lives.

=======  ================  ====  ==========  ==========  ===========================================
Address  Name              Acc.  Reset       Domain      Fields and side effects
=======  ================  ====  ==========  ==========  ===========================================
0x0000   ID                RO    0x0DA00101  clk_core    Design identity and version 1.1
0x0002   SCRATCH           RW    0           clk_core    No effect
0x0003   SOFT_RESET        WO    0           clk_core    Write 1 to reset a domain: bit 0 clk_core,
                                                         1 clk_sensor (with clk_sample), 2
                                                         clk_sdram, 3 clk_tx, 4 clk_rx. The reply
                                                         is sent first, then the reset is held for
                                                         about 40 clk_core cycles. Reads return 0
0x0004   STATUS            RO    live        clk_lo      0 PLL_L lock, 1 PLL_E lock, 2 PLL_M lock,
                                                         3 master qualified, 4 local clock
                                                         selected, 5 run
0x0005   RUN               RW    0           clk_sensor  Bit 0 run. 0 to 1 starts the frame timer
                                                         at cycle 0 of the next slot. 1 to 0 stops it
0x0006   CHIP_ENABLE       RW    0x0000FFFF  clk_core    Bit c enables chip c. A disabled chip is
                                                         a placeholder with reason 6. Same
                                                         storage as each chip's ENABLE
0x0007   HWM_LINES         RW    1200        clk_sensor  10:0 lines in use above which a buffer
                                                         raises above_hwm
0x0008   HWM_DESC          RW    2           clk_sensor  6:0 descriptors in use above which a
                                                         buffer raises above_hwm
0x0010   DEV_MAC_HI        RW    0x000002DA  clk_tx,     MAC bytes 0 and 1 in 15:0
                                             clk_rx
0x0011   DEV_MAC_LO        RW    0x0C000001  clk_tx,     MAC bytes 2 to 5
                                             clk_rx
0x0012   DEV_IP            RW    0xC0A80A02  clk_tx,     192.168.10.2
                                             clk_rx
0x0013   DEV_PORTS         RW    0x13891388  clk_tx,     31:16 control 5001, 15:0 data source 5000
                                             clk_rx
0x0014   HOST_MAC_HI       RW    0x0000FFFF  clk_tx      Data destination MAC bytes 0 and 1 in 15:0
0x0015   HOST_MAC_LO       RW    0xFFFFFFFF  clk_tx      Data destination MAC bytes 2 to 5
0x0016   HOST_IP           RW    0xC0A80A01  clk_tx      192.168.10.1
0x0017   HOST_PORT         RW    0x00001388  clk_tx      15:0 data port 5000
0x0020   RX_GOOD           RO    0           clk_core    Receive statistics of the MAC, 32 bits
0x0021   RX_FCS_ERRORS     RO    0           clk_core    each, defined in the network chapter
0x0022   RX_IP_ERRORS      RO    0           clk_core
0x0023   RX_LENGTH_ERRORS  RO    0           clk_core
0x0024   RX_DROPPED        RO    0           clk_core
0x0030   COUNTER_CONTROL   RW    0           clk_core    Write bit 0 = 1 to take a snapshot. Read:
                                                         0 clearing, 1 busy, 2 overflow (sticky)
0x0031   RESET_STATUS      RO    live        clk_core    Domain held in reset: 1 clk_sensor, 2
                                                         clk_sdram, 3 clk_tx, 4 clk_rx
0x0032   SLOT_NUMBER       RO    live        clk_sensor  Current slot number of the frame timer
0x0033   SPILL_USED        RO    live        clk_core    23:0 64-bit words in use in the spill ring
0x0034   LINK_STATUS       RO    live        clk_tx,     0 link up, as the packetizer sees it, 1
                                             clk_rx      RXC running, 5:2 last in-band status of
                                                         the PHY (2 link, 4:3 speed, 5 duplex),
                                                         31:16 link losses since power-up,
                                                         wrapping
0x0040   MDIO_COMMAND      WO    0           clk_core    Starts a clause 22 frame: 15:0 write data,
                                                         20:16 register, 25:21 PHY address, 26
                                                         write (1) or read (0). Accepted only when
                                                         idle. Reads return 0
0x0041   MDIO_STATUS       RO    0           clk_core    0 busy, 1 done (set at the end of a frame,
                                                         cleared by an accepted command), 2 PHY
                                                         held in reset, 15:8 commands ignored
                                                         while busy, wrapping
0x0042   MDIO_READ_DATA    RO    0           clk_core    15:0 data of the last read, 16 the PHY
                                                         drove the turnaround bit low
0x0043   MDIO_DIVIDER      RW    17          clk_core    7:0 MDC half period in clk_core cycles. A
                                                         value below 17 is stored as 17, so MDC is
                                                         at most 2.35 MHz
0x0044   PHY_RESET         RW    0           clk_core    Bit 0 holds phy_rst_n low while set
0x0050   ACTION_SLOT       RW    0           clk_sensor  Slot S at which the next ACTION takes
                                                         effect
0x0051   ACTION            WO    0           clk_sensor  15:0 chips, 16 mask commit, 17 histogram
                                                         clear, 18 histogram start, 19 histogram
                                                         freeze. Reads return 0
0x0052   ACTION_STATUS     RO    0           clk_sensor  15:0 chips with an action pending, 23:16
                                                         ACTION writes ignored, wrapping
=======  ================  ====  ==========  ==========  ===========================================

Side effects and timing of the global registers:

* RUN, HWM_LINES and HWM_DESC cross to clk_sensor as whole values and act
  within 8 clk_sensor cycles of the write. A buffer compares with either the
  old or the new mark, never a mix of their bits.
* Stopping and restarting RUN continues the slot numbers from the next one,
  so the controller needs no re-basing. Only the power-up reset returns the
  frame timer to slot 0.
* The slot in which RUN is cleared gives no event unless every chip had
  decided it, and no event holds a frame cut by the stop. Events already
  classified still leave, whole. The first event after RUN is set again
  counts the slots that the stop cut in its drop count, and its blocks are
  usually resynchronizing placeholders (receive and alignment rules, RUN stop
  and restart).
* CHIP_ENABLE is sampled when an event is classified. Event n is classified
  in slot n+1, at least 32 clk_core cycles after the last of its sixteen
  descriptors is committed, and no descriptor of slot n is committed before
  the last cycle of slot n, so a write that has taken effect before the end of
  slot n acts on event n. An event already classified keeps the enables it
  was classified with.
* The network registers cross to clk_tx and clk_rx as whole values and are
  loaded between frames, so no frame mixes old and new values. The crossing
  repeats continuously, and the reply to the request that writes them can
  leave with either the old or the new values. A host that changes DEV_MAC,
  DEV_IP or DEV_PORTS must accept that reply from either address.
* ``SPILL_USED`` is 8,388,608 minus ``spill_free``.
* LINK_STATUS reads 0x00000037 with the link up at 1000 Mb/s, full duplex,
  and no loss since power-up. While the link is down, data datagrams wait and
  events stay in the spill buffer (network chapter of the specification).
  Because no request reaches the device while the link is down, a host sees
  bit 0 clear only when the PHY reports something other than a link at 1000
  Mb/s full duplex, or no in-band status at all. Bits 1 and 0 and the count
  come from clk_tx and bits 5:2 from clk_rx, each through its own
  synchronizer, so a read within a microsecond of a change can show some of
  them before the others. Only the power-up reset clears the count.
* An MDIO frame is 64 MDC periods: 32 ones of preamble, start 01, opcode
  10 for a read or 01 for a write, PHY and register address, turnaround and
  16 data bits, most significant bit first. MDIO changes after the MDC falling
  edge and the PHY samples it on the rising edge. On a read the master
  releases MDIO for the turnaround and samples the PHY's bits on the MDC
  rising edge that follows the one after which the PHY drove them. The
  frame takes 64 x 2 x MDIO_DIVIDER clk_core cycles, 27.2 us at the reset
  value. Between frames MDC idles low and MDIO is released.
* The smallest divider is 17 (MDC at 2.35 MHz) because 16 would give
  exactly 2.5 MHz at the nominal 80 MHz clk_core, and more than the 2.5 MHz
  limit of clause 22 whenever the oscillator runs fast.
* For example, a read of register 1 of the PHY at address 1 writes
  0x00210000 to MDIO_COMMAND and polls MDIO_STATUS until bit 1 is set.
  MDIO_READ_DATA then holds 0x1796D for a PHY that answers 0x796D, while
  0x0FFFF means that no PHY answered. MDIO_READ_DATA keeps its value
  through write frames.
* A command while busy is ignored and counted in MDIO_STATUS 15:8, like a
  JTAG start. A write to MDIO_DIVIDER while busy is not done, and the reply
  (status 0) shows the unchanged value. A clk_core reset ends a frame at
  once, drives MDC low, releases MDIO and returns MDIO_READ_DATA and
  MDIO_STATUS bits 0, 1 and 15:8 to 0. Bit 2 keeps showing phy_rst_n.
  MDIO_DIVIDER and PHY_RESET are configuration and keep their values.
* A clk_core reset during the turnaround or data of a read leaves the PHY
  driving MDIO until MDC has clocked out the rest of its bits, at most 17.
  The next frame's preamble can then meet those bits, and the PHY may miss
  that frame, so the host should repeat the first MDIO command after such a
  reset.
* phy_rst_n is low from power-up until 10 ms after the power-up reset ends
  (so at least 10 ms after PLL_L locks), and after that while PHY_RESET bit
  0 is set. It follows a write to PHY_RESET within 2 clk_core cycles, also
  in the middle of a frame, which then runs on to its end.
  MDIO_STATUS bit 2 shows it low for either reason. A command while the PHY
  is in reset still runs on the wires, and a read then returns what the
  pull-up gives (0xFFFF, bit 16 clear).

Per-chip registers
------------------

Chip c's registers are at 0x0100 + 16c + offset.

======  ==============  ====  =====  ==========  ==========================================
Offset  Name            Acc.  Reset  Domain      Fields
======  ==============  ====  =====  ==========  ==========================================
0       CHIP_STATE      RO    0      clk_core    1:0 state (0 acquiring, 1 aligned, 2
                                                 disabled), 2 candidate valid, 7:4 reason
                                                 in the last classified event, 11:8
                                                 descriptor flags 5:2 of that event
                                                 (local_clock, clock_switch, lock_lost,
                                                 relocked)
1       COUNTER_OFFSET  RO    0      clk_core    Offset, expected counter = slot + offset
                                                 modulo 2^32. 0 unless the state is 1
2       CANDIDATE       RO    0      clk_core    Candidate offset. 0 unless bit 2 above
                                                 is set
3       LAST_STATUS     RO    0      clk_core    Status word of the last classified
                                                 descriptor
4       LAST_COUNTER    RO    0      clk_core    Frame counter of that descriptor
5       LAST_SLOT       RO    0      clk_core    Slot of that descriptor, the event number
6       LANE_STATUS     RO    0      clk_sensor  0 D0 locked, 1 D1 locked, 3:2 D0 phase,
                                                 5:4 D1 phase, 8 decoder tracking
7       WINDOW_CENTRES  RO    0      clk_sensor  13:0 D0 window centre, 29:16 D1 window
                                                 centre, in cycles of the slot. 0 unless
                                                 LANE_STATUS bit 8 is set
8       BUFFER_USE      RO    0      clk_sensor  10:0 lines in use, 23:16 descriptors in
                                                 use
9       ENABLE          RW    1      clk_core    Bit 0, the same bit as CHIP_ENABLE bit c
10      PIXEL_STATUS    RO    0      clk_sensor  7:0 entries in the active list, 8 the
                                                 active list ended at an entry out of
                                                 order, 9 active bank, 16 histogram
                                                 counting, 18:17 histogram mode in use,
                                                 19 counting after the mask
11      ACTION_DONE     RO    0      clk_sensor  Slot of the frame start or descriptor at
                                                 which the chip took its last action, the
                                                 first slot handled under it. For an
                                                 action taken while RUN is clear, the
                                                 slot with which the next run begins
12      PIXELS_REMOVED  RO    0      clk_sensor  Pixels removed by the mask, wrapping
13      PIXELS_KEPT     RO    0      clk_sensor  Masked pixels kept inside runs, wrapping
14      HIST_CONTROL    RW    0      clk_core    1:0 mode (0 by column, 1 by row, 2 by hit
                                                 count per frame, 3 is stored as 2), 2
                                                 count after the mask. Sent with every
                                                 ACTION that names the chip and taken at
                                                 that ACTION's clear
15      HIST_FRAMES     RO    0      clk_sensor  Frame descriptors counted since the clear
======  ==============  ====  =====  ==========  ==========================================

The clk_core registers (offsets 0 to 5) show the chip after the last
classified event, emitted or dropped. The alignment controller writes all six
at once when it classifies the chip, so during the 64-cycle classification
pass a read of chip 0 can already show event n while chip 15 still shows the
event before. A head released by the slot selection changes none of them,
even when its ``relocked`` flag sets the chip acquiring, and the next
classified event shows that. State 2 means the chip was disabled when the
event was classified. After a clk_core reset all six read 0 until the chip's
next classification. A read is answered 3 clk_core cycles after the request.

A read of a clk_sensor register (offsets 6 to 8) is a request and acknowledge
handshake. clk_core holds the chip and offset and toggles a request bit,
clk_sensor picks the word through four register stages (each source of the
chip taken under the select next to the chip, the chip's word, an OR of four
chips, the answer) and toggles an acknowledge bit, and clk_core takes the word once the acknowledge has crossed, about 14
clk_core cycles after the request. The read answers status 2 with
data 0 when RESET_STATUS shows clk_sensor in reset at the request or at the
answer, and when no answer has come 32 clk_core cycles after the request, for
example while the sensor clock is stopped. A request left unanswered stays out,
and the next one waits for its answer before it changes the chip and offset,
so a late answer never reaches another read. The handshake's own flops are
reset only at power-up, because a soft reset of one side could otherwise make
an old acknowledge look like a new one.

The clk_sensor values and their resets:

==============  ==========================================================
Field           Source
==============  ==========================================================
D0, D1 locked   Word aligner lock of lanes 2c and 2c+1, 0 in reset
D0, D1 phase    Sample position of the lane's phase picker, 0 in reset
Tracking        The frame decoder is tracking, 0 in reset
Window centres  The decoder lanes' window centres. They are not reset, so
                the register shows them only while the decoder tracks
Lines in use    The count that the high-water mark compares. It includes a
                frame still being written, and after a reset the lines kept
                over the flush until the first new descriptor is released
Descriptors     Committed and not yet freed. 0 after a reset of either
in use          clk_sensor or clk_core, since either flushes the buffer
==============  ==========================================================

A write to offsets 0 to 8 answers status 3 and changes nothing (status 2 for
offsets 6 to 8 while clk_sensor is in reset), and the reply carries the value
read back after it. A write to ENABLE changes only bit c of CHIP_ENABLE and
answers with the new bit. Like CHIP_ENABLE, it keeps its value over soft
resets.

The clk_sensor registers at offsets 10 to 13 and 15 are read through the
same handshake, and the chip's filter logic answers at its next free read
cycle, within 8 clk_sensor cycles. The mask words and bins below come the
same way. The clk_sensor side waits for the chip's answer for 15 clk_sensor
cycles at most and then ends the handshake with a failed answer, which reads
as status 2 with data 0, so a chip that never answers does not hold up the
reads after it. They keep their values over soft resets
and return to 0 only at the power-up reset. HIST_CONTROL is configuration,
set only by the power-up reset. A write to offsets 10 to 13 and 15 answers
status 3 (status 2 while clk_sensor is in reset) and changes nothing.

The mask lists, the histograms and the actions are described in the
specification's chapter on noisy-pixel masks and hit-rate histograms.

Actions
-------

ACTION names chips in bits 15:0 and actions in bits 19:16, and each named chip
takes every named action at its first frame start or descriptor of slot
ACTION_SLOT or later, never by a running frame timer alone, as the masks
chapter of the specification gives. While RUN is clear, a chip whose mask
stage is empty takes an action at once when ACTION_SLOT is at most the slot
with which the next run begins, so a crew can commit masks and then clear and
start the histograms in separate ACTION writes before it sets RUN. A
histogram clear that comes within three passes of the histogram's sweep after
fifteen advances of the chip's generation (clears and the power-up reset)
stays pending until the sweep has made room, at most three passes after the
first of the fifteen. A pass takes 512 clk_sensor cycles in which no update or
bin read enters the histogram. The masks chapter gives the rule and shows
that no clear waits while RUN is set, except one right after such a burst. A
freeze named together with a start wins. ACTION_SLOT is configuration, set
only by the power-up reset, and an action keeps the slot that ACTION_SLOT held
when its ACTION was written. ACTION_STATUS bits 15:0 show the chips whose action has
not yet been taken. A chip counts as pending from the ACTION write on, so
the read-back in the write's reply already shows it. An ACTION write that
names a chip with an action pending is ignored as a whole and counted in bits
23:16, and an ACTION write with no chip or no action bit is ignored and not
counted. A write is answered with status 0 in either case. The count returns
to 0 at a clk_core reset, while pending actions, which live in clk_sensor,
are kept over soft resets of either domain.

An accepted ACTION reaches clk_sensor through a request and acknowledge
handshake of about 12 clk_core cycles. An ACTION write that arrives while
the one before it is still on its way waits for it and is then judged by
the rule above. When it is still waiting after 32 clk_core cycles, which
happens only while the sensor clock is stopped, it answers status 2, is not
done and is not counted. An ACTION written during a clk_sensor reset is
delivered as usual, because the action logic is reset only at power-up.

Mask window
-----------

Word w of chip c's shadow mask bank is at 0x1000 + 256 x c + w. A write is
done at once in the block RAM's clk_core port and answers status 0 with the
written value. It needs no clk_sensor handshake, so it is also done while
clk_sensor is in reset or its clock is stopped, and the engine's read-back of
the word is answered with the written value. A read goes through the
clk_sensor handshake and returns bits 31:0 of the word. While an action of
chip c is pending (ACTION_STATUS bit c), every access to its window answers
status 2 and nothing is done. A read while clk_sensor is in reset, or not
answered within 32 clk_core cycles, answers status 2 with data 0.

Histogram window
----------------

Bin b of chip c is at 0x2000 + 512 x c + b. A read goes through the clk_sensor
handshake and returns the whole bin, saturated at 0xFFFFFFFF. A write is
handled as a read and answers status 3 with the bin's value. A read while
clk_sensor is in reset, or not answered within 32 clk_core cycles, answers
status 2 with data 0.

Counter snapshot
----------------

Address 0x0200 + 32 x chip + item reads the snapshot of that counter, and
global g is at 0x0200 + 32 x (g / 4) + 28 + g mod 4 (events emitted at
0x021C, dropped 0x021D, datagrams sent 0x021E, clock switches 0x021F, spill
high-water mark 0x023C). The list of items, their widths and the snapshot
rules are in the counters chapter of the specification. The window is
read-only (status 3 on a write) and holds zeros until the first snapshot.

To read the counters the host writes 1 to COUNTER_CONTROL bit 0, polls until
bit 1 (busy) reads 0, and then reads the window. A copy takes 512 clk_core
cycles after the increment in progress.

A clk_core reset clears the live counters by a walk of 512 clk_core cycles,
during which COUNTER_CONTROL bit 0 (clearing) reads 1, and returns the
overflow bit and the spill high-water mark to 0. The snapshot memory is not
cleared, so the window keeps the last snapshot until the next one. A
snapshot requested during the walk is held (bit 1 reads 1) and copied when
the walk ends.

JTAG masters
------------

Master m's registers are at 0x0400 + 64m + offset, all in clk_core.

======  =============  ====  =====  ==================================================
Offset  Name           Acc.  Reset  Fields
======  =============  ====  =====  ==================================================
0       JTAG_CONTROL   WO    0      Bit 0 start. Accepted only when idle and the
                                    length is not zero. A start while busy is
                                    ignored and counted, a start with length 0
                                    is ignored and not counted
1       JTAG_STATUS    RO    0      0 busy, 1 done (set at the end of a run, cleared
                                    by an accepted start), 31:16 starts ignored
                                    while busy, wrapping
2       JTAG_LENGTH    RW    0      13:0 TCK cycles per run, 1 to 8,192. Larger
                                    values are stored as 8,192
3       JTAG_DIVIDER   RW    4      7:0 TCK half period in clk_core cycles. A value
                                    below 4 is stored as 4, so TCK is at most 10 MHz
4-63    Reserved                    Status 1
======  =============  ====  =====  ==================================================

Unlike the other registers, the JTAG master registers belong to the master's
logic and return to their reset values at every clk_core reset. Writes to
JTAG_LENGTH and JTAG_DIVIDER while the master is busy are not done, and the
reply (status 0) shows the unchanged value.

Busy clears, and done is set, two clk_core cycles after the clk_core edge on
which TCK falls for the last time. In those two cycles the last word is
written back and the master reads word 0 again, so a host that starts the
next run or reads the memory as soon as busy reads 0 gets every TDO bit of
the run. For example, a second start of the same length, with no vector
write in between, plays the TDO of the first run as its TDI.

Master m's vector memory is at 0x0800 + 512m + w, 512 words. The word format
is in the sensor control chapter of the specification (TDI in 15:0, replaced
by TDO as the run goes, and TMS in 31:16). The memory is RW while the master
is idle. While it is busy every access answers status 2 and is not done. The
memory holds zeros after configuration and is not cleared by any reset. A
clk_core reset in the middle of a run leaves the words already written back
with their TDO bits and the others as they were.

Where requests meet
===================

Wherever two requests can meet on one address or resource, the outcome is
fixed below, or the order is stated to be free.

Host write against a hardware update
    The host and the hardware never write the same bits. In COUNTER_CONTROL
    the host writes only the snapshot command and the hardware only the
    status bits, so both take effect in the same cycle. Registers that the
    hardware updates are read-only to the host (status 3, no change). The
    per-chip ENABLE and CHIP_ENABLE are one storage, and the later operation
    wins.

Two control clients
    Requests are executed one at a time, in the order in which they arrived
    complete at the MAC, under the session rules of the register protocol.
    A client that opens a newer session takes the port, and the other
    client's next request is rejected (result 2) and not executed. Which of
    two requests that arrive close together runs first is free, and the
    session rules then decide the outcome of each. Replies go to each
    request's own source.

Two clients and a soft reset
    After a request that writes SOFT_RESET has been answered, the engine
    takes no other request until the reset has fired, and later requests
    wait in the request FIFO. A clk_core reset flushes that FIFO, and a
    clk_rx reset loses the requests still in the MAC and the FIFO, so the
    waiting requests of either client are dropped whole without a reply and
    must be retried. After a reset of clk_sensor, clk_sdram or clk_tx the
    waiting requests are executed as soon as the reset has fired, while that
    domain is still held, and see it as the reset table gives.

Access during a domain reset
    A register whose unit is in reset answers status 2 and nothing is done.
    In this release the only such registers are the per-chip clk_sensor
    registers, the mask words as reads and the histogram bins. A mask word
    write goes into the block RAM's clk_core port and is done during a
    clk_sensor reset, and an ACTION written then is delivered, because the
    action logic is reset only at power-up. Every other register is in
    clk_core and answers normally during a reset of another domain: RESET_STATUS shows the domain held,
    SLOT_NUMBER runs on because the frame timer takes only the power-up
    reset, and SPILL_USED shows the free space that the spill buffer chapter
    gives for a clk_sdram reset. While clk_core itself is held, no request
    is taken at all and none is answered. A request with an entry that meets
    the reset at the request FIFO, or that waits there behind the SOFT_RESET
    write, is dropped whole. A frame that starts at the RGMII pins during a
    clk_rx reset is dropped whole.

Access in the first cycle after a reset ends
    A per-chip clk_sensor register, a mask word read and a histogram bin
    answer status 2 until the release has been seen in clk_core (at most 3 cycles of the unit's clock and 3
    clk_core cycles), and after that it is served and sees the unit's reset
    state. A request whose first entry reaches the request FIFO in the first
    cycle after a clk_core reset is taken and handled by the session rules as
    usual, because the session state is kept. Its operations see the
    clk_core units' reset state: JTAG masters idle with their reset values,
    MDIO idle, and the counters clearing (above). A frame that starts at the
    pins within 16 rgmii_rxc cycles after a clk_rx reset is either dropped
    whole or received, and from the 17th cycle on it is received. The other
    ports are given in the resets chapter of the specification.

JTAG start while busy
    Ignored and counted in JTAG_STATUS 31:16, including a start on the
    clk_core edge of the last TCK fall and in the two cycles after it, while
    the last word is written back. A start in the first cycle after busy
    clears is accepted and plays the memory as written back. A vector memory
    access while busy answers status 2 and is not done, and one in the first
    cycle after busy clears sees the word with its TDO bits.

MDIO command, divider and PHY reset during a frame
    A write to MDIO_COMMAND while a frame runs is ignored and counted, and a
    write to MDIO_DIVIDER is not done. A write to PHY_RESET is done at once
    and moves phy_rst_n within 2 clk_core cycles, and the frame runs on to
    its end on the wires. A read frame then returns the PHY's bits up to its
    reset and the board's pull-up after it, and sets done as usual.

Register reply during a link loss
    Replies and ARP replies are sent whether the link is up or not, and one
    sent while it is down is lost. The host's retry gets the stored reply, so
    the request is not executed twice. Data datagrams are held instead, and
    one that meets the loss is sent again under its own sequence number.

Network address write against a reply
    The reply to the request that writes DEV_MAC, DEV_IP or DEV_PORTS can
    leave with the old or the new addresses. The order is free (global
    registers above).

Clock switch during traffic
    No register access and no transfer of the data path is refused. Frames
    of the switch slot, frames of the slot before that were still arriving
    when the sensor clock paused, and frames of the next slot that began just
    after the pause become placeholders with reason 7,
    and every chip stays aligned. A per-chip clk_sensor register read, a mask word read or
    a bin read while the sensor clock is stopped (at most 1.25 us after a
    master loss) answers status 2. An ACTION written then is delivered when
    the clock returns, and its chips count as pending until they have taken
    it, so their mask windows answer status 2 meanwhile.

Counter read during an increment
    The host reads the snapshot memory and never meets an increment. A
    snapshot never splits one increment. A read while busy is free to return
    the old or the new value of an entry, and the host must wait for busy
    low.

Snapshot request while busy
    Ignored, or one more copy when it lands in the copy's last cycle. A
    request during the clearing walk after a clk_core reset is held and
    copied when the walk ends.

Snapshot request and a clk_core reset
    A request that arrives while clk_core is held never reaches the counters
    (the engine is held too) and is dropped whole. A copy that a clk_core
    reset interrupts leaves the snapshot memory partly copied, and the host
    must request a new snapshot after the reset.

Mask window access against a commit
    While chip c has an action pending, its window answers status 2 and
    nothing is done, so the host never writes a bank that is about to become
    active. Once ACTION_STATUS shows the action taken, the window addresses
    the new shadow bank.

Histogram read against an update
    A read returns the bin as it stood after some whole update, never a torn
    value. Whether an update of the same cycle is included is free. A read
    after a clear has taken effect returns 0 unless the bin was updated
    after the clear.

ACTION while an action is pending
    Ignored as a whole for every named chip, and counted in ACTION_STATUS
    23:16. HIST_CONTROL and ACTION_SLOT written while an action is pending
    do not change that action.

ACTION behind an ACTION still crossing
    Two ACTIONs for different chips can follow each other in one request.
    The second waits until the first has reached clk_sensor, each keeps its
    own ACTION_SLOT and HIST_CONTROL, and both are answered with status 0.
    Only while the sensor clock is stopped does the second answer status 2
    after 32 clk_core cycles, and it is then not done.

Mask word read after a write
    The write is in the block RAM before the read's request reaches
    clk_sensor, so a read returns the last value written to that word of the
    shadow bank, also within one request. After a commit has been taken the
    window addresses the other bank (masks chapter).

Soft reset and other operations in one request
    All operations of the request are executed in order and answered, and
    the reset then takes effect. A retry of the same request gets the stored
    reply and does not reset again.
