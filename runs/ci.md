# CI on a clean clone

## Commit 8b81a63

`.ci/run` on a fresh clone of commit 8b81a63 (the clock monitor's Gray count
of switches, with the reversal case in the short cases), HOME an empty
folder and the environment otherwise empty but for PATH, alone on the
machine: 10 of 10 stages passed in 582 s, 9 min 46 s with set-up (pinplan 1,
lint 10, model-test 156, unit 285, cosim 49, sim 81, synth 471, pack 10,
four-state 238, mutate 554 s; 7 of 7 planted faults caught; sim 31 of 31
cases and 3 of 3 power-up seeds). Packing gave 79,340 TRELLIS_COMB (94.9%).

## Commit 7a2d990

`.ci/run` on a fresh clone of commit 7a2d990 (the decoders' clock switch
tag of frames in flight at a switch, with switch_inflight in the short
cases), HOME empty and the environment otherwise empty but for PATH, alone
on the machine: 10 of 10 stages passed in 1,129 s, 18 min 49 s (pinplan 1,
lint 8, model-test 234, unit 574, cosim 147, sim 100, synth 848, pack 25,
four-state 372, mutate 1,129 s; 7 of 7 planted faults caught; sim 30 of 30
cases and 3 of 3 power-up seeds). Packing gave 79,324 TRELLIS_COMB (94.8%).
An earlier clone of commit d982a0f (one age counter in the decoder) passed
10 of 10 in 1,197 s with coverage, rates and gate-level runs loading the
machine.

## Commit 47a474e

`.ci/run` on a fresh clone of commit 47a474e (release 1.1 with the later
frame deadline, the clock switch reversal fix, the histogram clear's wait and
the stronger checks), HOME empty, alone on the machine: 10 of 10 stages passed
in 830 s, 13 min 50 s (pinplan 1, lint 7, model-test 234, unit 397, cosim 87,
sim 95, synth 721, pack 14, four-state 396, mutate 830 s; 7 of 7 planted
faults caught). Packing gave 78,306 TRELLIS_COMB (93.6%).

Two runs before it decided something. A clone of commit 83d405d passed every
stage, in 2,774 s while the coverage, rates, gate-level and out-of-context
runs loaded the machine, and its unit stage alone took 1,327 s. The filter
suite's no_sweep planted fault (the histogram's sweep never runs) left a
clear waiting for clear_ready, so its bench ran into the 1,200 s time-out,
once in the unit stage and once for every mutant. A clone of commit 85aeece
was stopped for the same reason. The bench now ends a run when a clear has
waited 100,000 cycles (commit 47a474e), and the suite takes 35 s.

## Commit 2588780

`.ci/run` on a fresh clone of commit 2588780 (release 1.1), HOME empty and
the environment otherwise empty but for PATH, alone on the machine: 10 of 10
stages passed in 970 s, 16 min 18 s with set-up (pinplan 0, lint 8,
model-test 277, unit 470, cosim 110, sim 94, synth 824, pack 18, four-state
465, mutate 970 s; 7 of 7 planted faults caught). The planted-fault stage
runs in the background with synthesis and the four-state run, and its seven
faults each run lint, every unit suite and three cases, so the foreground
stages share the machine with it.

An earlier run on a clone of commit 6c89f86, while the coverage, rates and
gate-level runs loaded the machine, passed every stage but the planted
faults, which it did not finish: the fault of row 5 (align_merge
`issue_word` held low) stops the merge, and the alignment bench then ran to
its time-out of 400 ms of simulation, several hours. The time-out is 5 ms
since commit 2588780, and row 5 is caught in about 6 minutes.

## Commit 387d4a9

`.ci/run` on a fresh clone of commit 387d4a9 (the release; the commits after
e2a4f6b change the README, the run records and a paragraph of the clocks
chapter only), HOME empty and the environment otherwise empty but for PATH,
alone on the machine: 10 of 10 stages passed in 969 s, 16 min 23 s with
set-up (pinplan 0, lint 6, model-test 156, unit 571, cosim 153, sim 83, synth
503, pack 23, four-state 441, mutate 946 s).

## Commit e2a4f6b

`.ci/run` on a fresh clone of commit e2a4f6b (RTL of commit 5472faf, with the
synthesis of commit 92a6d5b that maps synchronous resets to the flops), HOME
empty and the environment otherwise empty but for PATH, while `make ooc` ran
on the machine: 10 of 10 stages passed in 821 s, 13 min 54 s with set-up
(pinplan 0, lint 6, model-test 137, unit 495, cosim 122, sim 61, synth 430,
pack 25, four-state 369, mutate 780 s; 4 of 4 planted faults caught).

## Commit 3699b8c

`.ci/run` on a fresh clone of commit 3699b8c (RTL of commit 5472faf; the
commits after c67c351 change the README, the run records and the release
place-and-route flags only), HOME an empty folder, while four router1 runs
loaded the machine: 10 of 10 stages passed in 964 s (pinplan 0, lint 7,
model-test 137, unit 607, cosim 135, sim 78, synth 484, pack 27, four-state
401, mutate 941 s; 4 of 4 planted faults caught).

## Commit c67c351

`.ci/run` on a fresh clone of commit c67c351 (RTL of commit 5472faf), HOME an empty folder and the
environment otherwise empty but for PATH, while four place-and-route runs of
the whole device loaded the machine:

| Stage | Result | Time, s |
|---|---|---|
| pinplan | pass | 0 |
| lint | pass | 5 |
| model-test | pass, 190 tests | 109 |
| unit | pass: rx 32, spill 25, net 14, sensor 272, align 11, no listed miss | 525 |
| cosim | pass, 240 cases | 118 |
| sim (19 short-frame cases) | pass, no listed miss | 47 |
| synth (background) | pass | 428 |
| pack (background, after synth) | pass | 27 |
| four-state (background) | pass, and the planted fault caught | 334 |
| mutate (background) | 4 of 4 planted faults caught | 779 |
| total, wall clock | 10 passed, 0 failed | 804 (13 min 35 s with set-up) |

## Commit 6e1b460

`.ci/run` on a fresh clone of commit 6e1b460, HOME an empty folder and the
environment otherwise empty but for PATH, while four place-and-route runs of
the whole device (`make release-pnr`) and the full-size rate cases loaded the
machine:

| Stage | Result | Time, s |
|---|---|---|
| pinplan | pass | 0 |
| lint | pass | 9 |
| model-test | pass, 190 tests | 148 |
| unit (receive, spill, network, sensor control and counters, alignment) | pass: rx 32, spill 25, net 14, sensor 272, align 11, no listed miss | 672 |
| cosim (receive RTL against the model) | pass, 239 cases | 151 |
| sim (18 short-frame cases) | pass, no listed miss | 56 |
| synth (background) | pass | 535 |
| pack (background, after synth) | pass | 33 |
| four-state (background) | pass, and the planted fault caught | 443 |
| mutate (background) | 4 of 4 planted faults caught | 1008 |
| total, wall clock | 10 passed, 0 failed | 1036 (17 min 29 s with set-up) |

## Commit 6908af7

`.ci/run` on a fresh clone of commit 6908af7, HOME an empty folder and the
environment otherwise empty but for PATH, while four place-and-route runs of
the whole device (`make pnr-seeds`) loaded the machine:

| Stage | Result | Time, s |
|---|---|---|
| pinplan | pass | 0 |
| lint | pass | 7 |
| model-test | pass, 159 tests | 119 |
| unit (receive, spill, network, sensor control and counters, alignment) | pass, 3 listed misses | 650 |
| cosim (receive RTL against the model) | pass, 229 cases | 127 |
| sim (10 short-frame cases) | pass | 72 |
| synth (background) | pass | 417 |
| pack (background, after synth) | pass | 30 |
| mutate (background) | 4 of 4 planted faults caught | 987 |
| total, wall clock | 9 passed, 0 failed | 987 (16 min 41 s with set-up) |

## Commit 17b940e

`.ci/run` on a fresh clone of commit 17b940e, HOME an empty folder and the
environment otherwise empty but for PATH, while four place-and-route runs of
the whole device (`make pnr-seeds`) loaded the machine:

| Stage | Result | Time, s |
|---|---|---|
| pinplan | pass | 0 |
| lint | pass | 7 |
| model-test | pass, 159 tests | 117 |
| unit (receive, spill, network, sensor control and counters, alignment) | pass, 3 listed misses | 626 |
| cosim (receive RTL against the model) | pass, 229 cases | 117 |
| sim (10 short-frame cases) | pass | 69 |
| synth (background) | pass | 424 |
| pack (background, after synth) | pass | 27 |
| mutate (background) | 4 of 4 planted faults caught | 929 |
| total, wall clock | 9 passed, 0 failed | 936 (15 min 51 s with set-up) |

## Commit 3f7b862, stages side by side

`.ci/run` from this commit on starts synthesis with packing, and the planted faults, in the
background, and runs the other stages in order meanwhile; it prints one
result line per stage and a count at the end. It was run on a fresh clone of
commit 3f7b862 (with this `.ci/run`), HOME an empty folder and the
environment otherwise empty but for PATH, while four place-and-route runs
of the whole device loaded the machine:

| Stage | Result | Time, s |
|---|---|---|
| pinplan | pass | 0 |
| lint | pass | 6 |
| model-test | pass, 159 tests | 152 |
| unit (receive, spill, network, sensor control and counters, alignment) | pass, 3 listed misses | 649 |
| cosim (receive RTL against the model) | pass, 229 cases | 121 |
| sim (10 short-frame cases) | pass | 64 |
| synth (background) | pass | 513 |
| pack (background, after synth) | pass | 27 |
| mutate (background) | 4 of 4 planted faults caught | 983 |
| total, wall clock | 9 passed, 0 failed | 992 (16 min 45 s with set-up) |

The planted-fault stage is the longest and sets the total.

## Commit 4f292ef, stages in order

`.ci/run` was run on a fresh clone of commit 4f292ef, with an empty HOME and
`CI=true`, while other runs loaded the machine (five out-of-context place and
route jobs side by side), so the times are high:

| Stage | Result | Time, s |
|---|---|---|
| pinplan | pass | 1 |
| lint | pass | 52 |
| model-test | pass, 159 tests | 90 |
| unit (receive, spill, network, sensor control and counters, alignment) | pass, 3 listed misses | 605 |
| cosim (receive RTL against the model) | pass, 228 cases | 199 |
| sim (9 short-frame cases) | pass | 77 |
| synth | pass | 367 |
| pack | pass | 13 |
| mutate | 4 of 4 planted faults caught | 741 |
| total | 9 passed, 0 failed | 2,145 |

The planted faults (tests/mutations.tsv, drawn and committed before the run)
and the suites that caught them:

| Fault | Caught by |
|---|---|
| 1, rtl/sdram_ctrl.v, `&&` to `||` in the same-row test | spill unit suite (11 checks) |
| 2, rtl/counters.v, `==` to `!=` in the pending-pulse limit | sensor unit suite, counters bench (7 checks) |
| 3, rtl/reg_engine.v, bus timeout counts down | network unit suite (4 checks) |
| 4, constraints/concentrator.lpf, lane[10] moved to another pin | pin plan check |

Fault 3 is not caught by the top-level cases alone (registers and basic still
pass with it, because the global registers answer within the first cycle), so
the RTL faults are checked with lint, the unit suites and three cases
together.

Not in CI: place and route, the bitstream, the full-size case, the Murphi
models and the out-of-context runs, which are make targets of their own.
