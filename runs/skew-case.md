# Lane skew on full-length frames: the skew and full_skew cases

The pin plan allows the two lanes of a chip to arrive up to 8 words apart,
and the data formats allow L up to 570 (58 in the short configuration). A
frame inside both limits should reach its event as a data block. The two
cases put full-length frames on every chip, with exactly 2L data words so the
expected N is known without the model, and skew the lanes both ways. D1 lags
D0 by 1, 2, 3, 4.5, 5 and 8 words on chips 1, 3, 5, 12, 8 and 10, and D0
lags D1 by 1, 2, 3, 5, 7.5 and 8 words on chips 2, 4, 6, 9, 13 and 11.
Chips 0, 7, 14 and 15 have no skew. Each case requires a reason 0 block with
2L words from every chip in every event (``data_blocks``). Run on commit
e2c1972 with the RTL of main, Verilator 5.046.

## Result on this design

Both cases fail at model.gen, because the model already cuts the frames:

```
PYTHON=... bash tests/run_cases.sh skew full_skew
FAIL skew at gen (0 s), see build/sim/skew/gen.log
    model.gen: the model itself misses expect data_blocks: slot 7 chip 5 has reason 5 with 0 words, expected reason 0 with 116
FAIL full_skew at gen (0 s), see build/sim/full_skew/gen.log
    model.gen: the model itself misses expect data_blocks: slot 3 chip 13 has reason 5 with 0 words, expected reason 0 with 1140
0 passed, 2 failed
```

The same 8 chips fail in every slot of both cases, 64 lines in skew and 32
in full_skew. To see what the RTL does, we ran copies of the two cases with
``data_blocks`` removed through gen, the harness and the checker (build/probe),
and then the checker with the real case files on those captures:

```
skew, without data_blocks:       123 passed, 0 failed
skew, checker with the case:     123 passed, 64 failed
  FAIL expect: expect data_blocks: slot 0 chip 5 has reason 5 with 0 words, expected reason 0 with 116
full_skew, without data_blocks:  193 passed, 0 failed   (harness 11.8 s, 3.3 M evaluations)
full_skew, checker with the case: 193 passed, 32 failed
```

So the RTL agrees with the model bit for bit on the cut, and only the
``data_blocks`` check catches it. Event 2 of full_skew, from capture.bin:

| Chips | Lane skew | Block header (x the chip) | Reason | N | Status |
|---|---|---|---|---|---|
| 0, 7, 14, 15 | none | 0xB1x0011D00000474 | 0 | 1,140 | 0xC0000000 |
| 1, 2 | D1 1 word late, D0 1 word late | 0xB1x0011D00000474 | 0 | 1,140 | 0xC0000000 |
| 3, 4 | D1 2 words late, D0 2 words late | 0xB1x0011D00000474 | 0 | 1,140 | 0xC0000000 |
| 5, 6 | D1 3 words late, D0 3 words late | 0xB1x5100000000000 | 5, relocked | 0 | 0x00000001 |
| 8, 9 | D1 5 words late, D0 5 words late | 0xB1x5100000000000 | 5, relocked | 0 | 0x00000001 |
| 12, 13 | D1 4.5 words late, D0 7.5 words late | 0xB1x5100000000000 | 5, relocked | 0 | 0x00000001 |
| 10, 11 | D1 8 words late, D0 8 words late | 0xB1x5100000000000 | 5, relocked | 0 | 0x00000001 |

The short case gives the same picture with N = 116 (block header
0xB1x0001D00000074) on the same chips. A frame with 2 words of skew still
ends in time at full length in both configurations, and 3 words do not. As
a control, a copy of skew with ``max_length`` 52 (N = 104), the longest
frame that the model chapter says survives 8 words of skew, passes every
check, ``data_blocks`` too (174 passed, 0 failed).

## Cause

The frame's deadline is the opening of the chip's next header window, which
comes with the leading lane's window. The lagging lane of a full frame is
still sending its last words then, so the frame is committed Truncated
(status bit 0 alone), and because an acquired frame that does not end with
both trailers takes the decoder out of tracking, every event has the chip as
a resynchronizing placeholder.

## After the deadline change

The deadline became the opening of the later lane window of the chip's next
slot (runs/frame-deadline.md), in the rules, the RTL and the model. On the
merge of that change (commit 150461c) both cases pass and their rows left
tests/known_misses.tsv:

```
make sim CASES="skew faults master_loss"   skew: 174 passed, 0 failed (check.log)
make sim-full                              full_skew: 367 passed, 0 failed; full_basic passes
```

## Other runs

The generator changes (negative ``skew_bits``, ``length: filled``) leave
every other case as it was: model.gen on the 30 other case files gives
byte-identical lanes.bin, harness.json, expected_events.bin and log on
commit c56cb81 and on commit a284ee9. ``make model-test``: 276 passed.
``make sim CASE_JOBS=4``: 27 passed, 1 known miss (skew), 0 problems, 1 min
14 s. ``make sim-full``: full_basic passes (16 s), full_skew is the known
miss. Coverage, gate-level and the rates were not run.
