# Line coverage of the RTL

`make coverage` on the RTL of commit 5472faf (Verilator 5.046): the 19 short
cases on the short build with `--coverage-line`, and full_basic, full_rates
and full_peak on the full-size build with it, merged by `verilator_coverage`
and tabled by tools/coverage_table.py. All 22 cases passed. The total is
96.31% (3,397 of 3,527 lines) against the 90% required. The first run of the
target, in a clean clone of commit a51d7e3, took 5 min 1 s with three jobs
and gave 3,394 of 3,524 lines; the per-chip status read's register stages
(commit 5472faf) added three lines to chip_regs.v, all covered. The table
below is the later run.

## How lines are counted

Verilator's line coverage puts a point on every procedural block, every
branch of an `if` or a conditional operator and every case item, with the
lines each point stands for. Declarations, continuous assignments, instances
and the generate structure carry none, so align_array, gray_to_bin, lane_rx,
rgmii_tx and spill_buffer, which hold nothing else, show no lines. The two
builds and the many instances of a module each have their own copy of a
point (fields `h` and `page` of coverage.dat). The table takes a point as
reached when any copy was, and a line as covered when every point on it was
reached. clock_gen and concentrator_top are not in the testbench build and
are not in the figure.

`verilator_coverage --annotate` counts per copy instead and includes tb_top
and the primitive models. It gives `Total coverage (3381/3613) 93.00%` for
the same data.

## Table

| file                     | lines covered | lines total | percent |
|--------------------------|--------------:|------------:|--------:|
| align_array.v            |             0 |           0 |       - |
| align_merge.v            |           287 |         324 |   88.58 |
| async_fifo.v             |            22 |          22 |  100.00 |
| bus_sync.v               |             8 |           8 |  100.00 |
| chip_regs.v              |           113 |         121 |   93.39 |
| clock_monitor.v          |            81 |          86 |   94.19 |
| concentrator.v           |            51 |          53 |   96.23 |
| counters.v               |           186 |         190 |   97.89 |
| crc32_byte.v             |             4 |           4 |  100.00 |
| frame_decoder.v          |           309 |         324 |   95.37 |
| frame_timer.v            |            25 |          27 |   92.59 |
| global_regs.v            |            98 |         101 |   97.03 |
| gray_to_bin.v            |             0 |           0 |       - |
| jtag_master.v            |           121 |         123 |   98.37 |
| keep_flop.v              |             3 |           3 |  100.00 |
| lane_rx.v                |             0 |           0 |       - |
| mac_rx.v                 |           228 |         244 |   93.44 |
| mac_tx.v                 |            58 |          64 |   90.62 |
| mdio_master.v            |            81 |          81 |  100.00 |
| merge_fifo.v             |            21 |          21 |  100.00 |
| merge_tree.v             |            10 |          10 |  100.00 |
| net_config_sync.v        |            26 |          26 |  100.00 |
| net_top.v                |             3 |           3 |  100.00 |
| packetizer.v             |           261 |         264 |   98.86 |
| pulse_sync.v             |            11 |          11 |  100.00 |
| reg_engine.v             |           230 |         239 |   96.23 |
| reorder_buffer.v         |           171 |         177 |   96.61 |
| reset_ctrl.v             |            21 |          21 |  100.00 |
| reset_stage.v            |             5 |           5 |  100.00 |
| reset_sync.v             |             5 |           5 |  100.00 |
| rgmii_rx.v               |             9 |           9 |  100.00 |
| rgmii_tx.v               |             0 |           0 |       - |
| rx_data_checker.v        |            44 |          44 |  100.00 |
| rx_decoder_lane.v        |            63 |          63 |  100.00 |
| rx_gearbox.v             |            44 |          45 |   97.78 |
| rx_phase_picker.v        |            59 |          59 |  100.00 |
| rx_word_aligner.v        |           125 |         129 |   96.90 |
| sdram_ctrl.v             |           359 |         364 |   98.63 |
| sensor_clock_switch.v    |            41 |          41 |  100.00 |
| slot_flags.v             |            39 |          41 |   95.12 |
| spill_buffer.v           |             0 |           0 |       - |
| spill_fifo.v             |            65 |          65 |  100.00 |
| spill_input.v            |            43 |          43 |  100.00 |
| spill_output.v           |            60 |          60 |  100.00 |
| sync_bits.v              |             7 |           7 |  100.00 |
| total                    |          3397 |        3527 |   96.31 |

clock_gen.v and concentrator_top.v are not in the testbench build.

## Before and after

The first merged run (short cases and full_basic, RTL of commit b819844) had
the global registers and the counter snapshot almost untouched, because no
case read them. The register_map case, added for this, reads and writes
every global register, takes a counter snapshot, reads the snapshot window
and sends two malformed requests. On the same RTL (commit f6a47ae) it gave:

| File | Before | After |
|------|-------:|------:|
| global_regs.v | 71 / 98 (72.45%) | 95 / 98 (96.94%) |
| counters.v | 151 / 190 (79.47%) | 184 / 190 (96.84%) |
| reg_engine.v | 223 / 239 (93.31%) | 230 / 239 (96.23%) |
| total | 3,173 / 3,362 (94.38%) | 3,239 / 3,362 (96.34%) |

full_rates and full_peak reached no line that the other cases had not, on
either RTL. The per-chip registers that main merged afterwards (chip_regs.v)
are read by the chip_registers case, and the total on the merged RTL is the
table above.

## Lines not reached

Line numbers are those of commit a51d7e3.

| File, lines | Why not reached | Test that would reach them |
|-------------|-----------------|----------------------------|
| align_merge 354-357, 405, 413-430, 557-559, 572-577 | Every scan found all 16 heads at the same slot, so the release pass (S_RELEASE, S_FREE) for heads below the newest slot never ran, nor its data path. | A chip whose frames reach the controller a slot late while the others are at the next one, for example a restart or counter jump timed so that its head lags at decision time. |
| align_merge 385-388 | A head never disappeared during a scan. | A soft reset of clk_sensor or a chip fault in the cycles of a scan. |
| align_merge 261, 623 | No truncated frame arrived while its chip was acquiring, and a new candidate offset never replaced an old one in the same record. | A truncate fault in the first frames after a resync. |
| align_merge 475, 483, 505 | The merge path never refused the controller's event and block header words (`can_issue` was always high there). | A long uplink pause with the spill ring full, so that the merge path backs up into the controller. |
| slot_flags 98-99 | No head was three or four slots older than the newest. | As for the release pass. |
| frame_timer 42-43 | RUN is never cleared and set again, so the timer never restarts after a stop. | A case that writes RUN 0 and then 1. |
| frame_decoder 524-526, 543-544, 574-577, 596-599, 607-608 | A cut of a frame with no frame open, a lane absent at the header, a length word above the limit or unequal on the two lanes, and a non-zero filler word were not generated. | The model has no fault for a bad length word or a bad filler; a fault type for each would reach them. |
| mac_rx 101-102, 108-113, 123-126, 416-426 | The host model sends only well-formed frames with a full preamble, so no frame without preamble, with RX_ER, above 2,047 bytes, or with a bad FCS, IP header or length arrives. | Register requests with a corrupted FCS, a bad IPv4 checksum, RX_ER set and a short preamble. |
| global_regs 219-221 | The same, so the IP, length and drop counters never count. | The same. |
| mac_tx 87-92, 124 | The packetizer never lets the MAC run dry inside a frame (underrun, which sends an error), and the default state arm is unreachable. | None in the harness: an underrun needs a stalled packetizer. |
| reg_engine 219, 222, 239, 243-244, 288, 332, 350, 424 | A request FIFO tail that marks a bad frame, 255 entries or more in one request, operation entries beyond the engine's RAM, a read with a non-zero data field, a request with no operations, a bus that never acknowledges (the 64-cycle time-out), and the default arm. | A request with no operations, and one with a read carrying data; the time-out needs a fault in the design. |
| chip_regs 190, 205-209, 214-215 | No write to a read-only per-chip register in clk_sensor and no access during a clk_sensor reset, so neither status 1 nor status 2 nor the handshake time-out was answered. | Per-chip register accesses timed into a clk_sensor soft reset, and a write to a read-only one. |
| clock_monitor 104-107, 182 | PLL_M always locked within the monitor's wait, so the re-reset of a PLL that does not lock never ran, and whenever the master was unqualified PLL_M was already locked and dividing. | A master loss with a `lock_ns` above the monitor's lock wait. |
| concentrator 569-570 | The LED stretch is 8,000,000 clk_core cycles (100 ms), longer than any case. | None at the short size. |
| counters 187-188, 277-278 | More than 15 pending pulses of one global counter, and a queue overflow, never happened. | A burst of snapshots during overload. |
| reorder_buffer 162-163, 404-407 | Buffer overflow with a word lost, and the simulation-only warnings, which mark illegal inputs. | Overflow needs a burst above the buffer's depth, which the alignment limits prevent. |
| rx_word_aligner 40-41, 53, 179, rx_gearbox 59 | Three bits never waited at once (one phase move at a time), a structure check in the stale state, and a gearbox disagreement without a slip. | A lane with a faster drift than the cases use. |
| jtag_master 126-127, sdram_ctrl 567, 772-773, 786-787, packetizer 118, 583-584 | A write to the read-only JTAG status register, a default arm, the SDRAM write and read paths disabled while busy, a fill word of zero, and a reply flushed mid-setup. | A write to the JTAG status register would reach the first; the others need resets at exact cycles. |

## Case results

Every case passed in this run. On the earlier RTL (clean clone of cecf6a5,
same 96.34% as above) six failed their checks and still counted the lines
they reached: the four master loss cases and reset_lane, which were listed
misses then, and reset_first, whose checker stopped with an exception while
describing a reply difference:

    File "model/check.py", line 304, in operation_difference
        for index, op in enumerate(request.reply.operations):
    AttributeError: 'NoneType' object has no attribute 'operations'

Both are gone on the merged RTL: reset_first passes, and model/check.py now
reports a reply to a request that the model expects no reply to instead of
stopping.

A run in which a case leaves no coverage file fails at the merge. That
happened once on the merged RTL, when register_map's writes fell within 3 us
of a slot classification after the frame timer change and model.gen refused
the case. The writes were moved to 44 us (a51d7e3).

## The table's own checks

tools/coverage_table.py was seen to fail (exit 1, one line on stderr) on a
missing coverage file, on a file with one garbled point line
(`coverage: bad.dat:101: unparsed line: C 'garbage line`), on an empty file,
on a missing Verilator source list, and on real data with `--min 99`
(`coverage: total 96.34% is below 99.00%`, the f6a47ae data). It passed on
the same data with the default 90%.

## Release 1.1

`make coverage` on the RTL of commit 1a2a061, the 27 short cases and the
three full-size cases, all 30 passing: 96.91% (4,297 of 4,434 lines) against
the 90% required. The files of the upgrade and of the review fixes:

| File | Lines covered | Lines total | Percent |
|---|---|---|---|
| action_unit.v | 70 | 77 | 90.91 |
| async_fifo.v | 27 | 27 | 100.00 |
| chip_regs.v | 189 | 200 | 94.50 |
| frame_decoder.v | 330 | 345 | 95.65 |
| hit_histogram.v | 101 | 102 | 99.02 |
| jtag_master.v | 128 | 130 | 98.46 |
| link_monitor.v | 38 | 38 | 100.00 |
| mask_read_select.v | 1 | 1 | 100.00 |
| packetizer.v | 287 | 293 | 97.95 |
| pixel_filter.v | 40 | 40 | 100.00 |
| pixel_mask.v | 476 | 494 | 96.36 |


## RTL of commit 83d405d

`make coverage` after the later frame deadline, the clock switch reversal
fix and the histogram clear's wait, with the two new short cases (skew,
hist_clears) in the list: 32 cases, all passing, 96.89% (4,326 of 4,465
lines). The changed files:

| File | Lines covered | Lines total | Percent |
|---|---|---|---|
| action_unit.v | 70 | 77 | 90.91 |
| frame_decoder.v | 341 | 356 | 95.79 |
| hit_histogram.v | 115 | 118 | 97.46 |
| pixel_filter.v | 40 | 40 | 100.00 |
| pixel_mask.v | 478 | 496 | 96.37 |
| sensor_clock_switch.v | 43 | 43 | 100.00 |

## RTL of commit 651c0f5

`make coverage` after the decoders' clock switch tag, with switch_inflight
in the list: 33 cases, all passing, 96.96% (4,340 of 4,476 lines; on commit
cbc71b1, with one age counter, 4,334 of 4,470). The changed files:

| File | Lines covered | Lines total | Percent |
|---|---|---|---|
| frame_decoder.v | 354 | 367 | 96.46 |
| rx_decoder_lane.v | 66 | 66 | 100.00 |
| slot_flags.v | 42 | 43 | 97.67 |

## RTL of commit 48944b0

`make coverage` on commit fd19d65, after the clock monitor's Gray count of
switches, with the reversal case in the list: 34 cases, all passing, 96.96%
(4,340 of 4,476 lines), 6 min 29 s. The line counts of the changed files
stay as they were, since the count replaced the toggle line for line:

| File | Lines covered | Lines total | Percent |
|---|---|---|---|
| clock_monitor.v | 81 | 86 | 94.19 |
| concentrator.v | 53 | 55 | 96.36 |

Line coverage does not tell a reversal's double step from a single one;
the sensor unit suite checks the count step by step.
