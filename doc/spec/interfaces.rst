Unit interfaces
===============

All units are Verilog-2005 modules in rtl/, one module per file named after
the module. Resets are active high, asserted asynchronously and released
synchronously to the unit's clock (``rst_<domain>``). Valid/ready pairs
transfer when both are high on a rising edge.

lane_rx (one per lane)
----------------------

Parameters ``SLOT_WORDS`` (576), ``MAX_LEN`` (570).

================  =====  ==========  ========================================
Port              Dir    Clock       Meaning
================  =====  ==========  ========================================
clk_sample        in                 160 MHz, 2x clk_sensor, same source
clk_sensor        in                 80 MHz
rst_sample        in     clk_sample
rst_sensor        in     clk_sensor
sample_in[1:0]    in     clk_sample  IDDRX1F outputs, bit 0 the earlier
word_valid        out    clk_sensor  One word
word[15:0]        out    clk_sensor  Word at the lock phase, LSB first order
locked            out    clk_sensor  Confirmed, alive or stale lock
relock            out    clk_sensor  With word_valid: this header word starts
                                     a provisional lock
phase[1:0]        out    clk_sensor  Chosen sample position, for status
================  =====  ==========  ========================================

frame_decoder (one per chip)
----------------------------

Parameters ``SLOT_CYCLES``, ``MAX_LEN``.

======================  ===  ==========  ==================================
Port                    Dir  Clock       Meaning
======================  ===  ==========  ==================================
clk_sensor, rst_sensor  in
d0_*, d1_*              in   clk_sensor  word_valid, word, locked, relock of
                                         each lane
slot_number[31:0]       in   clk_sensor  From the frame timer
slot_cycle[13:0]        in   clk_sensor  0 to SLOT_CYCLES-1
timer_running           in   clk_sensor  Frame timer is counting
clock_switch            in   clk_sensor  One-cycle pulse at each sensor clock switch
local_clock             in   clk_sensor  Level for the current slot
frame_start             out  clk_sensor  Pulse before the first data word
data_valid              out  clk_sensor  One data word d[i]
data_word[15:0]         out  clk_sensor
commit                  out  clk_sensor  Pulse, descriptor fields valid
commit_desc[127:0]      out  clk_sensor  Descriptor, start_line left zero
======================  ===  ==========  ==================================

reorder_buffer (one per chip)
-----------------------------

Write side in clk_sensor takes the decoder outputs above. Read side in
clk_core:

=====================  ===  ==========  ===================================
Port                   Dir  Clock       Meaning
=====================  ===  ==========  ===================================
commit_removed[12:0]   in   clk_sensor  Pixels removed by the mask, valid
                                        with commit
hwm_lines[10:0]        in   clk_sensor  High-water mark, lines
hwm_desc[6:0]          in   clk_sensor  High-water mark, descriptors
head_valid             out  clk_core    A descriptor is available
head_desc[127:0]       out  clk_core    Head descriptor, start_line filled
head_removed[12:0]     out  clk_core    Removed pixels of the head, 0 for a
                                        Frame stored as Truncated
head_release           in   clk_core    Pulse: free the head and its lines
line_addr[10:0]        in   clk_core    Data line to read
line_read              in   clk_core    Read strobe
line_data[63:0]        out  clk_core    Two cycles after line_read
above_hwm              out  clk_core    Synchronized level
lines_used[10:0],      out  clk_sensor  Lines and descriptors in use, as
desc_used[7:0]                          the high-water mark compares them
=====================  ===  ==========  ===================================

pixel_filter (one per chip)
---------------------------

Sits between the frame decoder and the reorder buffer and holds the chip's
mask stage (pixel_mask) and histogram (hit_histogram), whose ports are
given in the masks chapter. The decoder side (``in_*``, ``in_ready``) and
the buffer side (``frame_start`` to ``commit_removed``) are those of the
mask stage. The wrapper adds:

=====================  ===  ==========  ===================================
Port                   Dir  Clock       Meaning
=====================  ===  ==========  ===================================
rst_early              in   clk_sensor  Stage before the last of the
                                        clk_sensor reset, as the decoder's
rst_power              in   clk_sensor  Power-up reset
action_new             in   clk_sensor  Pulse, an ACTION names this chip
action_bits[3:0]       in   clk_sensor  Commit, clear, start, freeze
action_slot[31:0]      in   clk_core    Slot S of that ACTION, held over
                                        the pulse
action_hist[2:0]       in   clk_core    HIST_CONTROL of the chip at that
                                        ACTION, held over the pulse
action_pending,        out  clk_sensor  The mask's Gray pair, crossed by the
active_bank                             action unit
host_write             in   clk_core    Pulse, write one mask word
host_write_addr[8:0]   in   clk_core    Bank and word
host_write_data[31:0]  in   clk_core
read_request_n         in   clk_sensor  Pulse low, one host read
read_target[1:0]       in   clk_sensor  0 register, 1 mask word, 2 bin
read_register_n[4:0]   in   clk_sensor  One line low for a register read,
                                        offsets 10, 11, 12, 13 and 15 from
                                        bit 0 up, all high otherwise
read_index[8:0]        in   clk_sensor  Word or bin
read_done              out  clk_sensor  Pulse, the answer
read_data[31:0]        out  clk_sensor  The answer with read_done, zero in
                                        every other cycle
=====================  ===  ==========  ===================================

A register read is answered on the second cycle after its request, a mask
word on the cycle after the mask answers, and a bin in the cycle the
histogram answers. The wrapper takes the slot and HIST_CONTROL of each action
from the action unit's clk_core registers with the pulse, which comes after
the request toggle has crossed, and passes the action to the mask one cycle
later, so both are steady when the mask sees it. Mask words pass one more
clk_core register on the way to the block RAM.

action_unit (one)
-----------------

Holds ACTION_SLOT, ACTION and ACTION_STATUS on the register bus (clk_core)
and delivers every accepted ACTION to its chips in clk_sensor.

=====================  ===  ==========  ===================================
Port                   Dir  Clock       Meaning
=====================  ===  ==========  ===================================
bus_*                  in,  clk_core    Register bus, index 0 to 2 for
                       out              0x0050 to 0x0052
hist_control[47:0]     in   clk_core    HIST_CONTROL of every chip
window_blocked[15:0]   out  clk_core    Chips pending or with an ACTION on
                                        its way (ACTION_STATUS 15:0)
shadow_bank[15:0]      out  clk_core    Bank the host writes, per chip
action_pending[15:0],  in   clk_sensor  Each chip's Gray pair
active_bank[15:0]
action_new[15:0]       out  clk_sensor  One pulse per named chip
action_bits[3:0]       out  clk_sensor  Held from the pulse to the next
                                        ACTION
action_slot[31:0],     out  clk_core    Held from before the request
action_hist[47:0]                       toggles until the acknowledge is
                                        back, taken by the chips with
                                        their pulse
=====================  ===  ==========  ===================================

align_merge (one)
-----------------

Reads the 16 buffers through the ports above (bused as 16-wide vectors) and
writes events to the spill buffer, all in clk_core:

=====================  ===  ===========================================
Port                   Dir  Meaning
=====================  ===  ===========================================
chip_enable[15:0]      in   Register
spill_free[23:0]       in   Free words in the spill buffer
ev_valid               out
ev_ready               in   Spill buffer accepts a word
ev_data[63:0]          out
ev_last                out  Last word of an event
event_done             out  Pulse per emitted event
event_dropped          out  Pulse per event dropped by the emit-or-drop rule
chip_reason[63:0]      out  4-bit reason per chip, valid with
                            event_done or event_dropped
chip_kind[31:0],       out  Kind, flags 5:2 and status word of each
chip_flags[63:0],           chip's classified descriptor, valid with
chip_status[511:0]          event_done or event_dropped
record_*               out  One record per chip as it is classified,
                            for the per-chip registers (fields and
                            their bits in ``align_array``'s
                            ``record_data[180:0]`` in the alignment
                            chapter, counter outputs)
=====================  ===  ===========================================

spill_buffer (one)
------------------

=====================  ===  ==========  ===================================
Port                   Dir  Clock       Meaning
=====================  ===  ==========  ===================================
ev_*                   in   clk_core    Words from align_merge
spill_free[23:0]       out  clk_core    Free words, crossed in Gray code
rd_valid, rd_data      out  clk_tx      64-bit event words in order
rd_ready               in   clk_tx
rd_commit              in   clk_tx      Pulse: the event read so far is
                                        fully sent, its space may be reused
sdram_*                     clk_sdram   Device pins (through the top level)
=====================  ===  ==========  ===================================

A clk_core reset discards a partly written event. A clk_tx reset rewinds the
read side to the start of the first event not committed, so output resumes
at the start of a whole event.

packetizer, mac_tx, rgmii_tx (clk_tx); rgmii_rx, mac_rx (clk_rx); reg_engine
(clk_core)
----------------------------------------------------------------------------

The packetizer reads ``rd_*``, pulses ``rd_commit`` after an event's last
datagram has left the MAC, and sends register and ARP replies between data
datagrams with priority. MAC frames pass as bytes with valid, last and
ready. Register requests reach reg_engine through an asynchronous FIFO as
whole UDP payloads with the source MAC, IP and port, and replies return the
same way.

Register bus (clk_core)
-----------------------

=====================  ===  ===========================================
Port                   Dir  Meaning
=====================  ===  ===========================================
bus_req                out  Pulse, one access
bus_write              out
bus_addr[15:0]         out  Register address
bus_wdata[31:0]        out
bus_ack                in   Pulse, access done, within 64 cycles
bus_rdata[31:0]        in
bus_status[1:0]        in   0 OK, 1 no such register, 2 unit in reset,
                            3 read-only
=====================  ===  ===========================================

Register map windows
--------------------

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

Global registers used by the data path:

=======  ============  ====  ============  ================================
Address  Name          Acc.  Reset         Fields
=======  ============  ====  ============  ================================
0x0000   ID            RO    0x0DA00101    Design identity and version 1.1
0x0002   SCRATCH       RW    0
0x0003   SOFT_RESET    WO    0             Write 1 to reset a domain: bit 0
                                           clk_core, 1 clk_sensor, 2
                                           clk_sdram, 3 clk_tx, 4 clk_rx
0x0004   STATUS        RO                  0 PLL_L lock, 1 PLL_E lock, 2
                                           PLL_M lock, 3 master qualified,
                                           4 local clock selected, 5 run
0x0005   RUN           RW    0             Bit 0 run (frame timer)
0x0006   CHIP_ENABLE   RW    0x0000FFFF    One bit per chip
0x0007   HWM_LINES     RW    1200
0x0008   HWM_DESC      RW    2   
0x0010   DEV_MAC_HI    RW    0x000002DA    MAC bytes 0 and 1 in 15:0
0x0011   DEV_MAC_LO    RW    0x0C000001    MAC bytes 2 to 5
0x0012   DEV_IP        RW    0xC0A80A02    192.168.10.2
0x0013   DEV_PORTS     RW    0x13891388    31:16 control 5001, 15:0
                                           data source 5000
0x0014   HOST_MAC_HI   RW    0x0000FFFF
0x0015   HOST_MAC_LO   RW    0xFFFFFFFF
0x0016   HOST_IP       RW    0xC0A80A01    192.168.10.1
0x0017   HOST_PORT     RW    0x00001388    15:0 data port 5000
=======  ============  ====  ============  ================================

Top-level ports
---------------

=======================  ====  ===========================================
Port                     Dir   Use
=======================  ====  ===========================================
clk_lo                   in    25 MHz oscillator
master_clk               in    Master clock, LVDS
lane[31:0]               in    Lane 2c is chip c's D0, 2c+1 its D1, LVDS
sensor_clk[1:0]          out   Sensor clock, 0 left, 1 right side, LVDS
sensor_start[1:0]        out   Start, 0 left, 1 right side, LVDS
sdram_clk                out   SDRAM clock
sdram_cke, sdram_cs_n    out
sdram_ras_n              out
sdram_cas_n              out
sdram_we_n               out
sdram_ba[1:0]            out
sdram_a[12:0]            out
sdram_dqm[3:0]           out
sdram_dq[31:0]           io   
rgmii_txc, rgmii_tx_ctl  out
rgmii_txd[3:0]           out
rgmii_rxc, rgmii_rx_ctl  in
rgmii_rxd[3:0]           in
phy_mdc                  out
phy_mdio                 io   
phy_rst_n                out
jtag_tck/tms/tdi[3:0]    out   Four chains
jtag_tdo[3:0]            in
reset_btn_n              in    Board reset button
led[3:0]                 out   Status LEDs
=======================  ====  ===========================================

Differential ports are declared by their true pin only, with an LVDS
I/O type in the constraints.

The top level ``concentrator_top`` holds only the clock generator
(``clock_gen``: three EHXPLLL and the sensor clock switch) and ``concentrator``, which holds
everything else, I/O cells included. ``concentrator`` has the board ports
above except ``clk_lo`` and ``master_clk``, plus these clock ports, so a
testbench can drive the clocks directly:

=====================  ===  ================================================
Port                   Dir  Meaning
=====================  ===  ================================================
clk_lo                 in   25 MHz, buffered pin
clk_master             in   Master clock, buffered pin (for the monitor)
clk_core               in   80 MHz, PLL_L
clk_sdram              in   133.33 MHz, PLL_L
clk_sdram_out          in   133.33 MHz, PLL_L, 150 degrees later, for sdram_clk
clk_tx                 in   125 MHz, PLL_E
clk_tx90               in   125 MHz, PLL_E, 90 degrees later
clk_sensor             in   80 MHz, switch output
clk_sample             in   160 MHz, switch output
pll_l_lock             in
pll_e_lock             in
pll_m_lock             in
sensor_clock_local     out  Select the local clocks in the sensor clock switch
pll_m_reset            out  PLL_M RST, from the clock monitor (clk_lo)
=====================  ===  ================================================

The rgmii_rxc pin is used as clk_rx inside ``concentrator``.
