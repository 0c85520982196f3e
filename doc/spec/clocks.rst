Clocks
======

The design has one free-running reference, the 25 MHz board oscillator
(clk_lo), and one external clock that can fail, the 80 MHz master clock. Three
EHXPLLL make everything else. PLL_L and PLL_E run from clk_lo and never stop
while the board is powered. PLL_M runs from the master clock, and the clock
monitor can reset it. A glitch-free switch picks the sensor clocks from PLL_M
or, when the master is missing, from PLL_L. Everything downstream of the reorder buffers runs from PLL_L or
PLL_E, so a master clock loss is never seen there.

Clock list
----------

==================  ==========  =========  ==========================  ===============================
Clock               Frequency   Period     Source                      Used by
==================  ==========  =========  ==========================  ===============================
clk_lo              25 MHz      40 ns      Oscillator pin              PLL_L, PLL_E, clock monitor,
                                                                       switch sequencer, power-up
                                                                       reset
clk_master          80 MHz      12.5 ns    master_clk pin              PLL_M, monitor divider
clk_core            80 MHz      12.5 ns    PLL_L CLKOP                 Alignment, merge, spill write
                                                                       side, registers, counters,
                                                                       JTAG and MDIO masters
clk_sensor          80 MHz      12.5 ns    Switch: PLL_M CLKOP or      Lane receivers, decoders,
                                           PLL_L CLKOP                 frame timer, sensor outputs
clk_sample          160 MHz     6.25 ns    Switch: PLL_M CLKOS or      Lane IDDRX1F and gearbox
                                           PLL_L CLKOS3
clk_sdram           133.33 MHz  7.5 ns     PLL_L CLKOS                 SDRAM controller and pins
clk_sdram_out       133.33 MHz  7.5 ns     PLL_L CLKOS2, +150 deg      sdram_clk output only
clk_tx              125 MHz     8 ns       PLL_E CLKOP                 Packetizer, MAC TX, RGMII TX
clk_tx90            125 MHz     8 ns       PLL_E CLKOS, +90 degrees    RGMII TXC output only
clk_rx              125 MHz     8 ns       rgmii_rxc pin               RGMII RX, MAC RX
==================  ==========  =========  ==========================  ===============================

Note that clk_core and the local clk_sensor are the same PLL_L output. The
design still treats them as unrelated, because on the master they are.

The frequencies of this list, and those of the three PLL outputs that feed
the sensor clock switch (clk_master_sensor and clk_master_sample at 80 and
160 MHz, clk_local_sample at 160 MHz), are typed into
constraints/clock_targets.py. ``make pinplan`` checks the FREQUENCY lines of
the constraints against them, and the release and out-of-context timing
scripts check every target that nextpnr reports, so a clock constrained
slower than this list fails before its timing is judged.

PLL settings
------------

For an EHXPLLL with ``FEEDBK_PATH = "CLKOP"`` the phase detector runs at
``f_in / CLKI_DIV``, the VCO at ``f_pfd x CLKFB_DIV x CLKOP_DIV``, and each
output at ``f_vco / DIV``. Every setting is checked against these limits:
input 8 to 400 MHz, phase detector 3.125 to 400 MHz, VCO 400 to 800 MHz and
outputs 3.125 to 400 MHz. They are the limits that the Trellis ``ecppll``
calculator applies and that are quoted from the *ECP5 and ECP5-5G Family
Data Sheet* (sysCLOCK PLL timing). They have not been checked against the
data sheet itself.

=============  ==========  ========  ======  =========  =========  =========
Setting        PLL_L       Check     PLL_E   Check      PLL_M      Check
=============  ==========  ========  ======  =========  =========  =========
CLKI           25 MHz      8-400     25 MHz  8-400      80 MHz     8-400
CLKI_DIV       5                     1                  1
f_pfd          5 MHz       3.125+    25 MHz  3.125+     80 MHz     3.125+
FEEDBK_PATH    CLKOP                 CLKOP              CLKOP
CLKFB_DIV      16                    5                  1
CLKOP_DIV      10                    5                  8
f_vco          800 MHz     400-800   625     400-800    640 MHz    400-800
CLKOP          80 MHz                125                80 MHz
CLKOS_DIV      6                     5                  4
CLKOS          133.33 MHz            125                160 MHz
CLKOS2_DIV     6
CLKOS2         133.33 MHz
CLKOS3_DIV     5
CLKOS3         160 MHz
=============  ==========  ========  ======  =========  =========  =========

PLL_M alone has its reset input enabled (``PLLRST_ENA``). Its RST is
``pll_m_reset`` from the clock monitor (sensor control, PLL_M recovery),
which holds PLL_M in reset from power-up, and from six clk_lo cycles after
every switch to the local clocks, until the master has run for 64 clk_lo
cycles. PLL_L and PLL_E have their RST tied low.

PLL_L sits exactly at the top of the VCO range. It has to, because 800 MHz is
the only VCO frequency in range that divides down to 80, 160 and 133.33 MHz
(80 and 133.33 MHz alone also allow 400 MHz, which cannot make 160 MHz).

Only phase differences between outputs of one PLL matter here. An output
with ``CPHASE = DIV - 1`` and ``FPHASE = 0`` is taken as zero phase, so the
rising edges of two such outputs coincide. Each CPHASE step above that delays
an output by one VCO period and each FPHASE step by an eighth of one.

==========  ==============  ======  ======  ===================================
PLL         Output          CPHASE  FPHASE  Phase
==========  ==============  ======  ======  ===================================
PLL_L       CLKOP           9       0       Reference
PLL_L       CLKOS           5       0       0
PLL_L       CLKOS2          7       4       2.5 VCO periods, 3.125 ns, 150 deg
PLL_L       CLKOS3          4       0       0, a rising edge on every CLKOP edge
PLL_E       CLKOP           4       0       Reference
PLL_E       CLKOS           5       2       1.25 VCO periods, 2.0 ns, 90 deg
PLL_M       CLKOP           7       0       Reference
PLL_M       CLKOS           3       0       0, a rising edge on every CLKOP edge
==========  ==============  ======  ======  ===================================

The sensor pair must come out edge-aligned from both PLLs, because the lane
gearbox depends on every clk_sensor edge falling on a clk_sample edge. The
150 degree phase of the SDRAM clock comes from the SDRAM budget in the pin
plan.

Sensor clock switch
-------------------

``sensor_clock_switch`` makes the pair clk_sensor and clk_sample from PLL_M
(CLKOP and CLKOS) or from PLL_L (CLKOP and CLKOS3). Its select is
``sensor_clock_local``, which the clock monitor drives in clk_lo. The plan
used the DCSC primitive, but nextpnr-ecp5 cannot route a DCSC output, so the
switch is built in fabric and clock_gen puts each output on a global clock
through a DCCA.

Each of the four inputs has an enable of two flops on the falling edge of
that input, and each output is one gate over two clocks and two enables:

``clk_sensor = (master_80 & master_sensor_enable) | (local_80 & local_sensor_enable)``

and the same for clk_sample with the two 160 MHz inputs. An enable that
changes on the falling edge of its own clock can only cut or start that clock
while it is low, so a running clock loses no part of a pulse. A sequencer in
clk_lo registers the select, counts the cycles since it last changed and
derives every request and clear from these two. The one exception is an old
sample request, which stays on until cycle 4 only if it was already on
(see Reversals below). Counted in clk_lo cycles after
``sensor_clock_local`` changes, a switch goes as follows:

=====  ===================================================================
Cycle  Step
=====  ===================================================================
2      Old sensor request dropped. A running old clock is cut at its
       second falling edge after this.
4      Old sample request dropped
6      PLL_M reset raised, on a switch to the local clocks only (clock
       monitor)
10     Both old enables cleared asynchronously, and held cleared until the
       select changes again
11     New sample request raised
13     New sensor request raised. The first new clk_sensor edge follows
       within two and a half periods of the new clock.
=====  ===================================================================

A switch thus takes 13 clk_lo cycles and up to 31 ns, 0.55 us in all (the
unit testbench measured at most 553 ns with both inputs near 80 MHz). The sample clock stops after
the sensor clock and starts before it, so every clk_sensor rising edge falls
on a clk_sample rising edge through the switch, as the gearbox transfer
needs. The two pairs are not related, so the count of clk_sample cycles
between clk_sensor edges is disturbed once, and the gearbox then finds its
write phase again (below).

Pulse widths
~~~~~~~~~~~~

Every high and low phase of clk_sensor and clk_sample is at least the
shorter nominal half period of its two inputs, 6.25 ns and 3.125 ns, as long
as the inputs themselves keep it. With the old input running, the last old
pulse is whole, the output is then low for at least six clk_lo cycles, and
the first new pulse is whole. An old input that has stopped low is gated off
already, and the clear changes nothing at the output. An old input that has
stopped high holds its output high until the input falls or the clear comes,
which ends a high phase that began before the reset at cycle 6 and has
therefore lasted at least 160 ns. The output is then low for at least one
clk_lo cycle on clk_sample and three on clk_sensor before the first new
pulse. The unit testbench checks
every phase of both outputs against these half periods. It also reverses the
select 1 to 15 clk_lo cycles into a switch, in both directions, with PLL_M at
+100 and -100 ppm and at eight phases, running and stopped. With every input
running, each pulse must rise and fall with the same input, and where two
pulses in a row come from different inputs the output must have been low for
six clk_lo cycles between them. The top-level testbench checks the
``sensor_clk`` pins against 5 ns.

The clear is the only step that does not wait for a falling edge, so it is
also where the switch depends on PLL_M. A rising edge of an old input in the
last few nanoseconds before the clear, with its enable still on, would be
cut short. That needs a PLL_M output that toggles slower than 25 MHz, or
one that starts again while it is held in reset. The sensor control chapter
lists these assumptions with their reasons. PLL_L never stops, so a switch
back to the master finds the local enables off long before the clear.

Reversals
~~~~~~~~~

The select can change back before a switch is complete. The clock monitor
does this when PLL_M loses its lock just as the return to the master is
made, and it can then set ``sensor_clock_local`` again one clk_lo cycle after
clearing it. The sequencer starts its count again at the second change and
switches from whatever state the first switch has reached. A request that is
on is dropped as in the table, and a request that is off stays off. The
only requests ever raised are thus the new ones at cycles 11 and 13, after
the other side's enables have been cleared at cycle 10. The two enables of
an output are never on together, and a reversal keeps every pulse-width rule
above.

What the outputs do depends on how far the first switch had gone. Counted
in clk_lo cycles from the first change of the select to the second:

=========  ================================================================
Cycles     Outputs
=========  ================================================================
1 to 9     The old pair stops by cycle 4 and starts again as the new pair,
           11 and 13 cycles after the second change. The other pair never
           reaches the outputs.
10, 11     The other pair's clk_sample has started. It runs for three or
           four cycles, until cycle 4 of the reversal, while clk_sensor
           stays low.
12 on      The other pair's clk_sensor has started as well. At 12 it gives
           three or four pulses before cycle 2 of the reversal stops it.
           From 13 on the first switch is complete.
=========  ================================================================

For example, the select going back to local one clk_lo cycle after a switch
to the master leaves the master enables off. The local clk_sensor stops at
cycle 2 and the local clk_sample at cycle 3. They start again, clk_sample
first, 11 and 13 cycles after the select came back.

A reversal pauses clk_sensor and the chips' clock like any other switch, so
it must be flagged like one. The monitor steps its Gray count of switches at
each of the two changes (sensor control chapter, Flags). When clk_sensor runs
again it finds the count two steps on and makes one switch event, so the
slot's descriptors and the frames arriving at the pause are flagged under the
descriptor flag rule. A reversal 12 or more cycles after the first change
can make two events, the first in the other pair's few pulses and the second
once the new pair runs. The slot flags and the decoders' tags take them as
they take a loss soon after a return.

Reset of the switch
~~~~~~~~~~~~~~~~~~~

The switch has no reset input. It would have to act in five clock domains,
two of which may be stopped. The bitstream's initial values start it with
the select at local and every enable off, so the local pair comes up 13
clk_lo cycles after configuration, inside the power-up reset. From cycle 4
on, every request and clear is a function of the registered select and the
cycle count alone, so any other start state settles within 13 cycles of a
steady select as well: an enable left on by a stopped clock is cleared at
cycle 10, and one of a running clock drops at its falling edges. The
top-level testbench starts every register at zero, which is such a state.

Netlist
~~~~~~~

Each output must stay one LUT4 whose inputs are the two clocks and the two
second enable flops. A gate split over two LUTs could pass a glitch from a
clock that is gated off. synth_ecp5 maps each output to one LUT4, and the
enable flops and gate nets carry ``keep``. In the synthesis of the RTL of
commit d9454ce, A and B are the local and master enables of both gates. C
and D are the local and master clocks for clk_sensor (INIT 0xECA0) and the
master and local clocks for clk_sample (INIT 0xEAC0), the same function with
its clock inputs swapped. Only one input of such a LUT changes at a time in
a way that matters, because an enable changes while its clock is low or
stopped.

Clock crossings
---------------

Every pair of unrelated clocks meets only in one of the structures below.
nextpnr lists the paths between different clock nets as cross-domain paths
but does not check them, and its ``set_false_path`` has no effect, so the
crossings are not constrained in place and route. Their bounds are checked
after routing instead, from the delays of the routed design (``make
crossings``, tools/crossing_report.py), which reads the table below.

Each row is one crossing. From and To name the launching and capturing
clocks ("none" for a start without a clock, such as a pin or a PLL lock
output, and "any" for every clock). Source registers and Destination
registers name the registers at the two ends of the crossing as the RTL
names them, with ``[*]`` for any index of a bit or of a replicated instance.
A name without an index takes every bit of the register. A row claims a path
between its two clocks only when the register that the path ends at is one
of its destination registers and every register of the launching clock that
reaches that end is one of its source registers. For a held register the
destination registers are the ones that take the held value, not a
synchronizer. Any other path between two clocks fails the check, even one
inside a unit that already has a row, so every new crossing needs a row of
its own.

A name can start at any level of the routed hierarchy, so ``u_sync_run.meta``
finds ``u_concentrator.u_sync_run.meta``. A pin is named by its port and a PLL
output by its net (``pll_m_lock``). An I/O register or block RAM is named by
its cell, and a register that nextpnr packs into a pin's I/O cell takes the
pin buffer's name with ``$IOL`` added (``g_dq[0].u_dq$IOL`` holds the read
capture register of DQ 0). A clock that the clock list gives by its source pin
(clk_master, clk_rx) is found by the pin's name. Four entries are not
register names: "any" in the source column takes every register, "module
NAME" takes every register of a module, "clear NAME" takes only the
asynchronous clear input of the registers named, and "none" marks a
crossing that is specified but not yet built.

Synthesis does not keep every register's name. A flop can be known by its
own net, by a port that its net drives (``u_sync_hwm.in``), or by a flop it
was merged with (the top bit of ``write_gray`` is ``write_index[7]``), and
the check accepts any of these. A flop with no name left is placed by the
always block that it comes from: it matches a name when that block assigns
the register in a module of the instance named. The source files are read
from the checkout (``--rtl-root`` for the netlist of another commit). A flop
known only by its register's name or by its always block has lost its bit,
so it matches the name with any index.

For example, a clk_core to clk_sensor command made of a held word and a
toggle would take two rows, each naming its own flops (the names here are
only an example)::

   * - clk_core
     - clk_sensor
     - Command word
     - Held register, taken after the toggle
     - ``u_control.command``
     - ``u_control.command_sensor``
     - 12.5 ns
   * - clk_core
     - clk_sensor
     - Command toggle
     - Toggle, two-flop
     - ``u_control.command_toggle``
     - ``u_control.u_sync_command.meta``
     - 12.5 ns

The bound of a row is the largest allowed delay from a source register's
clock pin to the destination register, its setup time included. A bound
"with clock skew" also includes both clock insertion delays, because the two
clocks are related and the path is timed against a fixed edge. For a crossing
of more than one bit (a Gray index, a bus taken when two samples agree, a
held register) the same bound also applies to the skew between the bits of
one source bus: the latest arrival at the destination registers less the
earliest one must stay below it. The bits share their clock nets, so their
clock insertion cancels. For a Gray index this keeps the data-to-pointer
skew below one destination period, so that the destination never sees two
steps at once.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 16 18 18 8

   * - From
     - To
     - What crosses
     - Synchronizer
     - Source registers
     - Destination registers
     - Bound
   * - none (lane pins)
     - clk_sample
     - Lane bits, unknown phase
     - IDDRX1F in the lane's I/O cell
     - ``lane[*]``
     - ``lane[*]``
     - none
   * - clk_sample
     - clk_sensor
     - Four samples per cycle
     - Held register, 2:1 synchronous
     - ``g_lane[*].u_lane.u_gearbox.held``
     - ``g_lane[*].u_lane.u_gearbox.samples``
     - 6.25 ns with clock skew
   * - clk_sensor
     - clk_sample
     - Gearbox phase toggle
     - Two-flop
     - ``g_lane[*].u_lane.u_gearbox.sensor_toggle``
     - ``g_lane[*].u_lane.u_gearbox.u_sync_toggle.meta``
     - 6.25 ns
   * - clk_sensor
     - clk_core
     - Reorder descriptor write index
     - Gray, 8 bits, two-flop
     - ``g_chip[*].u_buffer.write_gray``,
       ``g_chip[*].u_buffer.write_index[7]``
     - ``g_chip[*].u_buffer.u_sync_write.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - Reorder data and descriptor memories
     - Dual-clock EBR, guarded by the write index
     - ``g_chip[*].u_buffer.g_slice[*].ring``,
       ``g_chip[*].u_buffer.desc_mem``
     - ``g_chip[*].u_buffer.g_slice[*].ring``,
       ``g_chip[*].u_buffer.desc_mem``
     - none
   * - clk_core
     - clk_sensor
     - Reorder descriptor read index
     - Gray, 8 bits, two-flop
     - ``g_chip[*].u_buffer.read_gray``
     - ``g_chip[*].u_buffer.u_sync_read.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - above_hwm per chip
     - Two-flop level
     - ``g_chip[*].u_buffer.above_write``
     - ``g_chip[*].u_buffer.u_sync_above.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - Per-chip status word for registers and its failed flag
     - Held register, taken after the acknowledge
     - ``u_chip_regs.answer``, ``u_chip_regs.answer_failed``
     - ``u_chip_regs.bus_rdata``, ``u_chip_regs.bus_status``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - Per-chip status acknowledge
     - Toggle, two-flop
     - ``u_chip_regs.answer_flip``
     - ``u_chip_regs.u_sync_answer.meta``
     - 12.5 ns
   * - clk_core
     - clk_sensor
     - Per-chip register read select (chip, filter flag, target and index)
     - Held register, sampled every cycle, used after the request
     - ``u_chip_regs.select_chip``, ``u_chip_regs.select_filter``,
       ``u_chip_regs.select_target``, ``u_chip_regs.select_index``
     - ``u_chip_regs.lane_term``, ``u_chip_regs.centre_term``,
       ``u_chip_regs.buffer_term``, ``u_chip_regs.filter_read_request_n``,
       ``u_chip_regs.filter_read_target``, ``u_chip_regs.filter_read_register_n``,
       ``u_chip_regs.filter_read_index``,
       ``u_chip_regs.answer_flip``, ``u_chip_regs.answer_wait``,
       ``u_chip_regs.asked``, ``u_chip_regs.answer_failed``
     - 12.5 ns
   * - clk_core
     - clk_sensor
     - Per-chip register read request
     - Toggle, two-flop
     - ``u_chip_regs.request_toggle``
     - ``u_chip_regs.u_sync_request.meta``
     - 12.5 ns
   * - clk_core
     - clk_sensor
     - ACTION chips, actions, slot and every chip's HIST_CONTROL
     - Held register, taken after the toggle
     - ``u_actions.held_chips``, ``u_actions.held_bits``,
       ``u_actions.held_slot``, ``u_actions.held_hist``
     - ``u_actions.action_new``, ``u_actions.action_bits``,
       ``g_chip[*].u_filter.chip_slot``, ``g_chip[*].u_filter.chip_mode``,
       ``g_chip[*].u_filter.chip_after``
     - 12.5 ns
   * - clk_core
     - clk_sensor
     - ACTION request
     - Toggle, two-flop
     - ``u_actions.request_toggle``
     - ``u_actions.u_sync_request.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - ACTION acknowledge
     - Toggle, two-flop
     - ``u_actions.acknowledge``
     - ``u_actions.u_sync_acknowledge.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - Each chip's action_pending and active_bank
     - Two-flop per bit, one bit of a pair changing at a time
     - ``g_chip[*].u_filter.u_mask.action_pending``,
       ``g_chip[*].u_filter.u_mask.active_bank``
     - ``u_actions.u_sync_pair.meta``
     - 12.5 ns
   * - clk_core
     - clk_sensor
     - Mask memory, written by the host in clk_core, read by the stage, the
       list scan and host reads in clk_sensor
     - Dual-clock EBR, guarded by the action handshake
     - ``g_chip[*].u_filter.u_mask.mask_memory``
     - ``g_chip[*].u_filter.u_mask.mask_memory``
     - none
   * - clk_core
     - clk_sensor
     - HWM_LINES, HWM_DESC
     - Two-flop per bit, taken when two samples agree
     - ``u_net.u_global_regs.hwm_lines``,
       ``u_net.u_global_regs.hwm_desc``
     - ``u_sync_hwm.u_sync.meta``
     - 12.5 ns
   * - clk_core
     - clk_sensor
     - RUN
     - Two-flop level
     - ``u_net.u_global_regs.run``
     - ``u_sync_run.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - Slot number
     - Two-flop per bit, taken when two samples agree
     - ``u_timer.slot_number``
     - ``u_sync_slot.u_sync.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - Slot flags record
     - Held register, taken after the toggle
     - ``u_slot_flags.record``
     - ``u_slot_flags.latest_slot``, ``u_slot_flags.flag_history``
     - 12.5 ns
   * - clk_sensor
     - clk_core
     - Slot flags record toggle
     - Toggle, two-flop
     - ``u_slot_flags.record_toggle``
     - ``u_slot_flags.u_sync_toggle.meta``
     - 12.5 ns
   * - clk_core
     - clk_sdram
     - Spill write FIFO write pointer
     - Gray FIFO
     - ``u_spill.u_write_fifo.wr_gray``
     - ``u_spill.u_write_fifo.u_sync_wr.meta``
     - 7.5 ns
   * - clk_core
     - clk_sdram
     - Spill write FIFO flush flag, write side
     - Two-flop level
     - ``u_spill.u_write_fifo.wr_held``
     - ``u_spill.u_write_fifo.u_rd_sees.meta``
     - 7.5 ns
   * - clk_sdram
     - clk_core
     - Spill write FIFO read pointer
     - Gray FIFO
     - ``u_spill.u_write_fifo.rd_gray``
     - ``u_spill.u_write_fifo.u_sync_rd.meta``
     - 7.5 ns
   * - clk_sdram
     - clk_core
     - Spill write FIFO flush flag, read side
     - Two-flop level
     - ``u_spill.u_write_fifo.rd_held``
     - ``u_spill.u_write_fifo.u_wr_sees.meta``
     - 7.5 ns
   * - clk_sdram
     - clk_tx
     - Spill read FIFO write pointer
     - Gray FIFO
     - ``u_spill.u_read_fifo.wr_gray``
     - ``u_spill.u_read_fifo.u_sync_wr.meta``
     - 7.5 ns
   * - clk_sdram
     - clk_tx
     - Spill read FIFO flush flag, write side
     - Two-flop level
     - ``u_spill.u_read_fifo.wr_held``
     - ``u_spill.u_read_fifo.u_rd_sees.meta``
     - 7.5 ns
   * - clk_tx
     - clk_sdram
     - Spill read FIFO read pointer
     - Gray FIFO
     - ``u_spill.u_read_fifo.rd_gray``
     - ``u_spill.u_read_fifo.u_sync_rd.meta``
     - 7.5 ns
   * - clk_tx
     - clk_sdram
     - Spill read FIFO flush flag, read side
     - Two-flop level
     - ``u_spill.u_read_fifo.rd_held``
     - ``u_spill.u_read_fifo.u_wr_sees.meta``
     - 7.5 ns
   * - clk_tx
     - clk_core
     - Spill release count for the free space
     - Gray, one step per cycle
     - ``u_spill.u_output.release_gray``
     - ``u_spill.u_input.u_sync_release.meta``
     - 8 ns
   * - clk_tx
     - clk_sdram
     - Spill read position
     - Held register, steady while the read FIFO flushes
     - ``u_spill.u_output.read_position``
     - ``u_spill.u_ctrl.u_sync_position.meta``
     - 7.5 ns
   * - clk_sdram
     - clk_core
     - Spill committed write pointer after a flush
     - Held register, qualifying level
     - ``u_spill.u_ctrl.commit_ptr``
     - ``u_spill.u_input.u_sync_commit.meta``
     - 7.5 ns
   * - clk_sdram
     - clk_core
     - Spill rebase level that qualifies the pointer
     - Two-flop level
     - ``u_spill.u_ctrl.write_rebased``
     - ``u_spill.u_input.u_sync_rebased.meta``
     - 7.5 ns
   * - none (DQ pins)
     - clk_sdram
     - SDRAM read data
     - Capture registers in the I/O cells (pin plan budget)
     - ``sdram_dq_in[*]``
     - ``g_dq[*].u_dq$IOL``
     - none
   * - none (RGMII receive pins)
     - clk_rx
     - Receive data and control
     - IDDRX1F in the pin's I/O cell, clocked by rgmii_rxc
     - ``rgmii_rxd[*]``, ``rgmii_rx_ctl``
     - ``rgmii_rxd[*]``, ``rgmii_rx_ctl``
     - none
   * - clk_rx
     - clk_core
     - Register request FIFO write pointer
     - Gray FIFO
     - ``u_net.u_request_fifo.wr_gray``
     - ``u_net.u_request_fifo.u_sync_wr.meta``
     - 8 ns
   * - clk_core
     - clk_rx
     - Register request FIFO read pointer
     - Gray FIFO
     - ``u_net.u_request_fifo.rd_gray``
     - ``u_net.u_request_fifo.u_sync_rd.meta``
     - 8 ns
   * - clk_core
     - clk_tx
     - Register reply FIFO write pointer
     - Gray FIFO
     - ``u_net.u_reply_fifo.wr_gray``
     - ``u_net.u_reply_fifo.u_sync_wr.meta``
     - 8 ns
   * - clk_tx
     - clk_core
     - Register reply FIFO read pointer
     - Gray FIFO
     - ``u_net.u_reply_fifo.rd_gray``
     - ``u_net.u_reply_fifo.u_sync_rd.meta``
     - 8 ns
   * - clk_tx
     - clk_core
     - Reply sent, datagram sent
     - Toggle
     - ``u_datagram_pulse.toggle_src``
     - ``u_datagram_pulse.u_sync.meta``
     - 8 ns
   * - clk_rx
     - clk_tx
     - ARP request FIFO write pointer
     - Gray FIFO
     - ``u_net.u_arp_fifo.wr_gray``
     - ``u_net.u_arp_fifo.u_sync_wr.meta``
     - 8 ns
   * - clk_tx
     - clk_rx
     - ARP request FIFO read pointer
     - Gray FIFO
     - ``u_net.u_arp_fifo.rd_gray``
     - ``u_net.u_arp_fifo.u_sync_rd.meta``
     - 8 ns
   * - clk_core
     - clk_tx, clk_rx
     - Network address registers
     - Held register, four-phase handshake
     - ``u_net.u_tx_config.hold``, ``u_net.u_rx_config.hold``
     - ``u_net.u_tx_config.dst_data``, ``u_net.u_rx_config.dst_data``
     - 8 ns
   * - clk_core
     - clk_tx, clk_rx
     - Network address handshake acknowledge
     - Two-flop
     - ``u_net.u_tx_config.acknowledge``,
       ``u_net.u_rx_config.acknowledge``
     - ``u_net.u_tx_config.u_sync_acknowledge.meta``,
       ``u_net.u_rx_config.u_sync_acknowledge.meta``
     - 8 ns
   * - clk_tx, clk_rx
     - clk_core
     - Network address handshake request
     - Two-flop
     - ``u_net.u_tx_config.request``, ``u_net.u_rx_config.request``
     - ``u_net.u_tx_config.u_sync_request.meta``,
       ``u_net.u_rx_config.u_sync_request.meta``
     - 8 ns
   * - clk_rx
     - clk_core
     - Receive counter events
     - Toggle
     - ``u_net.g_count[*].u_count.toggle_src``
     - ``u_net.g_count[*].u_count.u_sync.meta``
     - 8 ns
   * - clk_rx
     - clk_tx
     - In-band link verdict and RXC beat
     - Two-flop
     - ``u_net.u_link.status_good``, ``u_net.u_link.beat``
     - ``u_net.u_link.u_sync_rx.meta``
     - 8 ns
   * - clk_tx, clk_rx
     - clk_core
     - Link state and in-band nibble for LINK_STATUS
     - Two-flop
     - ``u_net.u_link.link_up``, ``u_net.u_link.rxc_running``,
       ``u_net.u_link.status``
     - ``u_net.u_global_regs.u_sync_link.meta``
     - 8 ns
   * - clk_tx
     - clk_core
     - Link loss events
     - Toggle
     - ``u_net.u_link_pulse.toggle_src``
     - ``u_net.u_link_pulse.u_sync.meta``
     - 8 ns
   * - clk_sensor, clk_sdram, clk_tx, clk_rx
     - clk_core
     - Domain reset levels for the status register
     - Two-flop level
     - ``rst_sensor``, ``rst_sdram``, ``rst_tx``, ``rst_rx``
     - ``u_sync_resets.meta``
     - 7.5 ns
   * - clk_master
     - clk_lo
     - Master clock divided by 8
     - Two-flop
     - ``u_monitor.master_toggle``
     - ``u_monitor.u_sync.meta``
     - 12.5 ns
   * - clk_sensor
     - clk_lo
     - Slot start event, timer running
     - Toggle, two-flop level
     - ``u_monitor.slot_toggle``, ``u_timer.timer_running``
     - ``u_monitor.u_sync.meta``
     - 12.5 ns
   * - clk_lo
     - clk_sensor
     - local_clock level, clock switch event
     - Two-flop, Gray count stepping at most once per clk_lo cycle
     - ``u_monitor.select_local``, ``u_monitor.switch_delay``
     - ``u_sync_switch.meta``
     - 12.5 ns
   * - clk_lo
     - clk_core
     - Monitor status bits
     - Two-flop
     - ``u_monitor.select_local``, ``u_monitor.master_qualified``
     - ``u_net.u_global_regs.u_sync_status.meta``
     - 12.5 ns
   * - clk_lo
     - clk_core
     - Clock switch count event
     - Gray count
     - ``u_monitor.switch_delay``
     - ``u_sync_switch_core.meta``
     - 12.5 ns
   * - clk_lo
     - clk_master_sensor, clk_core, clk_master_sample, clk_local_sample
     - Sensor clock switch enable requests
     - Two-flop on the falling edge of each switch input
     - ``u_clocks.u_switch.master_sensor_request``,
       ``u_clocks.u_switch.local_sensor_request``,
       ``u_clocks.u_switch.master_sample_request``,
       ``u_clocks.u_switch.local_sample_request``
     - ``u_clocks.u_switch.master_sensor_enable``,
       ``u_clocks.u_switch.local_sensor_enable``,
       ``u_clocks.u_switch.master_sample_enable``,
       ``u_clocks.u_switch.local_sample_enable``
     - 6.25 ns
   * - clk_lo
     - clk_master_sensor, clk_core, clk_master_sample, clk_local_sample
     - Sensor clock switch enable clears
     - Asynchronous clear, only of an enable already off or of a stopped
       clock
     - ``u_clocks.u_switch.master_clear``,
       ``u_clocks.u_switch.local_clear``
     - clear ``u_clocks.u_switch.master_sensor_enable``, clear
       ``u_clocks.u_switch.local_sensor_enable``, clear
       ``u_clocks.u_switch.master_sample_enable``, clear
       ``u_clocks.u_switch.local_sample_enable``
     - none
   * - clk_lo
     - none (PLL_M)
     - pll_m_reset
     - PLL RST input
     - ``u_monitor.pll_m_reset``
     - ``u_clocks.u_pll_master``
     - none
   * - none (PLL LOCK outputs)
     - clk_lo, clk_core
     - pll_l_lock, pll_e_lock, pll_m_lock
     - Two-flop
     - ``pll_l_lock``, ``pll_e_lock``, ``pll_m_lock``
     - ``u_monitor.u_sync.meta``,
       ``u_net.u_global_regs.u_sync_status.meta``
     - none
   * - none (jtag_tdo, phy_mdio pins)
     - clk_core
     - Chain and MDIO inputs
     - Two-flop
     - ``jtag_tdo[*]``, ``phy_mdio``
     - ``g_jtag[*].u_jtag.u_sync_tdo.meta``, ``u_mdio.u_sync_mdio.meta``
     - none
   * - none (reset_btn_n pin)
     - clk_lo
     - Reset button
     - Two-flop
     - ``reset_btn_n``
     - ``u_resets.u_sync_button.meta``
     - none
   * - any
     - any
     - Reset assertion, soft resets and the partner resets of the
       dual-clock FIFOs and reorder buffers
     - reset_sync, asynchronous assertion, release on the destination
       clock
     - any
     - module ``reset_sync``
     - none

Signals without a source clock (PLL lock, pins, reset requests) need no
delay bound. Neither does a dual-clock memory: no path runs through it
between its clocks, and its data are written at least one source cycle before
the index that makes them readable crosses. Every other bound here is the
shorter period of the pair, and a held register is loaded at least two
destination cycles after its data last changed, so the same bound covers it
with room to spare. A row whose destination is "none" is specified but not
built, so the check fails on it until it is.

The per-chip read select (chip, filter flag, target and index) is a held
register that its destination samples on every clk_sensor edge, not once per
handshake. It changes only together with the request toggle and then stays
until the acknowledge has come back. A word picked in chip_regs is taken five
clk_sensor cycles after the toggle is seen, three register stages behind the
source registers that sample the select together with their data, so it uses
a sample of the select taken two cycles after the toggle was seen and never
one caught during the change. A filter read sends its request to the chip on
the edge after the toggle is seen, together with the sampled target and
index, and the select was launched at least one clk_sensor period before that
edge. The chip's answer is zero outside its read_done cycle and joins the
chip terms in the same OR stages.

The select also changes without a toggle once, when a power-up reset (the
button, or a loss of PLL_L or PLL_E lock) clears it to chip 0, word 0 in the
middle of a run. This is safe without a change to the RTL. The clk_core and
clk_sensor power-up resets are both asserted asynchronously by the same
request, so at the moment the select changes, the request toggle, its
synchronizer, ``answer_flip`` and the answer counter are cleared as well.
With the toggle and its sighting both at zero no answer is due, no filter
read is requested, and the answer register, the only one that carries the
sampled select out of the clk_sensor side, is not loaded. A metastable sample
in the source registers (``lane_term``, ``centre_term``, ``buffer_term``)
settles within a cycle and leaves ``chip_term`` and ``quad`` three cycles
later. The next answer needs a new toggle, which comes only after both resets
have ended, and it then uses a select sampled at least two cycles after the
toggle was seen, as above, when the select has been steady since the reset
began. Configuration itself starts the select at its reset value, so the
first power-up reset changes nothing.

A mask word is written only into the shadow bank, and only while the chip's
Gray pair, as the action unit sees it in clk_core, shows no action pending
and no ACTION of the host side is on its way. The stage and the list scan read
the other bank, or the shadow bank after a commit has made the chip pending,
so the two ports of the mask memory never meet on one word. The pair changes
one bit at a time, and its first change, to pending, falls inside the ACTION
handshake: the action unit sends the acknowledge four clk_sensor cycles after
the pulse to the chips, two cycles after the chip raises action_pending, and
holds the chips blocked for one more clk_core cycle after the acknowledge is
seen, for a pending bit that resolved a cycle later in its synchronizer. A
bank switch and the fall of action_pending are at least two clk_sensor cycles
apart, so the blocked state ends only once clk_core sees the new bank.

The check also fails on a path between two clocks that no row names, and on a
reset from another domain that reaches any register other than a reset_sync
chain, because such a reset would be released without a synchronizer. The
partner resets of async_fifo and of the reorder buffers go through a
reset_sync in each domain (the OR of both sides' resets), so they pass this
rule.

The enable clears of the sensor clock switch are the one exception, and their
row claims them as ``clear u_clocks.u_switch.local_sensor_enable`` and so on,
which names the registers whose asynchronous clear input comes from clk_lo.
Such a row claims nothing else, and a path row never claims a clear. A clear is released only
when the select changes again, while the enable's request is still low, so
both enable flops then hold the value they are cleared to, and a release next
to their clock edge cannot change them.

A PLL input is an endpoint without a clock ("none" in To). nextpnr routes the
net to it, and the SDF gives that route, but nextpnr has no timing check at
the pin, so the row has no bound and the check only finds the path. The
``pll_m_reset`` row thus fails when the register or its connection to RST is
missing. A PLL input and a named clear must also come straight from a
register, with no logic between, because a glitch there resets the PLL or
cuts a running clock at once.

A Gray-coded value must move by at most one step per source cycle. The
reorder buffer keeps to this by releasing one descriptor at a time, drops
included. The spill buffer does the same with the count of released words
that gives its free space: a commit that frees a whole event is walked
forward one step per cycle, and only the walking count crosses.

Two clocks drive nothing but an output cell, so nothing crosses there. The
RGMII TXC output is an ODDRX1F on clk_tx90 and the SDRAM clock an ODDRX1F on
clk_sdram_out, each with constant inputs.

Lane gearbox transfer
---------------------

Each lane's IDDRX1F gives two samples per clk_sample cycle, and clk_sensor
needs four per cycle. The two clocks come from the same PLL output pair, so
every clk_sensor edge falls on a clk_sample edge and the transfer between
them is synchronous. The gearbox collects two clk_sample cycles' worth and
writes them into a held register once every other clk_sample cycle, at the
end of the clk_sample cycle that starts on a clk_sensor edge. The write thus
lands on the clk_sample edge in the middle of the clk_sensor period, and
clk_sensor takes the register on its next edge, half a clk_sensor period
later, while the next write comes half a period after that.

The gearbox finds the middle edges from a register in clk_sensor that toggles
every cycle, seen in clk_sample through a two-flop synchronizer. It keeps its
own write phase and moves it by one clk_sample cycle only after four sightings
in a row disagree with it, and a move never writes in two consecutive
cycles. After a reset of either domain the write phase can be wrong for up
to about eight clk_sample cycles, and the samples of those cycles can be lost
or repeated. After a clock switch, when three clk_sample cycles have passed
without a sighting, the first sighting sets the write phase at once, so at
most one capture comes from the old phase.

Which edge a lane writes on is decided by its synchronizer. When the
clk_sample net reaches the synchronizer later than the toggle's change, by
more than the hold time, the change is taken on the clk_sample edge that
coincides with the clk_sensor edge that launched it, one edge early. The
gearbox then writes on the edges that coincide with clk_sensor, and each
write is taken by the clk_sensor edge one full period later. Some
placements do this on every lane of one PLL pair or of both. Such a write is
safe when it reaches the capture flops after the clk_sensor edge it
coincides with (hold) and before the next one (setup). The same late
clk_sample that takes the toggle early also delays the write, so the hold
margin of an early lane is about the clock skew plus the held register's
clock-to-output and route. The routed check below measures it rather than
relying on this.

``make hold`` times the transfer in the routed design (tools/gearbox_timing.py)
lane by lane, for each PLL pair (PLL_M and PLL_L) and over both corners:

1. The window in which the toggle's change can be taken is its earliest
   arrival at the synchronizer less the hold time to its latest arrival
   plus the setup time, both against the clk_sample edge that coincides
   with the launching clk_sensor edge. Every clk_sample edge inside that
   window, and the first one after it, can take the change, and the write
   follows one clk_sensor period later. So a lane writes on the middle
   edges, on the coincident edges, or on either when an edge lies inside
   the window.
2. For each edge it can write on, the changes of all bits of the held
   register must reach the capture flops between two consecutive clk_sensor
   edges, their earliest arrival less the hold time after one edge and their
   latest arrival plus the setup time before the next. The report gives
   these two margins and the time from the write to the edge that takes it
   (6.25 ns for a middle write, 12.5 ns for a coincident one).

A lane fails when the two ends of its write straddle a clk_sensor edge,
because the capture then takes some bits from one write and some from the
next. ``--both-edges`` times every lane on both edges regardless of its
toggle, which shows how much skew the placement leaves before a lane that
moves its write edge would fail.

``make hold`` also keeps the older per-clock check of the held register at
the middle edge (``--offset`` in the Makefile), and ``make crossings`` times
the four samples row against 6.25 ns with clock skew, which is the setup of
a middle write.

Its logic is covered in three ways:

* The gearbox carries a simulation check that the held register is never
  written on a clk_sample edge that is also a clk_sensor edge, except in the
  cycles after a clock switch before the write phase has moved. It must be
  active in the lane receiver testbench and in every top-level case, where
  both clocks rise in the same time step and the toggle is taken on time.
* The gearbox unit testbench also runs clk_sample up to 1.3 ns behind
  clk_sensor, so that the toggle is taken early and every write lands on a
  clk_sensor edge, and 1 ns ahead of it, with clock switches in both. It
  checks that each clk_sensor cycle carries the next four samples and that
  the writes land on the edge expected.
* The gearbox alone must also be proved with sby in multiclock mode for the
  same property, with clk_sample and clk_sensor modelled as a 2:1 pair that
  starts at either phase.
