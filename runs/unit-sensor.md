# Unit testbenches of sensor control and the counters

The testbenches in tests/unit/sensor check jtag_master, counters,
clock_monitor, clock_select, bus_sync and reset_ctrl against the sensor
control, counters and resets chapters of the specification and the interface
document. They were written from those documents and use only the port lists
of the RTL, with one exception: the wrap-around check of the counters writes
two values just below 2^32 into the live counter memory through its
hierarchical name (`dut.live`), because 2^32 increments cannot be simulated.

```
tests/unit/sensor/run.sh
```

The script builds nine Icarus Verilog 13 configurations (`iverilog -g2012`),
runs 16 clean simulations and 97 simulations with a planted fault in
parallel (JOBS at a time, 14 by default), and prints one line per check and
per planted fault. It fails on a missing tool, an Icarus older than 13, a
build error, a simulation that does not reach its `DONE` line, an unknown
output line and a check that never ran. The latest run, on commit 0689e73,
printed `307 passed, 0 failed` (Switch count and reversals, at the end).

The first run printed `168 passed, 36 failed` after 69 s on the shared
15-core machine, which other jobs held at a load average of about 60. Its
67 planted faults were all caught (84 lines, one per fault and check), so the
36 failures were all places where the RTL disagreed with the documents. The
RTL of that run is commit 0117c38 for jtag_master.v, counters.v,
clock_monitor.v, clock_select.v and bus_sync.v. reset_ctrl.v was taken from
the working tree (blob b5448621), which differs from that commit.

## Testbenches

| File | Unit | Environment |
|---|---|---|
| tb_jtag_master.sv | jtag_master | Four-chip chain (3, 5, 7 and 9 bit shift registers, shift on TCK rising, TDO on falling), 40 ns TDO cable delay. Runs of 1, 16, 17, 20, 33, 40, 64 and 8,192 cycles at half periods 4 to 255. `+wrap_only` runs 65,537 starts during one 8,192-cycle run |
| tb_counters.sv | counters | Reference count of all 512 entries. Random and worst-case records, global pulses, snapshots under traffic, request sweep near the end of a copy, flood, resets |
| tb_clock_monitor.sv | clock_monitor | SLOT_CYCLES 1,024 for every case, 9,216 for power-up, one loss, a master 1% off and one 300 ppm off. With 1,024, 15 returns to the master are reversed by a loss of PLL_M's lock |
| tb_clock_select.sv | clock_select | 300 switches at random times and phases per clock pair |
| tb_bus_sync.sv | bus_sync | 1,000 changes with a random delay per bit up to 0.9 of the shorter period, widths 8 and 18 |
| tb_reset_ctrl.sv | reset_ctrl | Eight clocks that can each be stopped, button, PLL locks, soft requests of 1 to 7 clk_core cycles as the register engine gives them |
| check.vh | | Check bookkeeping and fault selection |

## Results of the first run

| Run | Passed | Failed |
|---|---|---|
| jtag | 7 | 13 |
| jtag_wrap | 6 | 5 |
| counters | 15 | 10 |
| monitor_short (1,024) | 13 | 1 |
| monitor_full (9,216) | 10 | 0 |
| select_80, 160, one_percent, 60, 60_back | 3 each | 1 each |
| bus_8, bus_18 | 4 each | 0 |
| reset | 10 | 2 |
| planted faults | 84 | 0 |

A few lines of the reports:

```
INFO stop 1: loss seen 1098.2 ns after the last master edge
INFO second start accepted from 17 cycles after the first
INFO a second request starts one more copy from 512 cycles after the first
INFO soft bit 1: rst_sensor held 38.3 clk_core cycles after a request of 4
INFO 300 switches, shortest output pulse 6.250 ns, worst switch latency 54.492 ns
ERROR burst_all_chips_no_loss: burst: entry 3 (chip 0 item 3) reads 9, expected 10
ERROR events_emitted_dropped_from_pulses: 3 emitted and 2 dropped records, 2 and 3 pulses: events emitted 5, dropped 5
```

## Where the code disagrees with the documents

| # | Unit | Failing checks | The code | The documents |
|---|---|---|---|---|
| 1 | jtag_master | tms_tdi_values, tdo_writeback, reset_memory, end_state | Takes TMS from bits 15:0 and TDI from bits 31:16, and writes TDO into 31:16 | TDI in 15:0, replaced by TDO, and TMS in 31:16 (sensor control, JTAG masters, Vector memory) |
| 2 | jtag_master | end_state | After the last cycle TMS keeps the last cycle's value | TMS is driven high after the last cycle (sensor control, JTAG masters, Runs) |
| 3 | jtag_master | reg_reset, reset_registers | JTAG_DIVIDER resets to 8 | Reset value 4 (interface, JTAG masters) |
| 4 | jtag_master | reg_access, zero_length | JTAG_LENGTH keeps 13 bits: 8,192 reads back 0, 8,193 gives 1, 16,383 gives 8,191. A start with length 0 runs 8,192 cycles | 13:0 holds 1 to 8,192, larger values are stored as 8,192, and a start with length 0 does nothing (interface, JTAG masters; sensor control, Runs) |
| 5 | jtag_master | ignored_count, ignored_count_wrap, start_at_run_end, reg_access | JTAG_STATUS 31:16 stays 0. Offset 4 answers a read with status 0 and a write with status 3 | The ignored-start count is in JTAG_STATUS 31:16, and offsets 4 to 63 answer status 1 (interface, JTAG masters) |
| 6 | jtag_master | busy_vector_access | While busy, a vector read answers status 0 with the data and a vector write answers status 3 (the write is not done) | Every vector access while busy answers status 2 with data 0 (interface, JTAG masters and Where requests meet) |
| 7 | jtag_master | busy_config_write | Writes to JTAG_LENGTH and JTAG_DIVIDER while busy are done | Not done, and the reply shows the unchanged value (interface, JTAG masters; sensor control, Runs) |
| 8 | jtag_master | vector_rw | The vector memory reads X before it is written | Zeros after configuration (interface, JTAG masters) |
| 9 | counters | events_emitted_dropped_from_pulses, global_counts | Events emitted and dropped are counted from the event records and from global_pulse 0 and 1 | The global counts arrive as single pulses (counters, Sources) |
| 10 | counters | reserved_entries_zero | Pulses on globals 5 to 15 are counted into entries 61 to 63, 92 to 95 and 124 to 127 | Reserved globals and unlisted entries stay zero (counters, Counter list) |
| 11 | counters | burst_all_chips_no_loss, overflow_clear_in_normal_use | One record in which every chip hits its 20 items loses increments and sets overflow. After 8 such records a slot apart and a back-to-back pair, 258 of 450 entries are one short | 320 increments fit the 1,024-cycle slot, a record that waits is never overwritten, and a test must see overflow stay clear (counters, Engine) |
| 12 | counters | status_bit_counts, flag_counts, snapshot_consistent, overflow_clear_in_normal_use | A snapshot copy that falls on the scan of a sparse record, with records a slot apart, loses increments and sets overflow. Later snapshots then hold no prefix of the records | Increments that arrive during the copy wait in the queue and appear in the next snapshot (counters, Snapshot) |
| 13 | counters | events_wait_during_clearing, overflow_clear_in_normal_use | A record sent 100 cycles into the clearing walk after a reset loses increments in 9 entries and sets overflow | Increments wait while the clearing bit is high (counters, After a reset) |
| 14 | counters | window_zero_before_snapshot | The snapshot window reads X before the first snapshot | The window holds zeros until the first snapshot (interface, Counter snapshot) |
| 15 | clock_monitor | off_frequency_rejected | With SLOT_CYCLES 1,024, a master 2% or 3% fast or slow qualifies. 5% is rejected | The count must be within 2 of SLOT_CYCLES / 4 (256 here), which rejects anything beyond about 1.2% (sensor control, Clock monitor, Return). With 9,216 the code rejects 1% as documented |
| 16 | clock_select | switch_latency | The first edge of the new clock reaches the output more than 31 and up to 56 ns after the select changes with both inputs near 80 MHz (up to 4.5 periods), up to 66 ns with one input at 60 MHz and up to 27 ns at 160 MHz | The loss budget counts at most two clk_sensor periods in the selector (sensor control, Clock monitor, Loss). The check allows 2.5 periods of the slower clock |
| 17 | reset_ctrl | powerup_asserts_all, rx_released_when_clock_runs | With only clk_lo and the master running, rst_core_por, rst_core, rst_sensor_por, rst_sensor, rst_sample, rst_sdram, rst_tx and rst_rx are X until the first edge of their own clock. rst_rx stays X until rgmii_rxc runs | Every domain is held in reset at power-up, with the reset asserted asynchronously (resets, first paragraph and Power-up) |

The jtag_wrap run fails reg_access, vector_rw, tms_tdi_values and
tdo_writeback for rows 4, 8 and 1, and ignored_count_wrap for row 5.

For rows 1 and 5 we also ran testbench copies in build/ only. With the layout
of row 1 swapped in the testbench, tms_tdi_values, tdo_writeback and
reset_memory pass, so TCK timing, the TDO capture point and the extent of the
write-back agree with the documents. Reading the count from offset 4 instead
of JTAG_STATUS, a start up to 16 cycles after the first start of a two-cycle
run was ignored and counted and from 17 cycles on it started a new run, so
the end-of-run rule itself holds and only the register location differs.
For row 11 a copy with a snapshot after the first worst-case record showed 113
entries short and overflow set, so one record is enough.

Rows 9 and 10 have no effect in the assembled design today, because the top
level ties global_pulse 0, 1 and 5 to 15 low, but the unit and the counters
chapter must still be brought together. In row 16 the loss still completes
in about 1.16 us against the specification's 2 us.

The counters chapter also contradicts itself: "Items 0 to 21 count every
classified event, emitted or dropped", while its table counts item 21
(reason 1) only in an emitted event. The testbench follows the table, and the
code agrees with it.

Two points of the task statement differ from the documents. It reads a
JTAG_LENGTH of 0 as 8,192, while the documents make a start with length 0 do
nothing, and the testbench follows the documents. It also asks that a master
1% off must not qualify, but at SLOT_CYCLES 1,024 the documented tolerance
of 2 on 256 changes accepts 258, so 1% is checked at 9,216 and 2% at 1,024.

## Planted faults

Every check was seen to fail on a bad input. Each fault is planted in the
testbench, between the unit and the checks or in the stimulus and its
reference, never in the RTL. run.sh runs each fault and passes it only if
every check listed fails, and it fails any check that has no fault.

| Testbench | Fault | Planted as | Checks that must fail |
|---|---|---|---|
| jtag | tck_short | TCK seen by the chain and checks rises one cycle late | tck_timing |
| jtag | tms_late | TMS seen one clk_core cycle late | tms_tdi_timing |
| jtag | tdi_flip | TDI inverted around cycle 5 of the 20-cycle run | tms_tdi_values |
| jtag | tdo_late | TDO to the master delayed by another 100 ns | tdo_writeback |
| jtag | divider_rdata | JTAG_DIVIDER replies with bit 0 inverted | reg_reset, reset_registers |
| jtag | length_rdata | JTAG_LENGTH replies with bit 1 inverted | reg_access, busy_config_write |
| jtag | busy_mask | JTAG_STATUS busy bit read as 0 | busy_done |
| jtag | vector_status | Status 2 on a vector access read as 0 | busy_vector_access |
| jtag | ignored_rdata | Ignored count read one higher (also with `+wrap_only`) | ignored_count, ignored_count_wrap |
| jtag | zero_length_one | Length 1 written where 0 is intended | zero_length |
| jtag | drop_end_start | The second start of each pair never reaches the master | start_at_run_end |
| jtag | reset_tms | TMS seen low during reset | pins_reset, reset_pins |
| jtag | end_tms | TMS seen low after the last rise of a run | end_state |
| jtag | word2_rdata | Vector word 2 read with bit 20 inverted | vector_rw, reset_memory |
| jtag | drop_first_access | The read in the first cycle after reset never reaches the master | reset_first_access |
| jtag | chain_length | Last chip of the chain model one bit longer than the check assumes | chain_model |
| jtag | next_run_flip | TDI inverted in cycle 1 of the run restarted as soon as busy clears | start_after_run |
| jtag | read_after_flip | Bit 0 inverted in every reply to the reads across the end of a run | read_after_run |
| counters | event_drop | Every seventh record hidden from the unit | kind_counts, burst_all_chips_no_loss, snapshot_consistent |
| counters | chip_swap | Chips 0 and 1 swapped in the record | status_bit_counts, flag_counts |
| counters | reason_dropped | Dropped records given to the unit as emitted | reason_counts_emitted_only |
| counters | pulse_drop | Pulses of global 2 hidden | global_counts |
| counters | reserved_poke | Entry 156 read one higher | reserved_entries_zero |
| counters | hwm_offset | spill_used given one higher | spill_high_water_mark |
| counters | wrap_preload | Entry 64 preloaded one lower than the reference | wrap_at_2_32 |
| counters | busy_mask | Busy bit read as 0 | snapshot_busy_time |
| counters | snapshot_before_read | Snapshot taken before the read that must see the old one | host_reads_snapshot |
| counters | window_plus | Entry 5 read one higher | snapshot_consistent |
| counters | delay_request | Second request sent after the copy instead of in mid-copy | snapshot_request_while_busy |
| counters | sweep_drop | Every other request of the sweep hidden | snapshot_request_at_copy_end |
| counters | mask_overflow | Overflow bit read as 0 | overflow_set_on_loss, overflow_sticky |
| counters | force_overflow | Overflow bit read as 1 | overflow_clear_in_normal_use |
| counters | clearing_mask | Clearing bit read as 0 | clearing_bit, first_access_after_reset |
| counters | drop_first_access | The read in the first cycle after reset hidden | first_access_after_reset |
| counters | status_flip | Status 3 read as 0 | bus_status |
| counters | window_or | Window read with bit 0 set | window_zero_before_snapshot |
| counters | clearing_event_drop | The record sent during clearing hidden | events_wait_during_clearing |
| counters | skip_reset | Reset not applied while the reference is cleared | reset_clears_live_counts |
| counters | extra_snapshot | Snapshot taken after the reset before the window is read | snapshot_kept_over_reset |
| counters | global_pulse_only | One extra pulse of global 0 left out of the reference | events_emitted_dropped_from_pulses |
| monitor | late_select | select_local seen 1 us late | loss_within_2us, loss_within_budget_1_2us |
| monitor | lock_hidden | pll_m_lock held high at the monitor | lock_loss_switch_time, no_qualification_without_lock, qualification_restarts_after_loss |
| monitor | nominal_master | Master left at 80 MHz in the off-frequency case | off_frequency_rejected |
| monitor | far_master | Master 10% fast in the near-frequency case | near_frequency_accepted |
| monitor | ready_early | Master taken as ready 2 us earlier | qualification_window |
| monitor | slot_shift | Slot toggle reaches the monitor 300 ns late | return_at_slot_start |
| monitor | timer_on | timer_running held high at the monitor | return_with_timer_stopped |
| monitor | count_extra | switch_count seen one Gray step ahead from 1 us after the first return, with the select steady | switch_count_no_step_without_change |
| monitor | count_binary | switch_count seen as a binary count (00, 01, 10, 11) | switch_count_gray_order |
| monitor | count_late | switch_count seen one clk_lo cycle late | switch_count_4_cycles_after_change, reversal_count_two_steps |
| monitor | count_early | select_local seen by the count checks one clk_lo cycle late, so the count comes 3 cycles after the change | switch_count_4_cycles_after_change, reversal_count_two_steps |
| monitor | count_toggle | switch_count seen as a single toggle (bit 0 changes at every switch, bit 1 stays 0), so a reversal cancels | reversal_count_two_steps, switch_count_gray_order |
| monitor | count_lost | The third step of switch_count never seen | switch_count_step_per_change |
| monitor | select_early | select_local seen low in the first microsecond | powerup_on_local |
| monitor | master_gap | 1.5 us gap in the master at the monitor only | no_false_loss |
| monitor | qual_stuck | master_qualified seen high once it has risen | qualified_cleared_on_loss |
| monitor | reset_early | pll_m_reset seen high as soon as the select is local | pll_reset_after_switch |
| monitor | reset_dropped | pll_m_reset seen low while the master is stopped | pll_reset_held_while_master_absent |
| monitor | release_late | pll_m_reset seen high for another 800 ns after each fall | pll_reset_release_time |
| monitor | no_retry | The reset after a lock wait without lock hidden | pll_reset_again_without_lock |
| select | runt | 0.5 ns pulse added after each select change | no_runt_pulse |
| select | stuck | Output seen as clk0 | follows_selected_clock |
| select | xout | Output seen as X at the end | output_known |
| select | late_switch | Output seen low for 4 periods after each change | switch_latency |
| bus | mix | Bit 0 seen straight from the input | never_mixed |
| bus | slow | Output seen 10 cycles late | delivered_within_8_cycles |
| bus | reset_value | Bit 0 inverted during reset | reset_value |
| bus | xout | Output seen as X at the end | output_known |
| reset | slow_assert | Outputs seen 200 ns late | soft_reset_asserted_asynchronously, pll_loss_resets_all, button_resets_all |
| reset | off_edge | Releases seen 1 ns after the edge | release_on_own_clock_edge |
| reset | cross_domain | rst_sdram seen with soft bit 3 | soft_reset_own_domains_only |
| reset | por_short | Button release taken as 1 us later | powerup_release_time |
| reset | pll_ignored | PLL locks held high at the unit after power-up | pll_loss_resets_all, powerup_waits_for_plls |
| reset | button_ignored | Button held released at the unit after power-up | button_resets_all |
| reset | release_stopped | Outputs seen low while their clock is stopped | rx_released_when_clock_runs, release_waits_for_own_clock |
| reset | xout | Outputs seen as X at 200 ns | powerup_asserts_all |
| reset | release_early | Outputs seen low 10 ns after each assertion | soft_reset_long_enough, soft_reset_about_40_cycles |

For the checks of the disagreement table the failure against the RTL is
itself a failure on a bad input, and the planted fault shows the same check
failing for its own reason.

## Not checked

- The simulations have no delays and no metastability. bus_sync showed mixed
  values in an early run with 10 ns of bit skew into 125 MHz, which is more
  than the crossing's bound of one destination period, so it is not listed as
  a disagreement, but it is the assumption the crossing rests on.
- clock_select was not run with an input that stops. The clock chapter
  relies on PLL_M running on after a loss, and the selector needs both inputs
  to complete a switch. The sensor clock switch that replaced
  clock_select is run with stopped inputs in runs/sensor-clock-switch.md.
- The JTAG chain model uses one TDO cable delay (40 ns) and one bus request
  at a time.
- reset_ctrl was run with the PLL clocks running through a loss of lock, and
  no soft request was made while the power-up reset was active.
- The live counter memory is 32 bits wide, so bits 35:32 do not exist and were
  not checked.
- run.sh uses seed 1. Seeds 2 and 3 were run by hand for the JTAG, counter,
  monitor, reset and bus testbenches and gave the same failures and no others.

## Follow-up run after the RTL fixes

The JTAG master, counters, clock monitor and reset synchronizer were changed
to the documents (word layout, JTAG_STATUS 31:16, length and half-period
limits, status 2 for vector access while busy, TMS high after a run, memories
starting at zero; counter globals from pulses with per-source pending counts,
the scanner stopping short of a full queue, the worst-case record and a
snapshot during a record; the monitor's divide by 8 and change count; reset
flops starting asserted). The selector's switch latency bound in the
clock-selector bench now follows the revised budget in the sensor control
chapter (two falling edges of each clock, up to five periods of the slower
clock), and its planted late-switch fault was lengthened to eight periods to
stay outside that bound.

`tests/unit/sensor/run.sh` then printed `200 passed, 3 failed`. The three
misses are planted faults that the benches do not catch, so they are
weaknesses of the benches and stay listed:

| Fault | Check that should catch it | Why it is missed |
|---|---|---|
| busy_mask (JTAG busy bit read as 0) | busy_done | the run times out waiting for busy instead of failing the check |
| ignored_rdata (ignored count read one high) | ignored_count | the check compares two reads, so a constant offset cancels |
| ignored_rdata | ignored_count_wrap | same |

## A start or a read as soon as busy clears

Two checks were added for the start right after a run. start_after_run
requests a start on every clk_core cycle for 16 cycles from the last TCK
rise of runs of 12, 16, 20 and 32 cycles (half period 4). Exactly one start
must be taken, 15 counted as ignored, and the run that follows must play the
vector with the first run's TDO written back. read_after_run reads the run's
last word on every cycle for 16 cycles from the last rise (runs of 12 and 32
cycles) and expects status 2 and then the word with its TDO.

On jtag_master.v of commit 1a73f83, with busy cleared on the last TCK fall,
both fail (`tests/unit/sensor/run.sh`, `273 passed, 3 failed`; the third
failure is the busy_mask fault, whose run then waited forever in the new
checks and was bounded afterwards):

```
ERROR start_after_run: run of 12 restarted, cycle 0: TMS 1 TDI 1 at the rise, written-back vector TMS 1 TDI 0
ERROR start_after_run: run of 16 restarted, cycle 0: TMS 0 TDI 0 at the rise, written-back vector TMS 1 TDI 1
ERROR read_after_run: read of word 0 as the run of 12 ends gives 357b986a, written back 357b9008
ERROR read_after_run: read of word 1 as the run of 32 ends gives 7854acf0, written back 7854eb86
```

The start was taken on the first cycle after the fall, when the shifter's
read port still held the word read before the write-back. With busy held two
cycles longer both checks pass, and the start pair of start_at_run_end is
first accepted 19 cycles after the first start instead of 17.

Run again later on the final bench, with only the master of commit 1a73f83
put back in a scratch copy, the suite printed `274 passed, 2 failed`, the
two being start_after_run and read_after_run with the errors above. The
top-level jtag case on that copy fails with 4 errors, all on chain 0 (chips
0 to 3 load instructions they do not have, TCK cycle 649). The other three
masters pass there, so the case alone catches the fault on one master of
four.

## Switch count and reversals

Commit 48944b0 replaced the monitor's switch_toggle with switch_count, a
two-bit Gray count of select changes (00, 01, 11, 10) that steps at every
change of select_local and goes out 4 clk_lo cycles after it. A return to the
master that a loss of PLL_M's lock reverses changes the select twice within
a few cycles, and a toggle came back to its old level, while the count ends
two steps on. The monitor bench still used the toggle, so on 48944b0 the
suite failed to build both monitor configurations and printed
`243 passed, 22 failed` (2 builds, 2 runs not built, 18 monitor fault lines
not caught).

The bench now samples select_local and switch_count in the middle of every
clk_lo cycle and pairs each step with the oldest select change that has no
step yet. switch_toggle_per_switch is replaced by five checks:

| Check | Rule |
|---|---|
| switch_count_step_per_change | Every select change is followed by a step within 8 cycles, and the totals agree at every quiet point |
| switch_count_no_step_without_change | No step without a select change waiting for one |
| switch_count_gray_order | 00 after reset, then each step to the next of 00, 01, 11, 10 |
| switch_count_4_cycles_after_change | Each step exactly 4 clk_lo cycles after its change |
| reversal_count_two_steps | In each reversed return, exactly two changes and two steps, in order, each 4 cycles after its change, and the count then differs from its value before the return in both bits |

The reversals run with SLOT_CYCLES 1,024 only. After a loss, each of 15
returns is reversed by dropping PLL_M's lock from 2 cycles before to 20
cycles after the clk_lo edge on which the select falls (-2 to 10, 14 and
20). The select then comes back 1 to 13, 17 and 23 clk_lo cycles after the
return, and the monitor requalifies the master before the next one. The
drops before the fall are timed from the slot toggle, on the RTL's timing of
the slot start through two flops, and the reported intervals show that they
came out as intended.

`make unit UNITS=sensor` on commit 0689e73 (RTL of 48944b0), with JOBS=4,
printed `sensor: 307 passed, 0 known misses, 0 problems` after 60 s at a load
average of about 7. All 97 planted faults were caught (117 lines).

| | 48944b0, toggle bench | 0689e73 |
|---|---|---|
| Builds | 7 of 9 | 9 of 9 |
| Clean-run lines passed | 152 of 156 | 190 of 190 |
| Planted-fault lines caught | 91 of 109 | 117 of 117 |
| Result line | `243 passed, 22 failed` | `307 passed, 0 failed` |

```
INFO lock drop -2: select back after 1 clk_lo cycles, count 11 -> 10 -> 00, steps 4 and 4 cycles after their changes
INFO lock drop 9: select back after 12 clk_lo cycles, count 00 -> 01 -> 11, steps 4 and 4 cycles after their changes
INFO lock drop 20: select back after 23 clk_lo cycles, count 11 -> 10 -> 00, steps 4 and 4 cycles after their changes
CHECK switch_count_4_cycles_after_change PASS runs=63 fails=0
CHECK reversal_count_two_steps PASS runs=15 fails=0
```

Each new planted fault fails the checks of its row, and only count_binary
fails another (reversal_count_two_steps). With count_toggle, which shows the
old single-toggle behaviour, every reversal fails:

```
ERROR reversal_count_two_steps: lock drop -2: select back after 1 clk_lo cycles, count 00 -> 01 -> 00, steps 4 and 4 cycles after their changes
ERROR switch_count_gray_order: count stepped from 01 to 00 (t=31920000)
```

Seeds 2 and 3 were run by hand on the 1,024 build, with every check passing
and the same reversal intervals.

Not checked here:

- The sensor side of the count (the clk_sensor switch event from a change of
  one or two bits, and the clk_core counter counting every change) is in the
  concentrator, outside this suite.
- Before a return the select has changed an even number of times, so the
  reversals start from 00 or 11 only. Every Gray step still occurs in them.
- The clocks and sensor control chapters still describe a single toggle, and
  row 38 of runs/crossings.md names switch_toggle from its run on the earlier
  RTL. Neither was changed here.
