# Top-level testbench bring-up

The harness was run three ways: alone against a stand-in design with planted
faults, on every short case against the concentrator while its units were
being integrated, and on the full-size case. The design changed between runs,
so the event results below describe the integration, not a release. The last
run is the one in the tables unless a section says otherwise.

## Harness self-test

    make -C tests/tb selftest

    PASS clean: clean run passes
    PASS master_loss: clean run passes
    PASS slow_switch: caught (ERROR 227048.558 ns clock: no switch to the local oscillator within 2 us ...)
    PASS trcd: caught (ERROR 104216.250 ns sdram: cycle 13894: tRCD: ACTIVE to WRITE after 2 cycles, needs 3)
    PASS twr: caught (ERROR 104283.750 ns sdram: cycle 13903: tWR: last write data to PRECHARGE after 1 cycles, needs 2)
    PASS refresh: caught (ERROR 174491.250 ns sdram: cycle 23264: refresh overdue: 0 AUTO REFRESH in 70312.500 ns ...)
    PASS contention: caught (ERROR 104378.000 ns sdram: cycle 13915: DQ driven by both the controller and the SDRAM ...)
    PASS read_phase: caught (... Assertion failed in tb_top.tb_top.dut: SDRAM read 6e925...)
    PASS runt: caught (ERROR 9.375 ns sensor_clk: side 0 phase of 3.125 ns, a runt pulse)
    PASS selector: caught (ERROR 2000.040 ns clock: clk_sensor rose without a clk_sample rising edge)
    PASS no_reply: caught (ERROR 227048.558 ns reset_client: soft reset core: no reply to the reset write after 200 probes)
    ...
    20 passed, 0 failed
    real 1m0.5s (the builds side by side, then the runs)

Each planted fault failed with its own message, and the clean stand-in passed
with and without a master loss, checked the data it read back from the SDRAM
and received the three frames the PHY sent it without an FCS error. The
faults not shown above are the mode register, a command in the power-up
wait, a short preamble, a bad FCS, an 8-byte gap, TXC at the data phase
(setup), fast TCK, fast MDC and a 3-cycle start pulse. The uplink check was
seen to fail on the port-only stub (`no event left the device, 20
expected`), where every case failed at the harness.

## Short cases on the design

    tests/run_cases.sh        (6 cases side by side, 26 s in all)

The harness raised no error of its own in any case: no SDRAM timing
violation, no RGMII or MDIO fault, no runt or selector fault, every
soft-reset write answered and every probe train ending with an answered
probe. All failures are the checker's.

| Case | Harness, s | Evaluations | Checker | Dropped slots |
|---|---|---|---|---|
| basic | 6.7 | 1.55 M | 169 passed, 2 failed | 0 |
| gaps | 5.0 | 0.95 M | 116 passed, 2 failed | 0 |
| alias | 4.6 | 1.02 M | 108 passed, 20 failed | 0 |
| faults | 6.6 | 1.46 M | 200 passed, 5 failed | 0 |
| master_loss | 5.3 | 1.36 M | 141 passed, 9 failed | 0 |
| overload | 21.0 | 5.39 M | 716 passed, 2 failed | 38 |
| resets | 6.0 | 1.35 M | 235 passed, 3 failed | 0 |
| registers | 4.0 | 1.10 M | 153 passed, 3 failed | 0 |

An evaluation costs about 3 µs with one case running and 5 µs with six side
by side, and a short slot takes about 28,000 evaluations.

The causes, as far as the ports show:

* Events 0 and 1 carry the clock-switch flags (header flags 3 and 2, every
  block reason 7) in every case, although the switch from the local
  oscillator to the master happened at 25.4 µs and the start pulse at
  200.9 µs.
* In alias, chips 3, 10 and 14 never acquire (reason 5 in every event). They
  are the three chips whose D1 counter half is 0x5555, the header itself.
* After a master loss the design flags one slot more than the model on each
  switch (slots 5, 6 and 9, 10 against 5 and 9), so the first good slots are
  7 and 11 against 6 and 10. The switches themselves are where the model puts
  them: to the local clocks 115 ns after the loss, back 116 ns after the
  start of slot 9.
* In faults, chip 9 after its restart inside a frame is good in slot 17
  against 16, and one of its data lines carries a nonzero unused word
  (`0x0000bf0000000000`).
* In resets, event 9, after the clk_sensor reset, is flagged.
* In registers, the reply to the SOFT_RESET write holds the written value
  (0x10), the model 0. The formats specification says a write returns "the
  value now in the register", which is open for a write-only register.
* In overload, the checker fails a reassembly after frames lost in the
  uplink pause, because the next frame belongs to another event at a lower
  byte offset (`fragment ... (event 27, offset 1456) does not continue event
  20 at 2912`). The checker accepts lost frames only when the offset grows.

Two earlier builds failed differently. In one, the reorder buffers of chips
13 and 14 dropped a descriptor in slot 0 (`commit while the previous
descriptor is being written, dropped`) and ran one slot late for the rest of
the run. In the other, the spill buffer issued write bursts with every DQM
byte high (bank 1 row 0 at 321.6 µs), so the start of event 1 was never
written and the packetizer sent a header read from unwritten SDRAM (basic:
5,950 reads of words never written, against 144 now).

Soft resets. The reset takes effect after the reply to the reset write
leaves, which waits behind data frames, so a train starts well before it.

| Domain | Reply to the write | Probes answered | First answered after the reply |
|---|---|---|---|
| clk_core | 248.9 µs | 3 of 20 | sent 3.8 µs after the reply |
| clk_sensor | 300.7 µs | 21 of 21 | all |
| clk_sdram | 351.5 µs | 21 of 21 | all |
| clk_tx | 395.5 µs | 10 of 10 | all, no frame cut |
| clk_rx | 446.7 µs | 3 of 10 | sent 3.8 µs after the reply |

The reset chapter gives 16 clk_core cycles for a soft reset, so the 3.8 µs in
which clk_core and clk_rx requests go unanswered is worth a look in the
design. After the clk_sdram reset the controller waits 100 µs before it
repeats the initialization (longest refresh gap 100.6 µs), where the reset
chapter says it repeats it without the wait. The refresh check still passes,
because the controller issues about a dozen extra refreshes after every
initialization and stays ahead of the schedule.

## Overload marks

The overload case was first written with HWM_LINES 240 and HWM_DESC 8 and
dropped no event: the spill buffer keeps up with all chips at full occupancy
in the short configuration, and a paused link does not slow the device. The
drops therefore come from a low line mark, and the useful mark moved with
the design.

| Build | HWM_LINES (HWM_DESC 2) | Events of slots 0 to 63 seen at the port |
|---|---|---|
| earlier | 36, 48, 52, 56, 60 | 1, 2, 13, 20, 58 |
| last | 30, 31, 32, 33, 34 to 52 | 0, 0, 5, 23, 61 |

The counts include the few events lost in the uplink pause. The case now uses
33 lines, which gave 38 dropped slots. At 30 or 31 every event of the run is
dropped and the checker fails the case.

## Full-size case

    make -C tests/tb full_basic      (build 51 s, run 18 s, 4.3 M evaluations)

    FAIL event content: event 0 word 0 is 0xeb01100300000022, model 0xeb01100000001045
    FAIL event content: event 1 word 0 is 0xeb01100200000891, model 0xeb01100000000eb4
    248 passed, 2 failed

Events 2 and 3 match the model bit for bit; events 0 and 1 carry the
clock-switch flags as in the short cases.

## Harness fixes during bring-up

| Found | Cause | Fix |
|---|---|---|
| `cannot write replies.bin` on the first design run | Reply records pointed into a growing vector of frames | Frames kept in a deque |
| `run ended inside a frame` in alias | The run length ends wherever it ends | Reported as information, frame not recorded |
| `soft reset core probe 12: no reply` | All 12 probes arrived before the reset took effect, which waits for the reply behind data frames | Probes continue until eight have gone out after the reply |
| Self-test read data wrong at 180 degrees | Default capture phase guessed before the clock chapter gave 67.5 degrees | Default 67.5 degrees |
| Read window off the pin plan | tOH 2.7 ns and a 1 ns round trip assumed | tOH 2.5 ns and the 4.9 ns read path of the pin plan |
| Dropped-slot count in the billions | Drop counts summed from garbage headers | Only headers with the event marker counted |

Random initial register values (Verilator's random reset) were tried once:
the start outputs then pulse for one cycle at 18.75 ns, before the power-up
reset has reached them, and every chip starts at the wrong time. The device's
global set and reset clears every register at configuration, so the harness
starts them at zero.

## Not run or not checked

Line coverage was measured once (`make -C tests/tb coverage`, 3 min), on an
earlier build: `Total coverage (2719/3012) 90.00%` over every Verilog file of
the build, tb_top and the primitive models included. The gearbox
held-register assertion and the Gray-step checks of the clock chapter are not
in the harness, because they need names inside the design. No case was run
with the PHY's transmit delay on, and no run used the design's final RTL.

## Cases on the integrated design

After the receive rules were aligned with the model, the clock flags were
applied per slot at the controller's input, the short-frame build was given a
128 KiB spill ring and the checker learned to accept an event broken by
frames lost in an uplink pause, every case passes (commit 2db06e3):

| Case | Result | Harness notes |
|---|---|---|
| basic | pass | 40 events, 0 slots dropped |
| gaps | pass | |
| alias | pass | |
| faults | pass | 48 events, every fault back within four slots |
| master_loss | pass | |
| master_slow_lock | pass | PLL_M locks 250 us after the master returns, 23 slots on the local clock |
| overload | pass | 181 events, 40 slots dropped as whole events, 7 frames lost on link down |
| resets | pass | 43 events |
| registers | pass | |
| full_basic (full-size frames) | pass | |

What changed between the first table and this one: the clock flags of slots
0 and 1 (the power-up switch to the master was counted in the first slot),
the decoder's lock and acquisition rules (alias, faults), the unused words of
a frame's last line, the value returned by a SOFT_RESET write, and the
reassembly rule of the checker after lost frames.

## Cases on the design of commit 873f0ae

With the hierarchy kept, the per-lane clk_sample reset synchronizers, the
SDRAM I/O registers, the byte-sliced reorder buffers, the registered decoder
windows and the spill output FIFO, `make sim` and `make sim-full` on the RTL
of commit 873f0ae:

| Case | Result |
|---|---|
| basic | pass |
| gaps | pass |
| alias | pass |
| faults | pass |
| master_loss | pass |
| master_slow_lock | pass |
| overload | pass |
| resets | pass |
| registers | pass |
| reset_regs | pass |
| full_basic (full-size frames) | pass |

The receive co-simulation passed all 229 cases on the decoder of commit
c16eed8 (the last change to the receive RTL). On commit 6908af7 (spill
flush and packetizer read changes) the ten short-frame cases passed in the
clean-clone CI run (runs/ci.md), and full_basic passed in `make sim-full`.

## Master loss with PLL_M stopped, and the latency rule

The testbench used to put DCSC models where the design has its fabric
selectors, and its PLL_M model always free-ran after a loss. We now run the
design's own selectors, let PLL_M stop low or high during a loss
(master_loss_low, master_loss_high), drive PLL_M's reset from the design, and
fail a case on a clk_sensor or clk_sample phase under 5.0 or 2.5 ns, on a
selector output without an edge for 2 us, and on an event classified more
than two slots after its last expected fragment.

On the RTL of commit 95fd9e3 (two clock_select instances, no PLL_M reset)
with `tests/run_cases.sh`, both stopped cases fail at the harness. The select
changes at 267,965 ns, but clock_select waits for a falling edge of the
stopped clock, so both outputs stay where PLL_M left them and every chip
loses its frames:

    ERROR 281150.623 ns clk_sensor: stopped low at 267848.214 ns, no edge for 2000.000 ns
    ERROR 314990.674 ns latency: event 5 still in alignment 34798.6 ns past its last expected fragment, limit 25600.0 ns
    ERROR 382670.153 ns uplink: no frame for 111886.737 ns while events are outstanding
    ERROR 642881.607 ns clock: PLL_M never locked again after the master returned at 292850.224 ns (held_low, 0 PLL_M resets)

master_loss_high fails the same way with both clocks stopped high at
267,854.777 ns. With the real selectors, master_loss and master_slow_lock,
which passed on the DCSC models, fail at the checker: clk_sample comes back
on the local clock at 267,986.6 ns and clk_sensor only at 268,005.4 ns, so
the reason-7 placeholders of slot 5 carry data checker status bits (chips 2,
3 and 7: 0xC0003000, 0x80000080, 0xC0003900, where the model has 0xC0000000)
and chip 3 has the relocked flag in slot 6. Running the same build with the
DCSC models put back, master_loss and master_slow_lock passed again.

On the same RTL with sensor_clock_switch and the clock monitor's PLL_M reset
merged (commit 4dc2f84, and again with commit 737fc46, which gave the same
figures and failures), all four cases pass every harness check: no short
pulse, no stopped clock, PLL_M reset 240 ns after the switch and released
2.7 us after the master returns, lock 5 us later and the switch back within
two slots. They still fail at the checker. clk_sensor is held low for 434 ns
at the loss switch and clk_sample for 284 ns, stopping 62 ns later and
starting 88 ns earlier, so the lanes of frames in flight lose or repeat
bits. With PLL_M stopped, chip 15 also carries the relocked flag in slot 6.
The case expectations (every chip clean, the reason-7 slots, the first good
slots) are met in all four.

| Case | 95fd9e3, clock_select | 4dc2f84, sensor_clock_switch |
|---|---|---|
| master_loss | fail at check: status bits in slot 5 (chips 2, 3, 7), relocked chip 3 slot 6 | fail at check: status bits in slot 5 (chips 4, 5, 7, 8, 10, 11, 15) |
| master_loss_low | fail at harness: clocks stop low, 5 events of 18 | fail at check: status bits in slot 5 (chips 5, 8, 10, 15), relocked chip 15 slot 6 |
| master_loss_high | fail at harness: clocks stop high, 5 events of 18 | fail at check: status bits in slot 5 (chips 2, 8, 11, 15), relocked chip 15 slot 6 |
| master_slow_lock | fail at check, as master_loss | fail at check: status bits in slot 5 (chips 7, 8, 10, 11, 15) |
| other eight short cases | pass | pass |

The four failures are listed in tests/known_misses.tsv. In master_loss_high
the stopped high phase (350.6 ns) ends when the design asserts PLL_M's reset,
which the model lets cut the output, 120 ns before the switch's own clear, so
that case does not show the clear of a clock stuck high.

The pulse limits in the runs on 95fd9e3, 4dc2f84 and 737fc46 were 5.0 ns
for clk_sensor and 2.5 ns for clk_sample. Once the clock chapter gave the
pulse widths (commit fc8a34d), the limits became its figures, the shorter
nominal half period of the two inputs (6.25 and 3.125 ns, less the case's
largest positive ppm offset), and the twelve short cases gave the same
results as in the table. With those limits the self-test's clean
master-loss run failed once (`clk_sample: low for 3.115 ns from 128.127 ns,
under the 3.124 ns minimum`): the stand-in's select went from 0 to 1 at the
first clk_lo edge, the switch's sequencer saw two changes in two cycles and
enabled both 160 MHz inputs, and the stand-in keeps PLL_M running at power-up,
so clk_sample was the OR of the two. The design's select is 1 from time zero
and its PLL_M is in reset then, so the cases do not show it. The stand-in now
starts its select at 1.

The pulse check was seen to fail on the self-test's planted
`FAULT_CLOCK_PULSE` (`clk_sample: high for 0.625 ns from 52.500 ns, under the
2.500 ns minimum`), and the other 20 self-test variants still pass. The
latency check was seen to fail on overload with the limit tightened to 0.1
slot (`--latency-limit 0.1`: `event 0 classified 1437.5 ns past its last
expected fragment, limit 1280.0 ns`), and its waiting-event check on the
stopped clocks above.

Largest wait per case past the last expected fragment (cycle S + D - 32 of
slot n), with sensor_clock_switch merged. A negative wait is an event
classified before that point, since short frames end well before it. The
limit is two slots, 25.6 us short and 230.4 us full.

| Case | Events classified | Largest wait |
|---|---|---|
| basic | 41 | -862.8 ns (-0.067 slot) |
| gaps | 26 | -862.5 ns (-0.067 slot) |
| alias | 29 | -837.5 ns (-0.065 slot) |
| faults | 48 | -862.5 ns (-0.067 slot) |
| master_loss | 34 | -424.0 ns (-0.033 slot) |
| master_loss_low | 34 | -211.5 ns (-0.017 slot) |
| master_loss_high | 34 | -224.0 ns (-0.017 slot) |
| master_slow_lock | 60 | -424.0 ns (-0.033 slot) |
| overload | 221 | +1,862.5 ns (0.146 slot) |
| resets | 43 | -837.5 ns (-0.065 slot) |
| registers | 32 | -862.5 ns (-0.067 slot) |
| reset_regs | 41 | -837.5 ns (-0.065 slot) |
| full_basic | 15 | +1,846.0 ns (0.016 slot) |

Not checked: a PLL_M whose output drifts in frequency or duty cycle before it
stops, a stuck-high PLL_M that its reset does not release, and the latency of
slots released by slot selection without an event, which count as gone once
a later event is classified.

## First access after each reset

`make sim` on the RTL of commit 6908af7 (the last change to rtl/), with the
reset monitors in tb_top and the model's reset windows of commit fed06fd.
The two new cases put a transfer into the port behind each domain reset in
the first cycle after its release, in mid-traffic. The harness times the
requests to the reset edges it sees, and the monitors report the cycle in
which each transfer was presented and taken:

```
267850.000 ns reset: rx reset asserted
268361.370 ns reset: rx reset released
reset_monitor rx_pins release 2 at 268369370 ps: presented in cycle 1, ready in cycle 1, first transfer in cycle 1
reset_monitor rx_config release 2 at 268369370 ps: presented in cycle 1, ready in cycle 89, first transfer in cycle 89
reset_monitor rx_config release 3 at 296441370 ps: presented in cycle 1, ready in cycle 10, first transfer in cycle 10
reset_monitor core_request release 4 at 311217370 ps: presented in cycle 1, ready in cycle 1, first transfer in cycle 1
reset_monitor tx_reply release 3 at 361212500 ps: presented in cycle 1, ready in cycle 1, first transfer in cycle 3
reset_monitor sdram_event release 1 at 395400000 ps: presented in cycle 1, ready in cycle 13, first transfer in cycle 13
reset_monitor sensor_lane release 1 at 267550000 ps: presented in cycle 1, ready in cycle 0, first transfer in cycle 54
```

| Domain | Transfer in the first cycle | Outcome | Case |
|---|---|---|---|
| clk_rx | frame starting inside the hold | dropped whole | reset_first, pass |
| clk_rx | frame starting in cycle 1 | dropped whole (the receive configuration arrives in cycle 89, after the frame) | reset_first, pass |
| clk_rx | frame starting in cycle 17 | answered (configuration in cycle 10) | reset_first, pass |
| clk_core | first request entry into the request FIFO in cycle 1 | taken in cycle 1, executed, answered | reset_first, pass |
| clk_core | request whose entries meet the reset | dropped whole | reset_first, pass |
| clk_tx | reply waiting in the engine | written in cycle 3, sent | reset_first, pass |
| clk_sdram | event word waiting at ev_* | taken in the first ready cycle, 13 or 14 | reset_first, pass |
| clk_sensor | chip 0's header in cycle 1 | not delivered: every block of the slot has reason 7 and the event carries the clock-switch flag | reset_lane, listed miss |

Cause of the clk_sensor miss: the clock-flag synchronizer and switch_seen in
the top level are reset by rst_sensor, so after a clk_sensor soft reset the
switch toggle looks new and the slot is flagged as a clock switch. With both
reset by rst_sensor_por alone (tried in a local build, not committed, since
the fix lies outside the reset files), slot 5 has chip 0 at reason 0 and
chips 1 to 15 at reason 5, and the case passes.

Before and after in the model and the cases:

| | Before | After |
|---|---|---|
| Soft reset in the model | 2 us after the write, 16 cycles | 258 clk_core cycles after the earliest reply end to 14.3 us later, 39 clk_core cycles plus 2 to 3 domain cycles |
| Measured (reset_first) | | asserted 4.8 us after the write with an idle uplink, 6.7 us behind a data frame; clk_core held 525 ns (42 cycles), clk_rx 504 to 511 ns |
| Missing reply | only with a reset in the case list | where the resets chapter allows it, required where a request meets the reset |
| Status 2 | never expected | allowed or required for predicted registers of a domain in reset (none is predicted yet) |
| Short cases | 10 pass | 11 pass, reset_lane a listed miss |

The checks were seen to fail on bad inputs: a monitor claim of cycle 1 where
the port reported cycle 29 (sdram_event, before its request was moved), a
case that calls the lost clk_core request answered (register reply count
fails) and one that calls the cycle-1 clk_rx frame answered, and the
sdram_event monitor with no grace, which stops the run on a transfer in
cycle 1 of the clk_sdram reset. The spill ev_* port takes words for up to 5
clk_core cycles after a clk_sdram reset asserts, until the reset has crossed
into clk_core. The full-size case and the receive co-simulation were not run
for this change.

The harness self-test (`make -C tests/tb selftest`) had stopped building
after tb_top began to pass SPILL_RING_BITS, which the stand-in design did not
take. With the parameter added and the reset monitors left out of the
stand-in build, all 20 variants pass (run in batches of three builds).
## Spill ring overflow at the top level

The overload case drops only at its low high-water mark, so the drop rule's
spill free space comparison was never taken at the top level. The new
spill_full case sends more than the uplink carries until the ring is full,
with HWM_LINES and HWM_DESC at their reset values (1,200 and 2) and no uplink
pause, on the short build with its 16,384-word ring. The RTL is that of
commit 6908af7; the case, the checker keys and the spill line of tb_top are
new.

    CASE_JOBS=3 make sim          (11 cases, 45 s)

    spill ring: 16384 words, lowest free 9, largest event 479, drops for space 11, at the high-water mark 0
    3787144.000 ns harness: 403 frames captured (0 lost on link down), 1 replies, 402 data datagrams, 268 events, 11 slots dropped, 0 bad event headers, 6789369 evaluations in 27.9 s
    1374 passed, 0 failed

| Case | Lowest free (words) | Drops for space | Drops at the mark | Frames lost |
|---|---|---|---|---|
| overload (HWM_LINES 33, 120 us pause) | 14,242 | 0 | 40 | 7 |
| spill_full (marks at reset, no pause) | 9 | 11 | 0 | 0 |

The dropped slots are 60, 62, 64, 66, 67, 69, 70, 72, 74, 76 and 77. The
ring stays within one event of full from slot 60 to the end of the flood at
slot 75 and emits seven of those sixteen events, about the uplink's share.
Slots 76 and 77 are small events dropped because free space returns only when
the packetizer commits a whole event, about every 33 us. Every slot from 78
to 89 arrived.

Every drop removes the slot from every chip. With no frame lost on the link
the checker accepts no gap: datagram sequence numbers run without a break,
every event is reassembled whole, each event's drop count equals the slots
skipped since the previous event, and each of the 79 events of slots 0 to 89
equals the model's event bit for bit, all sixteen blocks with the model's
frame of that slot. A chip that lost a slot on its own would show in the
next events as another chip's frame or a placeholder. The cause of each drop
comes from tb_top, which copies the controller's registered judge inputs
(``spill_free_q`` against ``event_length``, and ``above_q``) in the judge
state and counts them at ``event_dropped``.

The checks were seen to fail. With all_from_slot 76 the checker failed
(`slots [76, 77] never arrived`). The spill_drops check failed on the
overload capture (`0 drops for space and 40 at the high-water mark`), with
the spill line removed from harness.log (`no spill ring line`) and with no
harness.log. On a build whose drop rule had the spill term removed from
``drop_now`` in align_merge.v (scratch copy, not committed) the case failed
with `0 drops for space and 9 at the high-water mark`: the ring filled to 0
free words, ``ev_ready`` stalled the merge, and the buffers crossed HWM_DESC.
Every event was still whole there, so only the cause check caught it.

The harness self-test had not built since the short build gained
SPILL_RING_BITS, because the stand-in lacked the parameter. With it added,
and with tb_top's spill probe left out of the stand-in build, the clean and
selector variants passed; the other eighteen variants were not run.

Not checked: the ring filling at the full-size configuration, a link that
stays down (the MAC ignores the link state, so a paused link loses events
instead of filling the ring), and the design's own spill high-water counter,
which the model does not predict.

## MDIO and JTAG cases

The mdio and jtag cases drive the MDIO master and the four JTAG masters
through the register port while the chips stream at the default occupancy,
and the model predicts every reply of those registers (the model chapter).
Behind the pins the harness now has a clause 22 PHY that checks each frame bit
by bit and a chain of four TAPs per master that follows the 1149.1 state
machine, so a scan's TDO read back from the vector memory is known in
advance. jtag.json is written by tests/cases/jtag_case.py.

We ran both cases first on the RTL of main, where the MDIO master is not
built, and then with the MDIO master branch merged (commit 01a92f8, its RTL
at 168b775, and again at 95861cc). On main the mdio case failed at the
harness and at the checker, as expected:

    ERROR 12312.500 ns mdio: phy_rst_n released 11312.500 ns after PLL_L lock, before the 10 ms power-up hold
    FAIL register reply: reply at 233778000 ps does not equal the model's reply to request 1,
         operation 0 at 0x0041 answered status 1 data 0x0, model status 0 data 0x4

| Case | RTL of main (commit b9ec4e1) | With the MDIO master (commit 01a92f8) |
|---|---|---|
| mdio | fail, 11 of 11 MDIO replies status 1 | pass, 348 checks, 5 PHY reads, 3 writes, 2 frames to absent PHYs |
| jtag | pass, 350 TCK cycles per chain | pass |
| the ten earlier short cases | pass | pass (`cases: 12 passed, 0 known misses`, 3 side by side) |

The MDIO master's second version raised the divider's reset value and
minimum from 16 to 17, with the interface document. Before the model
followed, the mdio case failed on exactly those replies (`operation 2 at
0x0043 answered status 0 data 0x11, model status 0 data 0x10`, three
replies), and with the model at 17 it passed again. The two cases take 11
to 15 s and 5 to 15 s. No disagreement between the MDIO or JTAG RTL and the
interface document was found by these cases.

Each new check was seen to fail once on a bad input. A PHY register changed
in harness.json (register 2 read as 0x0023) failed three mdio replies, an
IDCODE changed for chip 5 failed two jtag replies at vector word 0x0A05, and
a BYPASS code the TAPs lack stopped the harness (`chip 2 loaded instruction
0x0000001F, which it does not have`). The harness self-test plants an MDIO
preamble of 31 ones, a master driving the read turnaround, a master sampling
MDIO on the MDC fall, an early `phy_rst_n` and TMS moving while TCK is high,
and MDIO left driven after the frames, and each fails with its own message
(26 of 26 variants pass). The self-test
had stopped building when tb_top gained the SPILL_RING_BITS and then the
PHY_RESET_CYCLES parameter, which the stand-in design now has.

The JTAG unit bench in the sensor suite had three listed misses. busy_mask
made the bench wait forever for the 37th TCK cycle of the reset run, so it
hit the watchdog without a result, and ignored_rdata (a count read one high)
cancelled out of the difference of two reads. The bench now bounds that wait
under busy_done and compares the count with its own model count from reset.
The suite went from three known misses to `sensor: 204 passed, 0 known
misses, 0 problems`, and to 240 passed with the MDIO bench merged.

Not checked: the 10 ms hold of the full build (the short build holds 50 us,
and the harness checks only that `phy_rst_n` does not rise earlier), a clk_core
reset during a frame or run (the model refuses such a case), and TDO or MDIO
delays on the cables beyond the PHY's alternating 0 and 300 ns output delay.
The model's timing rests on a request executing within 3 us of its time in
the case; a case closer than that to the end of a frame or run is refused,
not predicted.

## Per-chip registers and the counter snapshot

The model now predicts the per-chip registers and the counter snapshot (the
testbench chapter's section on them). The new chip_registers case reads the
registers of chips with a counter jump, a lost lane, a stuck chip and two
disabled chips at fixed points of the run and every register at the end, and
faults, master_loss, overload and resets read all 512 snapshot entries after
RUN is cleared and every event has left (`"final_reads"`). Runs of
`tests/run_cases.sh` with three cases side by side, on the RTL of main
(commit b26d1e0, per-chip registers not built) and of the per-chip register
branch (commit c0fa4e4) merged into this one:

| Case | main b26d1e0 | with c0fa4e4 |
|---|---|---|
| chip_registers | 636 passed, 108 failed: every per-chip register answers status 1, ENABLE writes are not done (chip 3 stays disabled, 11 events differ), items 0 to 20 wrong | pass, 903 checks |
| faults | 649 passed, 63 failed: items 0 to 20 (item 0 counts every event, items 1 to 20 stay 0) | pass |
| master_loss | 653 passed, 16 failed, as above | pass |
| overload | 735 passed, 86 failed, as above | pass |
| resets | 732 passed, 1 failed: clock switches | 732 passed, 1 failed: clock switches |

The remaining failure is a design fault. After the clk_core soft reset of
the resets case the snapshot shows one clock switch (global 3, entry 0x021F,
read 1, expected 0) where none happened: the clk_core side of the switch
toggle in the concentrator resets its seen bit to 0 while the synchronized
toggle is already 1 from the power-up switch, so the first compare after the
reset makes a pulse. It is listed in tests/known_misses.tsv.

A first run with the branch merged failed 121 checks of chip_registers: the
registers still showed the event before the one the model expected, a few
microseconds after the model's classification time. The model took a
descriptor's commit as the moment the decoder decides it, but the decoder
holds a descriptor of the current slot until the slot's last cycle (receive
chapter, descriptor and data output), so events were classified up to a slot
later. With the hold in the model's estimate, and the reads moved to 5 us
after it, every read is exact or a stated range. The same run showed that
clearing RUN hands over the descriptors the decoders hold, so the stop was
moved to land after every chip has decided its slot.

Each new comparison was seen to fail on a bad input, on the captures of the
passing run:

| Bad input | Result |
|---|---|
| LAST_SLOT predicted one high | 23 chip register failures |
| Window centres predicted 12 cycles late | 7 chip register failures |
| BUFFER_USE predicted 0 during the run | 4 chip register failures |
| Reserved offsets predicted status 0 | register reply failures |
| Item 19 never counted (faults) | 16 counter snapshot failures |
| One datagram more (overload) | 1 counter snapshot failure |
| Events dropped above the capture's bound (overload) | 1 counter snapshot failure |
| Overflow bit predicted set (master_loss) | 1 counter control failure |
| Chip 7's frames one low in a reply, new FCS (faults) | counter snapshot and counter totals fail |
| Scratch copy of the RTL: the counters take status bit k + 1 for item 3 + k (faults) | 10 counter snapshot failures |
| Scratch copy of the RTL: LAST_STATUS reads the frame counter (chip_registers) | 22 chip register failures |

`make sim` with chip_registers added: 10 passed, 2 known misses, 0 problems,
in 49 s with three cases side by side, and the same after merging the
branch's commit c10e8e4. Not run: the full-size case with the
new reads, and CI as a whole.

## Master loss against the model, bit for bit

master_loss, master_loss_low, master_loss_high and master_slow_lock passed
every harness check but failed the event comparison in slot 5, the slot of
the loss switch, and master_loss also the counter snapshot. Several chips'
reason-7 blocks carried data checker bits (for example `event 5 word 11 is
0xc000200000000005, model 0xc000000000000005`), and with PLL_M stopped chip
15 carried `relocked` in slot 6.

We printed the lane words around the switch from a scratch copy of the lane
receiver. In master_loss_low lane 10 (chip 5, D0) sent the data word 0x0C90
of frame 5 and delivered 0x8C90, two words after the pause: its last bit
had been replaced by the first bit of the next word. The gearbox did not
move its write phase and no phase picker moved at that switch. The lost bit
is the one in flight when the clock stops, which the first capture after
the pause replaces by the bit that stayed on the lane. Setting every lane
delay to 0.4 ns or to 12 ns gave the same errors, so the cable is not the
cause and no change to the receive logic can recover that bit. With PLL_M
held the clock stops at the loss itself, 3 us into slot 5, which is bit 240
of the slot and inside chip 15's length word (bits 237 to 252). Its frame
then ended with bit 7 in place of bit 30 (status 0x80000080), and the next
header relocked both lanes, hence `relocked` in slot 6. Three bits earlier
the stop would have hit chip 15's counter word.

The sensor control chapter now names the fields that this leaves open
(status bits 0, 3 to 15, 30 and 31 and the Frame or Truncated kind of the
switch slot, `relocked` and `lock_lost` of that slot and the next, and the
chip registers and counter items that show them), and the model compares
them under a mask or as a range. `model.gen` refuses a master loss that
could stop the clock in a header or counter word, where the chip would lose
its frame.

The gearbox now takes its write phase from the first clk_sensor sighting
after a stop of three clk_sample cycles, where it used to wait for four
disagreeing sightings. At the switch back of master_loss_low all 32 lanes took that
early slip, so every lane had started on the wrong phase. The change did not
alter any result of the four cases, since the lanes carry the bit held
through the pause during those captures, but it keeps a lane from reading
half a bit off for about seven cycles where jitter could flip bits.

| Case | Before | After |
|---|---|---|
| master_loss | 9 failed (1 event, 8 counter snapshot) | 669 passed |
| master_loss_low | 2 failed (events 5 and 6) | 143 passed |
| master_loss_high | 2 failed (events 5 and 6) | 143 passed |
| master_slow_lock | 1 failed (event 5) | 256 passed |

Each new comparison was seen to fail on a bad input:

| Bad input | Result |
|---|---|
| Status bits 5 to 7 and `relocked` compared (mask 0x4000FF00, flags 0x2) | master_loss fails in event 5 and the counter snapshot, master_loss_low in events 5 and 6 |
| master_loss with the loss 80 ns earlier | `model.gen` refuses it: the clock may stop in chip 15's counter word |
| Previous gearbox with the new unit tests (+hold=21, +hold=45) | resync 7 cycles after the switch, FAIL |
| Model unit test: status bits 1, 2, 16 or 29, the counter, the reason, `clock_switch` or a data line changed under the switch mask | every one reported at its word |

Out of context the lane receiver meets 371.6 MHz on clk_sample (213 MHz
asked) and 125.8 MHz on clk_sensor (107 MHz), with 251 LUTs and 181 flops,
against 559.6 MHz, 127.0 MHz, 248 and 179 for the previous gearbox, both
placed with the lane_rx settings of flow/ooc.sh (seed 1).

With these commits: `make sim` (three cases side by side) 18 passed, 0
known misses; `make sim-full` full_basic passed in 17 s; `make unit
UNITS="rx sensor"` 32 and 272 passed; `make cosim` 239 passed; `make
model-test` 190 passed; `make lint` clean. Not run: the other unit suites,
synthesis and packing, the four-state run of the whole design, and CI as a
whole.
