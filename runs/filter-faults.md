# Histogram clears while RUN is clear, and the mask stage's checks at power-up

Two faults of the filter each got a test at the top level. Both tests fail
on the RTL of commit c56cb81. The fixes of the RTL are not part of this
record.

## Sixteen clears in one request

A clear only advances the histogram's 4-bit generation, and the sweep needs
512 idle cycles for a pass over the bins. While RUN is clear an action is
taken at once, so sixteen clears in one request wrap the generation before
the sweep has rewritten every bin, and the bins it has not reached show
their old counts again.

The case hist_clears (tests/cases/filter_cases.py) has chip 0 counting by
column from slot 2 and clears RUN near the end of slot 5. A read 10 us later
finds 29 bins nonzero, as the model predicts. One request 30 us after the
RUN write then clears chip 0 sixteen times, each clear followed by a read
of ACTION_STATUS, and reads HIST_FRAMES and the 29 bins. Their expected
value of 0 is written into the case (`expect_data`), because the model's
windows overlap the clears there and it allows the old count as well. The
final reads take all 512 bins, where the model predicts 0 exactly.

`tests/run_cases.sh hist_clears` on c56cb81 gave `1485 passed, 26 failed`.
ACTION_STATUS kept its ignored count at 0, so every clear was taken, and 13
of the 29 bins read their old counts in the request and at the final reads:

```
FAIL expected data: session 1 sequence 5 operation 35 at 0x2000: status 0, 0x2; the case expects status 0, 0x0
FAIL expected data: session 1 sequence 5 operation 51 at 0x209c: status 0, 0x3; the case expects status 0, 0x0
FAIL histogram bin: chip 0 bin 0 at 0x2000 (read, request at 321148.0 ns, reply at 559026000 ps): status 0, 0x2; expected status 0, 0x0
```

The model did not follow ACTIONs in a case with a RUN clear before this
case. It now takes the timer's stops, and it accepts an ACTION that may meet
the end of the one before when the two are the same action, without a
commit, taken at once at one stop. It then leaves the ignored count of
ACTION_STATUS uncompared (model chapter).

## Power-up with arbitrary register values

`out_words` in pixel_mask.v has no reset and is loaded at a frame start or a
commit, but its simulation check compares it with the frame's size in every
cycle. The four-state run cannot show this, since Icarus never takes the
branch of a compare with X. The harness's power-up run (`tests/power_up.sh`,
`--power-up-only 20000` with `+verilator+rand+reset+2`) can, and it is now
the last step of `make sim`.

| RTL | Seeds | Result |
|---|---|---|
| c56cb81 | 1, 2, 3 | fail, `more words than a frame holds` on every chip from 12.3 us, the first cycles after the power-up reset |
| c56cb81 with the check guarded by `frame_open` (scratch copy, not committed) | 1 to 6 | pass |

```
12312.869 ns harness: power-up reset ended; before it the design's checks failed in 946 evaluations and the harness saw 5 errors, none counted
ASSERTION FAILED: tb_top.tb_top.dut.g_chip[0].u_filter.u_mask more words than a frame holds
ERROR 12325.369 ns design: $error, $stop or $fatal in the design
```

## Not checked

- Before the power-up reset ends, the design's checks, tb_top's reset
  monitors and the harness's pin checks all fail with arbitrary values (a
  start pulse of one cycle, a TXC period of 10 ns, transfers into ports in
  reset). The device starts from its global set and reset, so the run does
  not count them.
- The power-up run has no frames and no register traffic. With frames the
  mask lists and histograms, which the device starts at zero, would hold
  arbitrary values, so a run with traffic is not meaningful.
- hist_clears runs on the short build only, and the case was not run at
  full size. The histograms there have the same 512 bins and sweep.
