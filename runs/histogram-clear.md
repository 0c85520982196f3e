# Histogram clears in a burst, and the mask stage's word-count check

## Old counts after sixteen clears

A clear only advanced the histogram's 4-bit generation, and the sweep
rewrites one bin per idle cycle, 512 cycles a pass. The masks chapter relied
on clears coming at least a slot apart, which holds while the frame timer
runs. While RUN is clear a chip takes an action at once, so a host could fit
sixteen clears into one pass. The generation then wrapped onto the one that
unswept bins still carried, and their old counts came back.

The histogram now notes the generation whenever the sweep takes bin 0, which
starts a pass. Every bin has been rewritten since the pass before last
started, so the generation noted then is the oldest a bin can hold, and the
generation advances only while the next value is not that one. The mask
stage keeps a clear pending until `clear_ready` says a generation is free,
as it keeps a commit pending during its list scan. A power-up reset that
finds no free generation waits for one, and bin reads answer 0 meanwhile.
The masks chapter derives that no clear waits while the timer runs.

A probe in the build folder (not kept) drove `pixel_filter` alone in Icarus:
power-up, a clear and start, 15 bins loaded with counts in the current
generation, then sixteen clears of the chip with the timer stopped, each
polled until it was no longer pending, and a read of the 15 bins.

| RTL | Clears 1 to 15 pending | Clear 16 pending | Bins read back non-zero |
|---|---|---|---|
| c56cb81 | 5 cycles each | 5 cycles | 7 of 15 (bin 12 reads 23, bin 52 reads 33) |
| fe9c0e4 | 5 cycles each | 965 cycles | 0 of 15 |

The unit suite `filter` gained the case `histogram burst`: forty clears a few
cycles apart, each after a hit to a bin of its own, then fifteen clears and a
power-up reset with the bin read during its wait. Three planted faults fail
it, each by a check that the case makes:

```
PASS histogram burst (2552 checks; 1244 reads (0 during an update of their bin), 4 to 5 cycles, 1244 stall cycles, clears held 2860 cycles, a power-up reset 1143 cycles)
PASS fault no_room caught by histogram burst (the run did not end)
PASS fault power_no_wait caught by histogram burst (bin 10 read at cycle 7743 gave 00000001, the bin held 00000000)
PASS fault power_reads_bins caught by histogram burst (bin 10 read at cycle 7743 gave 00000001, the bin held 00000000)
```

`no_room` stops at the new assertion that no bin read for an access is older
than the oldest generation (`bin 105 of generation 13 is older than
generation 0`). On the old RTL the case cannot be built, because the bench
connects `clear_ready`, and `no_room` stands in for it.

With the wait written straight into the mask stage's `action_due`,
`pixel_filter` missed clk_sensor out of context (106.91 MHz against 107.01,
the path from the histogram's hold through `feed_ready` to `take_any`). The
stage now registers the wait (`clear_blocked`), so `action_due` has its old
width. flow/ooc.sh, seed 1:

| Unit | RTL | TRELLIS_COMB | TRELLIS_FF | clk_sensor MHz (target 107.01) |
|---|---|---|---|---|
| pixel_filter | c56cb81 | 1,808 | 1,219 | 113.08 |
| | fe9c0e4 | 1,821 | 1,234 | 112.46 |
| pixel_mask | c56cb81 | 1,541 | 737 | 118.75 |
| | fe9c0e4 | 1,543 | 738 | 118.86 |
| hit_histogram | c56cb81 | 226 | 223 | 115.42 |
| | fe9c0e4 | 228 | 237 | 117.30 |

Both `pixel_filter` critical paths lie in the mask stage's list walk and
queue, which the change does not touch. The same histogram RTL gave 241 and
228 TRELLIS_COMB in two runs, so the LUT figures move by about that much with
mapping alone. `make pack` on commit 288a782 and on an export of c56cb81:

| RTL | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| c56cb81 | 77,721 | 66,322 |
| 288a782 | 77,821 | 66,562 |

That is 15 flip-flops a chip (three 4-bit generations, the power-up wait,
`clear_ready` and `clear_blocked`) and about 6 LUTs.

## Mask-stage check on an unloaded count

`out_words` has no reset and is loaded at a frame start or a commit, but the
check against 2 x MAX_LEN looked at it in every cycle. A Verilator probe of
`pixel_mask` alone (`--x-initial unique`, reset asserted before the first
clock edge, no frames) ran three seeds:

| RTL | Seed 1 | Seed 7 (out_words 1,165) | Seed 42 |
|---|---|---|---|
| c56cb81 | no check | "more words than a frame holds" at the first edge | no check |
| ae70213 | no check in 2,000 cycles | no check in 2,000 cycles | no check in 2,000 cycles |

The check now looks only while `frame_open` is set. The other simulation
checks in rtl/ (mask stage, frame decoder, reorder buffer, gearbox) were read
and look only at registers with a reset, at registers loaded in every cycle,
or at registers under the flag that their own load sets. The two new checks
in `hit_histogram` look at `word` only with `access_valid`. A Verilator probe
of `hit_histogram` with the same options and forty clears as fast as
`clear_ready` allowed fired no check with seeds 1, 7, 42 and 99.

## Runs on the RTL of commit fe9c0e4

| Command | Result |
|---|---|
| `make lint` | clean |
| `make model-test` | 271 passed (two new tests of the held clear, both failing on the old model) |
| `make unit UNITS="mask histogram_smoke filter align" CASE_JOBS=1` | mask 20 passed and 3 listed misses, histogram_smoke 13, filter 69 (65 before), align 14 |
| `make sim CASES="histogram filter_resets filter_master_loss mask_pixels mask_commit mask_worst" CASE_JOBS=4` | 6 passed |
| `make sim CASE_JOBS=4` | 27 passed, 0 failed |
| `make four-state` | clean, and the planted reset fault caught |
| `bash flow/ooc.sh pixel_filter pixel_mask histogram` | 3 passed (table above) |

## Not checked

No top-level case writes clears while RUN is clear, and the case model still
refuses ACTIONs in cases with RUN writes, so the held clear is checked by the
unit cases, the model's own tests and the probe only. The mask stage's unit
benches tie `clear_ready` high, so its hold is seen only in the probe. The
power-up wait was not run at the top level, where the host cannot reach the
chip for 10 ms after a power-up reset. Coverage, the gate-level run and
place and route were not run.

## Filter suite time

With the clear's wait, the filter suite's planted fault no_sweep (the sweep
never runs) left a clear waiting for clear_ready forever, and the bench ran
into the 1,200 s time-out, so `make unit UNITS=filter` took 20 min 56 s and
CI's planted-fault stage ran it once per mutant. The bench now ends a run
with an error when one clear has waited 100,000 cycles, far beyond any
sweep. On commit 85aeece plus this change the suite takes 35 s, 69 passed,
and no_sweep fails with "clear_ready low for 100000 cycles, item 3159".
