Verification data flow
======================

The top-level testbench runs a case in three steps. The model turns the case
into stimulus and expectations, the Verilator harness runs the design on the
stimulus and captures what leaves the RGMII port, and a checker compares the
capture with the model bit for bit.

::

   tests/cases/NAME.json
     -> python3 -m model.gen tests/cases/NAME.json build/sim/NAME
        (lanes.bin, harness.json, expected_events.bin)
     -> build/sim/tb/Vtb_top build/sim/NAME   (capture.bin, replies.bin)
     -> python3 -m model.check tests/cases/NAME.json build/sim/NAME

Case file
---------

A case is a JSON object. Every key except ``config`` and ``slots`` has a
default.

==================  ======================================================
Key                 Meaning
==================  ======================================================
config              ``short`` (1,024-cycle slots) or ``full`` (9,216)
slots               Slots to run after the start pulse
seed                Seed for hit data
chips               List of 16 objects: ``latency`` (cycles from start to
                    the first header bit), ``gap`` (zero, one, toggle,
                    toggle_b), ``occupancy`` (0 to 1, mean fraction of the
                    maximum length), ``occupancy_steps`` (``[frame,
                    occupancy]`` pairs in frame order, each taking over
                    from that frame on), ``counter_start``
lanes               List of 32 objects: ``delay_ps``, ``drift_ps_per_ms``
clocks              ``master_ppm``, ``lo_ppm``, ``phy_ppm``
faults              List of faults, below
resets              List of ``{domain, at_ns, cycles}``, domain one of
                    core, sensor, sdram, tx, rx
registers           List of ``{at_ns, src_ip, src_port, src_mac, session,
                    sequence, open, ops}`` requests, ops as
                    ``[address, opcode, data]``, and ``expect_data``
                    (``[operation index, value]`` pairs) for reads whose
                    value the case itself fixes
uplink_pause_ns     List of ``[from, to]`` intervals in which the PHY model
                    holds its link down (frames on the wire then are lost)
pause_rxc           ``running`` (default) or ``stopped``: whether RXC
                    keeps running through the pauses
==================  ======================================================

Faults, all times in the chip's sensor clock cycles (bits) from the start:

=================  ========================================================
Type               Fields and effect
=================  ========================================================
counter_jump       chip, frame, delta: counters from that frame on are
                   shifted by delta
counter_flip       chip, frame, bit: that one frame's counter has the bit
                   inverted
truncate           chip, frame, words: the frame stops after that many
                   words on both lanes, then gap until the next header
lane_dead          lane, from_bit, to_bit, level: constant level
chip_stuck         chip, from_bit, to_bit, level: both lanes constant
restart            chip, bit, counter: the chip stops at that bit and
                   starts a new frame sequence with that counter, its first
                   header starting at that bit
master_loss        from_ns, to_ns, lock_ns: master clock absent, then
                   PLL_M locks lock_ns after it returns. Optional
                   pll_output (PLL_M's outputs during the loss) and
                   reverse_ns (the master goes again that long after the
                   return to it, for the rest of the run)
=================  ========================================================

Files
-----

``lanes.bin`` holds the bits every lane drives. It starts with the ASCII
magic ``LANE``, then little-endian u32 version (1), lane count (32) and bit
count. Each lane follows as ``ceil(bits/8)`` bytes, bit i in byte i/8 at
position i%8. Bit i is what the chip drives during the i-th cycle of the
sensor clock it receives, counted from the first rising edge at which it
sees the start input high. With RUN restarts the file holds each run's bits
one after the other, and harness.json gives where each later run begins.

``harness.json`` carries everything else the harness needs: clocks, lane
delays, master loss, resets, register requests as raw UDP payload bytes in
hex with their time and addresses, and the run length in ns.

``expected_events.bin`` holds the model's event for every slot that the run
closes, in slot order. Each record is a u32 slot number, a u32 word count and
the event's 64-bit words. The drop count field is zero there, because drops
depend on timing; the checker takes it from the gaps it sees.

``capture.bin`` holds every frame the PHY model received on RGMII TX. Each
record is a u64 time in ps, a u32 byte count and the frame from the
destination MAC through the FCS. ``replies.bin`` is the subset addressed to
the register client, in the same format.

Checks
------

The checker passes a run only if all of these hold:

* Every frame has a correct preamble, SFD, FCS, at least 12 bytes of gap
  before it (checked by the harness), and correct Ethernet, IPv4 and UDP
  headers for the configured addresses.
* Data datagrams have consecutive sequence numbers, and reassemble into
  whole events in increasing slot order.
* Every event equals the model's event for its slot, bit for bit, with the
  drop count equal to the slots skipped since the previous event.
* In the slots that a case lists under ``sent_or_switch`` (reversal,
  full_reversal), each block is a reason 7 placeholder with ``clock_switch``
  or a reason 0 block with exactly the data words its chip sent, whatever the
  model predicts.
* Every register reply equals the model's reply.
* Every value that a case fixes in ``expect_data`` is in the reply, with
  status 0, whatever the model predicts.
* The number of events and drops matches what the case expects (every slot
  emitted unless the case allows drops, except the slots that a RUN clear
  cut).

Release runs
------------

Two more runs of the testbench belong to a release and are made outside CI,
from a clean checkout.

``make coverage`` measures the RTL's line coverage. It builds the harness
with Verilator's ``--coverage-line`` at the short and at the full frame
size, runs every short case on the first and full_basic, full_rates and
full_peak on the second, merges the points with ``verilator_coverage`` and
prints a table of lines covered per RTL file (tools/coverage_table.py). The
run fails when the total is below 90%, or when the coverage file or
Verilator's list of sources is missing or cannot be read. A line counts only
when Verilator puts a point on it, which it does for every procedural block,
every branch of an ``if`` or a conditional operator and every case item.
Declarations, continuous assignments and instances carry no point, so a file
made only of those shows no lines. A point is reached when any instance in
either build reached it, and a line is covered when every point on it was
reached. clock_gen and concentrator_top are outside the testbench and
outside the figure.

``make gate-level`` runs the basic case on the synthesized netlist. Yosys
synthesizes ``concentrator`` with the short build's parameters and the
release flow's synth_ecp5 steps (flow/gate.ys), and Verilator builds the
harness against that netlist, Yosys's installed ECP5 cell models and our own
models of IDDRX1F and ODDRX1F, which synthesis keeps as black boxes. Yosys
installs no behaviour for the DP16KD block RAM, only its ports, so sim/gate
holds our model of it for the 9, 18 and 36-bit modes that the memory mapping
uses. That model is part of what the run tests, because a mistake in it
would look like a netlist fault. The case then goes through model.gen, the
harness and model.check as usual. A netlist has none of the signals that
tb_top probes, so the build defines ``TB_NETLIST`` and the harness runs with
``--no-probes``. The latency check, the reset monitors and the spill ring
line are off in that run.

SDRAM timing assumed
--------------------

The spill buffer and the SDRAM model use these figures for a 512 Mb x32 SDR
SDRAM at 133.33 MHz (7.5 ns). They are assumptions, to be checked against the
data sheet of the device fitted.

=========  ==========  =======
Parameter  Value       Cycles
=========  ==========  =======
CL                     3
tRCD       20 ns       3
tRP        20 ns       3
tRAS       44 ns       6
tRC        66 ns       9
tRFC       66 ns       9
tWR        15 ns       2
tRRD       15 ns       2
tMRD                   2
Refresh    8,192 rows
           per 64 ms   1 per 1,040
Power-up   100 us
=========  ==========  =======

Mode register: burst length 8, sequential, CAS latency 3, burst write.
