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
