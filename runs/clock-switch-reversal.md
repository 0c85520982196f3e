# Sensor clock switch, select reversed during a switch

## Cause

`sensor_clock_switch` derived every request from `target_local` and `step`
alone. The old sample request was `step < SAMPLE_OFF` on the side being left,
whatever its value before. When the select came back one or two clk_lo
cycles into a switch, the new count started at step 0 and raised the sample
request of the side being left, although that request had been off and its
clear had been released at cycle 2 of the first switch. The request of the
other side dropped at the same clk_lo edge. The two sample enables then
changed on the falling edges of two unrelated 160 MHz clocks, both were on
for a few nanoseconds, and clk_sample, the OR of the two gated clocks, had
low phases down to 10 ps. The clock monitor can make this reversal: it sets
`sensor_clock_local` again on the clk_lo edge after it sees PLL_M out of
lock, which can be one cycle after it cleared it for a return.

With the select back in cycles 3 to 9 the same rule raised the request of
the side being left for two cycles without a runt, so that pair's clk_sample
ran for about 80 ns with clk_sensor stopped. With PLL_M stopped, the raised
local sample enable was on together with the master enable that the stop
had left on, and no short phase came out only because the master did not
run. The sensor requests were never affected, because the old sensor request
is off from the first step of any switch.

## Fix

Commit 6d67d55 holds an old sample request only while it is already on:

```
master_sample_request <= target_local ? step < SAMPLE_OFF && master_sample_request :
                                        step >= SAMPLE_ON;
```

and the same for the local side. A request is then raised only as a new
request, at step 9 or 11, after the other side has been cleared at step 8,
so the two enables of an output are never on together after any sequence of
select changes. From step 2 on every request is again a function of
`target_local` and `step`, so the settling rule for any start state still
holds within SENSOR_ON + 2 cycles. The clocks chapter now has a Reversals
section that gives what the outputs do for a reversal in each cycle.

## Probe

A probe testbench in the build folder (not kept in the repository) drove the
module alone, before the fix (commit c56cb81) and after it (6d67d55): clk_lo
25 MHz, the local pair 80 and 160 MHz edge-aligned, the master pair at a
random offset within +-100 ppm and a random phase (1 fs time precision),
select steady for 30 cycles, changed 0.2 to 2.2 ns after edge E0 and changed
back the same way after edge Ek, k = 1 to 15, in both directions. Three
master modes: running throughout, stopped in a random quarter of its cycle
between 5 cycles before E0 and one cycle after Ek and left there, and the
same with the outputs forced low from 6 clk_lo cycles after each rise of the
select, as the PLL_M reset is modelled. Each trial counts phases shorter
than the shorter half period of the two inputs, times when both enables of
one output are on, requests raised while the sequencer targets the other
side, clk_sensor rises without a clk_sample rise, and samples off the
selected clocks for 400 ns from 0.9 us after a reversal to a running clock.

One run of 100 random draws per point (9,000 trials, seed 11) and one in
which the select also toggled at random edges between the two changes (9,000
trials, seed 12):

| Count | Before, seed 11 | After, seed 11 | Before, toggling | After, toggling |
|---|---|---|---|---|
| trials with a short phase | 165 | 0 | 2,293 | 0 |
| shortest clk_sample phase | 0.010 ns | 3.125 ns | 0.001 ns | 3.125 ns |
| shortest clk_sensor phase | 6.249 ns | 6.249 ns | 6.249 ns | 6.249 ns |
| trials with both enables on | 1,575 | 0 | 4,831 | 0 |
| trials with an old request raised | 5,400 | 0 | 8,931 | 0 |
| clk_sensor rise without clk_sample | 0 | 0 | 0 | 0 |
| samples off the selected clocks | 0 | 0 | 0 | 0 |

The probe prints phases to 1 ps, so 6.249 and 3.125 ns are the half periods
of a master 100 ppm fast.

Before the fix the short phases were at k = 1 and 2 with the master running
(29 and 33 of 100 trials from local to the master and back, 55 and 48 in
the other direction). Old requests were raised at every k from 1 to 9 in
every mode. The enables also overlapped at k = 1 to 8 from the master to
local and back with the master stopped.

```
before: SUMMARY trials=9000 bad=5400 runts=165 overlaps=1575 old_raises=5400 step=0 follow=0
after:  SUMMARY trials=9000 bad=0 runts=0 overlaps=0 old_raises=0 step=0 follow=0
```

After the fix, with the master running, the shortest gap between two pulse
trains was 435.0 ns on clk_sensor and 277.4 ns on clk_sample, above six
clk_lo cycles. A second probe set every register of the module to random
values (a clear that is on holding its enables off, as in the device), held
the select and checked the outputs against the selected clocks from 13
clk_lo edges plus 26 ns on: 10,000 start states (seeds 3 and 4), none off,
before and after the fix.

## Other checks

On commit 6d67d55:

| Check | Result |
|---|---|
| `make lint` | no warning |
| `make unit UNITS=sensor` (JOBS=4) | `sensor: 276 passed, 0 known misses, 0 problems` |
| `make sim CASES="master_loss master_loss_low master_loss_high master_slow_lock filter_master_loss" CASE_JOBS=4` | `cases: 5 passed, 0 known misses, 0 problems` |
| yosys `synth_ecp5 -nowidelut` of `sensor_clock_switch` alone | 19 LUT4 and 19 TRELLIS_FF, before and after |

In that synthesis each output is one LUT4 (INIT 0xECA0) with A and B the
second local and master enable flops and C and D the local and master
clocks. Every enable flop is clocked on its inverted clock (`CLKMUX INV`)
with an asynchronous clear (`SRMODE ASYNC`) from the `local_clear` or
`master_clear` flop. Tools: Yosys 0.69, Icarus Verilog 13.0, Verilator
5.046.

## Not checked

- The sensor unit suite has no reversal case yet, and it was run only after
  the fix. The probe above is not part of any suite.
- No whole-design synthesis, place and route or crossing check was run.
  The request flops keep their names in the module's netlist.
- A master stopped high and pulled low by its reset at cycle 6 leaves
  clk_sample low for about five clk_lo cycles before the new pair (209 ns
  in the probe, with and without the fix), not six. Every phase still meets
  the half-period rule.
