# Mask suite: lag and output judged apart

The mask suite lists three scenarios (straddle, covered, crowded) as known
misses for their lag. The bench printed its lag verdict in place of its own
error count whenever the lag was over, run.sh compared the capture with the
reference only after a passing bench, and one line "FAIL straddle, see ..."
stood for any failure. tools/run_suite.py waived that line by its prefix, so
a wrong output in these three scenarios passed CI.

## Fault planted in straddle

A scratch copy of the tree in which run.sh gives straddle and crowded the
bench's planted fault (`+fault=1`, bit 0 of the first data word flipped in
the capture), old scripts:

```
FAIL straddle, see build/mask/unit/straddle
FAIL covered, see build/mask/unit/covered
FAIL crowded, see build/mask/unit/crowded
20 passed, 3 failed
mask: 20 passed, 3 known misses, 0 problems
```

`mask_case.py check` on the straddle capture gives `output line 1: expected
D 0009, got D 0008`, and the suite still passed.

## Fix

The bench now prints a lag verdict and a checks verdict with its error count
at the end of every run. run.sh compares every capture with the reference
and prints two lines per scenario, its lag and its output (the bench's error
count and the first difference of the comparison). A scenario passes when
both do, so the suite's count stays 20 passed and 3 failed. The planted
fault on example must now fail the output comparison with the lag passing.
tests/known_misses.tsv lists "FAIL straddle lag", "FAIL covered lag" and
"FAIL crowded lag". In run_suite.py a row now covers a failure line only
where the line goes on from it with punctuation, at once or after a space.
"FAIL straddle lag" covers "FAIL straddle lag, an item waited ..." but not
"FAIL straddle lagging", and a row "FAIL straddle" would not cover "FAIL
straddle output ...". A closing line that counts failures with no FAIL line
printed is a problem.

The same scratch change with the new scripts, the fault given to straddle
only:

```
FAIL straddle lag, an item waited 2424 cycles, more than 93, see build/mask/unit/straddle
FAIL straddle output, testbench 0 errors, output line 1: expected D 0009, got D 0008, see build/mask/unit/straddle
FAIL covered lag, an item waited 197 cycles, more than 93, see build/mask/unit/covered
FAIL crowded lag, an item waited 196 cycles, more than 93, see build/mask/unit/crowded
20 passed, 3 failed
run_suite: mask: new failure: FAIL straddle output, testbench 0 errors, output line 1: expected D 0009, got D 0008, see build/mask/unit/straddle
mask: 20 passed, 3 known misses, 1 problems
```

Without the fault:

```
FAIL straddle lag, an item waited 2424 cycles, more than 93, see build/mask/unit/straddle
PASS straddle output (testbench 0 errors, capture matches the reference)
...
PASS planted fault caught (output line 1: expected D 0641, got D 0640)
mask: 20 passed, 3 known misses, 0 problems
```

| Run | Old scripts | New scripts |
|---|---|---|
| No fault | 20 passed, 3 known misses, exit 0 | 20 passed, 3 known misses, exit 0 |
| Fault in straddle (and crowded, old scripts) | 20 passed, 3 known misses, exit 0 | new failure "FAIL straddle output", exit 1 |

run_suite.py on stand-in commands, against a list with "FAIL straddle lag",
"FAIL soak1", "FAIL mask disorder" and "FAIL m at check":

| Output of the command | Old matching | New matching |
|---|---|---|
| FAIL straddle lag, 5 / FAIL soak1 / FAIL mask disorder: x / FAIL m at check (12 s), see y | 4 known misses, 0 problems | 4 known misses, 0 problems |
| FAIL straddle lagging / FAIL straddle lag output / FAIL soak10 x / FAIL soak1 x / FAIL mask disorder actions: y / FAIL mask disorder: y / FAIL m at check (1 s) | 7 known misses, 0 problems | 2 known misses, 5 new failures, 2 listed misses no longer failing |
| "2 passed, 1 failed" only, exit 0 | 0 problems | 1 problem |

## Not checked

No other suite lists a known miss today. The cases suite prints one line
"FAIL NAME at STEP" for any failure within a step and only the last 15 lines
of that step's log, so a row listing such a line would again cover every
failure of that step that the tail does not show.
