#############
Design review
#############

Before any design work the plan was checked against the requirements,
independently of its making, by working concrete cases through it and
recomputing its budgets. Only faults that could be shown with a failing case
were kept. A second review of the revised plan added findings 10 to 14, and
a reading of the landed design added findings 15 to 23. A review of the
landed release 1.0 for release 1.1 added the findings numbered with an R. Each
fix is part of the specification, and each finding is covered by the test or
run named in the last column.

The recomputed budgets that held are the merge time per event, the Ethernet
payload rate, the reorder buffer depth with the merge time included, the PLL
and clock selector count, the pins per bank and the LUT and EBR totals. The
SDRAM and RGMII pin timing could not be settled without data sheets and is
budgeted with assumed figures in the pin plan.

.. list-table::
   :header-rows: 1
   :widths: 4 16 34 8 30 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Idle gap drops the lane lock
     - An empty frame is followed by 9,153 bit times of gap. If the chip holds
       the line constant, a lock-loss rule of 1 us without transitions fires
       in almost every slot and every block becomes a placeholder.
     - Critical
     - Lock is lost only after two slots without the chip's header. The phase
       picker holds its choice while there are no transitions. The gap
       content is fixed by the specification (constant or toggling).
     - tests/cases/gaps
   * - 2
     - Bit order on the lane
     - The reference shows the header 0x5555 as 1010...10 on a logic
       analyser, so bits arrive least significant first. A receiver that
       assumes the opposite order sees 0xAAAA and never confirms a trailer.
     - Major
     - The specification fixes LSB first and redoes the header alias
       analysis for it. Model and RTL share the order.
     - tests/cases/basic, tests/cases/alias, model/tests
   * - 3
     - Gray-coded line pointers jump several bits
     - A drop frees 286 lines at once. Read pointer 255 becomes 541, Gray
       0x080 becomes 0x313, six bits change together and a partial capture
       decodes to 253 or 703. The 1,536-line ring also wraps from 0x700 to
       0x000. The writer overwrites unread lines and one chip loses a frame
       that the others keep.
     - Major
     - Only the 128-entry descriptor index crosses, one step per descriptor,
       drops included. The writer frees lines from its own record of
       committed frames, so the line ring never crosses.
     - tests/cases/overload, with the reorder buffer's simulation assertion
       that every crossing Gray index moves by at most one step per source
       cycle, active in every case
   * - 4
     - Register replay keyed on the sequence number alone
     - A host tool restarts at sequence 1 with a new write, matches the
       stored sequence 1, gets the old reply, and the write is silently
       skipped. A request that soft-resets clk_core also wipes the stored
       reply, so its retry resets the domain again.
     - Major
     - Replay matches source address and port, session and sequence. The
       stored reply is cleared only at power-up. A soft-reset request is
       answered before the reset.
     - formal/murphi/registers.m, tests/cases/registers
   * - 5
     - A chip restarted out of phase takes five slots to recover
     - Chip 6 restarts half a slot off. The aligner stays on the old position
       until two headers are missed, locks only at a trailer and so loses
       the locking frame, and the new counter needs two agreeing frames. The
       first good block comes about five slots after the fault cleared.
     - Critical
     - A stale lock moves to the first new structure, the lock is
       provisional at header, counter and length and confirmed at the
       trailer, and a re-locked chip adopts the counter of its first good
       frame. The timelines chapter works each fault slot by slot.
     - tests/cases/faults, formal/murphi/alignment.m,
       formal/murphi/align_pipeline.m
   * - 6
     - A reset of one clock domain breaks indices and slot numbers
     - A clk_sensor reset sets a descriptor write index from 37 to 0 while
       the reader holds 37, so 219 phantom entries appear, and the frame
       timer restarts at slot 0, so no event ever completes. A clk_core reset
       makes consumed descriptors look new.
     - Critical
     - A reset of either side of a crossing flushes both sides and the reader
       starts from the synchronized write index. The frame timer is outside
       the clk_sensor soft reset, and the controller takes its event numbers
       from the descriptors after a clk_core reset.
     - tests/cases/resets
   * - 7
     - Write priority starves the uplink at overload
     - All chips full give 318 MB/s. Nothing caps the writes, the write FIFO
       stays above half, and reads get 373 - 318 = 55 MB/s until the ring
       fills after about 0.26 s.
     - Major
     - Reads get at least one burst group in three, which leaves at least
       249 MB/s for writes and 124 MB/s for reads at 70 % efficiency. The
       excess is dropped as whole events at the reorder high-water mark.
     - tests/unit/spill (rates at saturation on both sides),
       tests/cases/overload (whole-event drops only); the full-length run at
       the stated rates is not yet done
   * - 8
     - The master clock is taken back only after 10 ms
     - The master returns at t0. Waiting 10 ms puts re-alignment about 90
       frame periods after the return.
     - Critical
     - The returning master is qualified within one slot (PLL_M lock and a
       frequency count against clk_lo) and taken back at the next slot
       boundary. The chips never lose alignment.
     - tests/cases/master_loss
   * - 9
     - The counters do not fit in 1,500 LUTs
     - About 450 counters of 16 to 32 bits need 3,700 to 14,000 LUTs of
       flip-flops before the read multiplexer.
     - Major
     - The counters live in a 512 x 36 EBR with a serial read-modify-write
       engine fed by a queue, and the host reads a snapshot EBR. The plan
       carries 142 EBRs.
     - tests/unit/sensor, counters bench (a record in which all 16 chips
       hit every item, no increment lost, overflow bit clear)
   * - 10
     - A toggling gap gives a second valid structure one word early
     - With a 0x5555 gap, the words (gap 0x5555, header 0x5555, counter
       word) form a structure one word before the header. On D1 the counter
       word is the counter's high half, which stays small for hours, so the
       structure is found first when a lane acquires. If the high half equals
       L+1 the early structure even completes at the real trailer and is
       confirmed, and the alive check then keeps the lane one word early
       while the high half is at most 570, over an hour. The chip is a
       format-error placeholder all that time.
     - Critical
     - The aligner looks one word ahead and takes the later of two
       overlapping structures: a structure whose counter word is 0x5555 and
       is followed by another structure is skipped.
     - tests/cases/alias
   * - 11
     - The 16 buffers restart on different slots after a clk_core reset
     - The write sides leave the flush together, but a chip that committed
       slot 41 just before the release starts with slot 42 while the others
       start with slot 41. A controller that counts events itself pairs
       frames of different slots in every event from then on.
     - Critical
     - Every descriptor carries its slot number. The controller takes the
       largest head slot, releases older heads without an event, and emits
       the first event with drop count zero.
     - tests/cases/resets, formal/murphi/alignment.m
   * - 12
     - PLL_M may need up to 15 ms to lock after the master returns
     - Taking the master back as soon as its edges are seen feeds the chips
       and receivers from an unlocked PLL for up to 15 ms, about 130 slots,
       and every chip must then be re-acquired.
     - Major
     - The chips stay on the local clock, aligned and with the local-clock
       flag, until PLL_M is locked and the master has passed a one-slot
       frequency count, and the switch back waits for a slot boundary.
     - tests/cases/master_slow_lock (PLL_M locks 250 us, about 20 slots,
       after the master returns), tests/cases/master_loss
   * - 13
     - A reset in mid-event leaves the packetizer reading pixel data as a
       header
     - A clk_tx reset while an event is half sent restarts the read side at
       the word after the last one sent. The packetizer takes a data line as
       the next event header, reads a wrong length, and every later event is
       parsed from the wrong place.
     - Critical
     - The write side makes an event visible only at its last word, the read
       side marks sent events with rd_commit, and every rewind goes back to
       the start of the first event not committed.
     - tests/cases/resets
   * - 14
     - A retried register request is executed twice
     - The reply to a write that starts a JTAG run is lost. The host retries,
       and the device starts the run again, or applies a soft reset a second
       time.
     - Major
     - One session owns the port, requests must follow in sequence, and a
       request equal to the last executed one gets the stored reply without
       being executed.
     - formal/murphi/registers.m, tests/cases/registers
   * - 15
     - The sensor clock switch hangs when PLL_M stops
     - The master is lost and PLL_M's outputs stop, high or low, instead of
       running on. Each fabric selector drops the old enable on a falling
       edge of the old clock, which never comes, and the new enable waits for
       that. clk_sensor and clk_sample stop, the chips lose their clock and
       every chip loses its frames until the master returns.
     - Critical
     - One sensor clock switch sequences both outputs in clk_lo. It drops the
       old enables, clears them outright 10 clk_lo cycles after the select,
       then starts the new pair, clk_sample before clk_sensor. The clock
       monitor resets PLL_M 6 cycles after the select, releases it 64 cycles
       after the master is back and resets it again if LOCK does not follow
       within 21 ms (clocks, Sensor clock switch; sensor control, PLL_M
       recovery and Assumptions).
     - tests/unit/sensor/tb_clock_select.sv (switch_from_stopped_high,
       switch_from_stopped_low, switch_from_slow_master,
       master_return_during_switch, no_runt_pulse,
       sensor_rise_on_sample_rise), tests/unit/sensor/tb_clock_monitor.sv
       (pll_reset_after_switch, pll_reset_held_while_master_absent,
       pll_reset_release_time, pll_reset_again_without_lock). The top-level
       master-loss cases with PLL_M held low, held high and free-running
       pass against the model, which masks the fields that the bit in flight
       at a switch leaves open (sensor control, What a switch leaves open).
       The gearbox unit testbench stops clk_sensor for 21 and 45 clk_sample
       cycles.
   * - 16
     - Spill overflow has no top-level test
     - The overload case drops events only because it writes HWM_LINES 33.
       In that case the short build's 16,384-word spill ring never holds
       more than 2,142 words, and a paused link does not fill it, because
       the MAC goes on sending and the frames are lost. So the drop rule's
       comparison of spill_free with the event length, the path the
       requirements name for an uplink that falls behind, is never taken at
       the top level.
     - Major
     - No design change. The spill_full case sends more than the uplink
       carries until the ring is full, with the high-water marks at reset,
       and checks that the drops are for spill space, that every emitted
       event is whole and equal to the model's, and that data taking
       resumes.
     - tests/cases/spill_full
   * - 17
     - The first access after a reset has no stated outcome and no test
     - The register reset case sends requests 3 to 23 clk_core cycles after a
       release, and its model places a soft reset 2 us after the write for 16
       cycles, while the design asserts it about 4.8 us after the write for 40
       to 42 clk_core cycles, so the case holds only by calibration. A request
       frame 5 rgmii_rxc cycles after a clk_rx release gets no reply, which no
       rule allows. The SDRAM controller waits 100 us before it repeats the
       initialization after a clk_sdram reset, which the resets chapter does
       not say.
     - Major
     - The resets chapter gives the soft reset timing of the design and the
       outcome of a transfer presented in the first cycle after each release,
       with a bound for clk_rx (a frame within 16 cycles is dropped or
       received whole, from cycle 17 on it is received). The 100 us wait is
       kept, because the controller cannot tell a soft reset from one after a
       loss of PLL_E lock. The model places each reset in a window from these
       figures and expects missing replies and status 2 where they are
       allowed. A clk_sensor soft reset keeps the switch history, so it
       raises no clock flag, and reset_lane expects the chip's frame of the
       reset slot with reason 0.
     - tests/cases/reset_first, tests/cases/reset_lane,
       tests/cases/reset_regs, with the testbench's reset monitors
   * - 18
     - The JTAG bench misses three planted faults
     - A fault that masks the busy bit makes the bench wait for busy until its
       watchdog ends the run, so the busy check never fails by name. A fault
       that offsets every read of the ignored-start count cancels out,
       because the check compared two reads of the same count.
     - Minor
     - The bench compares the ignored-start count with its own count from
       reset and bounds every wait. A top-level case runs scans on all four
       masters through the register port while data flow, with four TAPs per
       chain in the testbench that check the TMS and TDI stream and return
       TDO, and a start while busy.
     - tests/unit/sensor (busy_done, ignored_count, ignored_count_wrap now
       catch their faults), tests/cases/jtag
   * - 19
     - The latency rule has no check
     - No case failed when an event waited in alignment longer than two frame
       periods past its last expected fragment, so a controller that held
       events back would have passed every case.
     - Major
     - The testbench takes the end of the latest full frame of slot n as the
       last expected fragment of event n and fails a case when the event is
       classified more than two slots later, or when the oldest unclassified
       slot passes that point. Every case prints its largest wait.
     - Every top-level case (largest wait 0.146 slot, in overload); seen to
       fail with the limit set to 0.1 slot
   * - 20
     - Release runs allowed timing failures and picked the seed afterwards
     - The place and route target ran nextpnr with --timing-allow-fail and
       kept whichever of four seeds did best, so a release could ship a seed
       chosen after the fact, against the rule of a committed seed and one of
       three others meeting every clock without that option.
     - Major
     - The release seed is committed in the Makefile. `make release-pnr` runs
       nextpnr without --timing-allow-fail on it and on three other seeds,
       reports every clock of all four and fails if the committed seed misses
       or all three others do. The exploratory targets keep reports of failed
       runs and are named as such.
     - `make release-pnr` (tools/release_seeds.py, seen to fail on a log with
       a missed clock and on a cut log)
   * - 21
     - Hold is not checked after routing
     - A flop whose clock passes through eight LUTs captures from a flop on
       the undelayed clock over a 0.3 ns route. Its routed hold slack is
       -3.9 ns, and nextpnr-ecp5 0.11 prints no hold violation for it. The
       sensor clocks reach their globals through the fabric selectors, and
       the gearbox times clk_sample and clk_sensor as synchronous, so a hold
       miss between them would go unseen.
     - Major
     - ``make release-pnr`` writes the SDF, and ``make hold`` computes the
       hold slack of every path within a clock and between the related
       clk_sample and clk_sensor in the min and max corners. It fails on a
       negative slack.
     - tests/cases/hold (``make hold-case``), ``make hold`` on every seed
       (runs/hold.md)
   * - 22
     - Clock crossings are not bounded in the routed design
     - nextpnr lists the cross-domain paths but does not check them, and
       its set_false_path has no effect. A Gray index routed with 13 ns
       between two of its bits into clk_core can be sampled with two bits
       changed, and a crossing added without a synchronizer would route
       without notice.
     - Major
     - The crossing table of the clocks chapter names the instances and the
       bound of every crossing. ``make crossings`` times each row from the
       routed SDF (delay, and bit skew for a multi-bit crossing) and fails on
       a row over its bound, a row without a path, a path between two clocks
       that no row names, and a reset from another domain that reaches any
       register but a reset_sync or a clear that a row names.
     - tests/cases/crossing (``make crossing-case``), ``make crossings`` on
       every seed (runs/crossings.md)
   * - 23
     - The SDRAM read window loses its margin to the routed input spread
     - The read data were captured in fabric flops on clk_sdram_read. The
       routed pin-to-register delays of the DQ pins spread by up to 1.4 ns
       between pins, against the 0.5 ns the read budget allowed, which takes
       most of the 1.36 and 1.24 ns margins, and the spread changes with
       every placement. The PLL also gave clk_sdram_read 180 degrees where
       the clock chapter gives 67.5, which put the capture edge 0.1 ns past
       the end of the window.
     - Major
     - Read data are captured in the DQ pins' I/O cells on clk_sdram, next to
       the output and tristate registers of the same pins, so the input path
       no longer depends on the placement. The SDRAM clock comes from a PLL_L
       output 150 degrees after clk_sdram, which centres the read window on
       the capture edge (margins 1.27 and 1.33 ns) and keeps 1.03 and 2.98
       ns on the write path.
     - Spill unit bench and top-level testbench at both ends of the window
       (runs/sdram-window.md), harness self-test read_phase fault
   * - R10
     - Run stop and restart have no top-level case
     - A crew clears RUN in the middle of slot 5 while every chip is inside a
       full frame, and sets it again three slots later. The decoders commit
       every cut frame as Truncated, so event 5 leaves as sixteen
       placeholders, a partial event. A decoder that sees a header shortly
       before the restart takes that frame after it, stamped with the
       stopped slot. The model refused a RUN clear in mid-run, so neither
       path had been run.
     - Major
     - The receive and alignment rules give the stop and the restart (RUN
       stop and restart). A stop discards every frame it cuts and gives its
       lines back, a slot gives an event only when every chip decided it
       before the stop, and the first event after the restart counts the cut
       slots in its drop count. The decoder lanes keep no structure while the
       timer is stopped, and a stop in a slot's last cycle no longer sends
       the slot's clock flags twice. The model follows RUN writes at any
       point of a slot, and the testbench's chips restart at every start
       pulse.
     - tests/cases/run_restart (fails on the release RTL with events 5 and
       13 of Truncated placeholders), the receive co-simulation's runstop
       cases, the slot_flags bench in tests/unit/align,
       model/tests/test_run_stop.py
   * - R11
     - A link that goes down loses every event sent meanwhile
     - A switch restarts and the link is down for 2 s. The MAC does not look
       at the link state, so a busy uplink goes on at 118 MB/s and about 236
       MB of events leave into the dead link, while the 64 MiB spill ring,
       which would hold 0.42 s at the full input rate and far more at
       beam-test occupancy, is not used. The host sees every datagram of the
       outage as a gap.
     - Major
     - The link state comes from the PHY's RGMII in-band status, and a
       stopped RXC also counts as a lost link. Data datagrams start only with
       the link up, and one that meets a loss is not counted and goes out
       again under its own sequence number, so the events wait in the spill
       ring and the existing spill_free rule drops whole events once it is
       full. Replies and ARP are sent regardless. LINK_STATUS (0x0034) shows
       the state and counts the losses.
     - tests/cases/link_down (a 504 us outage with RXC stopped, from the
       middle of event 8, overfills the short build's ring; fails with the
       packetizer's link gating removed, 47 datagrams lost and events 8 to
       23 missing, runs/link-down.md), the network unit test's link case,
       tests/cases/registers and overload (in-band status down)
   * - R12
     - The upgrade's block RAMs have no sites
     - The static placer cannot legalize this many block RAMs on its own, so
       flow/ebr_floorplan.py binds every DP16KD to a line of
       constraints/ebr_sites.txt and stops on one it does not find. The 32
       mask and histogram memories of the upgrade have no line, so the first
       place and route of 1.1 stops before placement, and a new site list
       made from a fresh placement would move the 167 sites of 1.0.
     - Major
     - ``make ebr-sites-add`` appends, for each new block RAM, the free site
       nearest its chip's decoder in the 1.0 release placement, and leaves
       the 167 lines of 1.0 as they are. tools/ebr_add_sites.py reads the
       cells inside kept submodules (the reorder buffers keep their
       hierarchy), stops when a listed block RAM is missing from the netlist,
       and names the placement it used in the file.
     - ``make ebr-sites-add`` (it stopped on the hierarchical netlist before
       the fix), the diff of constraints/ebr_sites.txt adds 33 lines and
       removes none, flow/ebr_floorplan.py binding all 199 block RAMs in
       runs/pnr-upgrade.md
   * - R13
     - The gearbox's write on the early edge is not timed
     - On seeds 2 and 3 of the release run the toggle synchronizer's input
       misses hold by up to 0.861 ns, so lanes take the clk_sensor toggle
       one clk_sample edge early and write the held register on the edge
       that coincides with clk_sensor. ``make hold`` timed the held
       register at the middle edge only. A lane whose capture clock lags
       its write by more than the write's own delay would then mix bits of
       two writes while every check passed.
     - Major
     - ``make hold`` also runs tools/gearbox_timing.py, which finds from the
       SDF the edges each lane's synchronizer can take the toggle on and
       times the held register at each of them, setup and hold against the
       clk_sensor edge that takes the write, for both PLL pairs. No RTL
       change: release 1.0 passes on all four seeds, with at least 1.126 ns
       of hold margin on the coincident writes of seeds 2 and 3.
     - tests/cases/hold/skewed_gearbox.v (``make hold-case``), gearbox unit
       testbench with clk_sample 1.3 ns late and 1 ns early, ``make hold``
       on every seed (runs/hold.md)
   * - R14
     - Crossing rows claim whole units
     - The read select row named ``u_chip_regs`` and claimed every
       clk_core to clk_sensor path in the unit. A planted path from
       ``pending_word`` to ``answer_flip``, with no synchronizer, passed
       ``make crossings`` inside that row. The read select also changes at
       the power-up reset without a request toggle.
     - Minor
     - The crossing table names the source and destination registers of
       each crossing, with ``[*]`` only for bits and replicated instances,
       and the check claims a path only when both ends are named. The
       clocks chapter states why the select's change at the power-up reset
       cannot reach an answer (both sides' handshake registers are cleared
       with it, and the next answer needs a new toggle), so the RTL is
       unchanged.
     - tests/cases/crossing/planted_path.v (``make crossing-case``), the
       planted copy of seed 3 and ``make crossings`` on every seed
       (runs/crossings.md)
   * - R15
     - A JTAG start right after a run plays stale data
     - A run of 12 cycles writes its TDO back into word 0 one clk_core cycle
       after its last TCK fall, and busy cleared on that fall. A start taken
       on either of the next two cycles got its first word from the
       shifter's read port, which still held word 0 as it was before the
       write-back (after a longer run, the old copy of the run's last word).
       A host that starts again as soon as busy reads 0 then clocks the
       wrong TMS and TDI, and a vector read at that moment returns the word
       without its TDO.
     - Minor
     - Busy is held two clk_core cycles past the last TCK fall, until the
       word is in the EBR and the read port has read word 0 again. Starts in
       those cycles are ignored and counted.
     - tests/unit/sensor/tb_jtag_master.sv (start_after_run and
       read_after_run, both failing on the design before the fix),
       tests/cases/jtag (56 starts across the end of a run on every master,
       failing on chain 0 before the fix), runs/unit-sensor.md

Review of the field upgrade
===========================

The plan of release 1.1 (noisy-pixel masks and hit-rate histograms in the
frame decoders) was checked the same way, by working cases through it against
the requirements and the 1.0 specification. The budgets that held are the
block RAMs (167 + 32 = 199 of 208), one 512 x 36 block RAM for each new
memory, the two register windows (16 x 256 and 16 x 512 words), about 3,300
mask reads per slot against 9,216 cycles, the buffer lines and merge time
(a masked block is never longer than the received frame) and the
removed-pixel count (at most 4,104) in the block header field. The LUT limit
of 53,730 was recomputed, but whether the logic fits it can only be shown by
synthesis (budgets chapter).

.. list-table::
   :header-rows: 1
   :widths: 4 16 34 8 30 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - A row word leaves the stage before its states are judged
     - Row 100 with states at column 40 (one pixel, masked) and 500. A
       stage of one register writes the row word 0x0642 before the masked
       state arrives, so the block announces two states and the host reads
       the next row word as a state. A row whose states are all masked
       cannot be removed.
     - Critical
     - The stage holds the row word and up to nine states, writes the row
       with its state count lowered by the removed states after the last
       state, removes an emptied row, and discards the held row when the
       frame is cut.
     - tests/cases/mask_pixels
   * - U2
     - A linear walk of the list stalls longer than the lane rings hold
     - 220 entries (100, 7) to (319, 7) and hits at (99, 500) and (400, 20).
       A linear walk reads 222 entries for the second state, while the
       16-word lane ring at a skew of 8 words has about 128 cycles of slack,
       so a D0 word overwrites one that was not read yet.
     - Major
     - A galloping search over the sorted list, with the entry at the walk
       pointer held in a register. The masks chapter derives the worst lag
       against the rings' slack.
     - tests/cases/mask_worst
   * - U3
     - A switch at the slot start cuts frames that cross it
     - A full frame whose header arrives at slot cycle 1,000 is still at
       d[1020] when the next slot starts, so a commit there masks its words
       with two lists and the walk pointer runs on in the new list. A clear
       or a freeze splits a frame the same way.
     - Major
     - Commit, clear, start and freeze take effect at each chip's first frame
       start or descriptor at or after the named slot, never by the frame
       timer, so a frame is handled under one setting, and the slot at which
       each chip took the action is readable (ACTION_DONE).
     - tests/cases/mask_commit, tests/cases/histogram
   * - U4
     - The clear sweep erases counts made after the clear
     - Column mode, a clear at slot s, and a sweep that zeroes bin b in cycle
       b. A hit in cycle 170 writes 1 to bin 250, and the sweep writes 0 over
       it in cycle 250.
     - Major
     - Each bin carries a 4-bit clear generation. A bin of an older
       generation reads as zero and is written back with the current one,
       a sweep rewrites stale bins in free cycles, and a clear waits while
       some bin may still hold the generation it would take.
     - tests/cases/histogram, tests/unit/filter (histogram burst)
   * - U5
     - The new counts have no counter entries and no path
     - Counter items 28 to 31 are free only for chips 4 to 15, since for
       chip 0 they hold the global counters. Up to 4,104 removed and 2,052
       kept pixels per frame do not fit the descriptor's 4 reserved bits, and
       two more items per chip take the counter engine's worst event to
       1,056 cycles, over the short build's slot of 1,024.
     - Major
     - The removed and kept counts are clk_sensor counters beside the mask
       stage, read at per-chip offsets 12 and 13. The removed count of each
       frame rides in the descriptor memory's spare bits 35:32 to the block
       header. The counter engine is unchanged.
     - tests/cases/mask_pixels (header field and counts), the counter
       snapshot in every case's final reads
