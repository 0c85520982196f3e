# Sensor clock switch with a stopped PLL_M

## Cause

The two fabric selectors of clock_gen (clock_select) dropped the old input's
enable on that input's own falling edge, and the new enable waited for it.
A switch away from the master therefore completed only if PLL_M kept
toggling after its reference was lost, which the clock chapter took as an
assumption without a source. A PLL_M that stops high or low leaves clk_sensor
and clk_sample without a clock, and every chip loses its frames. This is
finding 15 of the design review.

## Fix

`sensor_clock_switch` (rtl/sensor_clock_switch.v) replaces both selectors. A
clk_lo sequencer drops the old sensor and sample requests (cycles 2 and 4
after the select), clears both old enables outright at cycle 10 and raises
the new sample and sensor requests at cycles 11 and 13. The clock monitor
raises `pll_m_reset` (PLL_M RST, `PLLRST_ENA` enabled) at cycle 6, holds it
while the master is silent, releases it 64 clk_lo cycles after the master is
back and raises it again if LOCK does not follow within 524,288 cycles. The
switch event to clk_sensor now leaves the monitor 4 clk_lo cycles after the
select, so the flags follow the real switch. The clocks and sensor control
chapters give the sequence and the assumptions on PLL_M.

## Unit testbench, old selectors against the switch

tests/unit/sensor/tb_clock_select.sv drives both clock pairs: 100 switches
with every clock running, then 12 rounds of a master stopped in a random
quarter of its cycle (PLL_M reset forcing the outputs low in every other
round, leaving them where they stopped in the others), a master slowed to
1/1.5, 1/2 or 1/3 of its rate, and a master stopped and restarted between
600 ns before and 160 ns after the select. The old selectors were run in the
same bench through its `OLD_SELECTOR` wrapper, with rtl/clock_select.v of
commit 95fd9e3 extracted into build/:

```
git show 95fd9e3:rtl/clock_select.v > build/selt/old/clock_select.v
iverilog -g2012 -DOLD_SELECTOR -I tests/unit/sensor -y build/selt/old -o build/selt/old.vvp tests/unit/sensor/tb_clock_select.sv
vvp -n build/selt/old.vvp +seed=1
```

| Check | Old selectors | sensor_clock_switch |
|---|---|---|
| no_runt_pulse | pass | pass |
| follows_selected_clock | fail, 2,211 of 152,761 | pass |
| switch_latency | fail, 12 of 173 | pass |
| output_known | pass | pass |
| sensor_rise_on_sample_rise | fail, 133 of 30,952 | pass |
| switch_from_stopped_high | fail, 5 of 5 | pass |
| switch_from_stopped_low | fail, 7 of 7 | pass |
| switch_from_slow_master | pass | pass |
| master_return_during_switch | pass | pass |

Old selectors:

```
ERROR switch_from_stopped_low: stopped low in quarter 2: 121 samples off the local clocks, 0 clk_sensor rises in 500 ns
ERROR switch_from_stopped_high: stopped high in quarter 0: 121 samples off the local clocks, 40 clk_sensor rises in 500 ns
ERROR sensor_rise_on_sample_rise: clk_sensor rose 12.500 ns after the last clk_sample rise
```

The switch, same seed:

```
INFO 100 switches and 12 rounds, shortest clk_sensor phase 6.250 ns, clk_sample 3.125 ns, worst latency 551.1 ns
```

The pulse-width check did not fail on the old selectors: they produce no
short pulse in these cases, they only hang. It fails on its planted fault
(a 0.5 ns pulse after each select change). Every check of both benches has
a planted fault in run.sh that it catches. The switch passed with the master
at 80, 76.2 (PLL_M free-running 5% slow), 79.2 and 60 MHz (worst latency
562 ns at 60 MHz) and with seeds 7 and 8 at 40 rounds.

tests/unit/sensor/tb_clock_monitor.sv now models PLL_M's lock as the
top-level testbench does (no lock in reset, lock 2 us after the release) and
checks that the reset rises at least 6 cycles after the switch to local, is
held while the master is away, is released 64 to 72 cycles after the master
and the reset are both there, and comes back 2,000 cycles (the bench's lock
wait) after a release without lock.

## Netlist

`make synth` (whole design, this branch) maps each output of the switch to
one LUT4 that drives its DCCA directly. Read from
build/synth/concentrator.json:

| Output | INIT | A | B | C | D |
|---|---|---|---|---|---|
| clk_sensor | 0xECA0 | local enable | master enable | clk_core | PLL_M CLKOP |
| clk_sample | 0xEAC0 | local enable | master enable | PLL_M CLKOS | PLL_L CLKOS3 |

Both functions are (clock & enable) | (clock & enable). Every enable input is
the second flop of its pair, clocked on the inverted clock (`CLKMUX INV`)
with an asynchronous clear, and every clear and PLL_M's RST come straight
from a TRELLIS_FF. The design totals are 38,387 LUT4, 3,782 CCU2C, 43,096
TRELLIS_FF and 167 DP16KD.

## Other checks

| Check | Result |
|---|---|
| `make lint` | no warning |
| `make unit UNITS=sensor` | 233 passed, the 3 listed JTAG misses of tests/known_misses.tsv, 5 min 29 s with 3 jobs |
| `make sim` | 10 of 10 cases pass (the testbench still uses its DCSC models, so this shows the monitor change and nothing else broke) |
| `make synth` | passes, no fatal warning |

## Not checked

- The top-level testbench does not yet instantiate the switch or model
  PLL_M's reset, so no top-level case has run through it.
- No place and route: the skew between clk_sensor and clk_sample through the
  switch and the clear's routing were not measured.
- A PLL_M output that runs slower than 25 MHz or restarts just before its
  reset or the clear is outside the assumptions and can have one pulse cut;
  no bench case covers it.
- The minimum RST pulse width of the data sheet was not checked.

## Switches reversed before they finish

The select can come back while a switch is still in its steps, for example
when PLL_M loses lock just after a return to the master. tb_clock_select.sv
with `+reverse` makes such reversals 1 to 15 clk_lo edges after the first
change, from local and from master, with PLL_M running and with it stopped in
one of its quarters, at eight master phases across a clk_sample period. Two
runs of tests/unit/sensor/run.sh take PLL_M 100 ppm fast (select_reverse_fast,
12.499 ns) and 100 ppm slow (select_reverse_slow, 12.5015 ns) against the
local pair at 12.50025 ns. The bench now sums its edge times in real, because
the 1 ps precision had rounded every quarter period to 3.125 ns and so
removed these offsets, and its pulse-width limits allow 1.5 ps for that
rounding.

Besides the pulse widths, the bench checks whole_pulses_at_source_change
(with every input running, every pulse rises and falls with one input, and
two pulses in a row from different inputs have six clk_lo cycles of low
output between them) and settles_after_reversal (1 us after the reversal,
500 ns of the selected clocks at both outputs, or of quiet outputs while the
selected master is stopped). Their planted faults are other_source (clk_sample
seen as the other pair's clock for 100 ns, 1.2 us after each reversal) and
stuck (outputs seen as the master clocks).

On the switch of commit c56cb81, `make unit UNITS=sensor JOBS=4` printed
`sensor: 288 passed, 0 known misses, 4 problems`, the four being

```
FAIL select_reverse_fast no_runt_pulse
FAIL select_reverse_fast whole_pulses_at_source_change
FAIL select_reverse_slow no_runt_pulse
FAIL select_reverse_slow whole_pulses_at_source_change
```

| Run | Reversals | With a rule broken | Shortest clk_sample phase | Shortest low at a change of source |
|---|---|---|---|---|
| select_reverse_fast | 480 | 114 | 0.557 ns | 0.557 ns |
| select_reverse_slow | 480 | 114 | 0.612 ns | 0.612 ns |

Every broken reversal has PLL_M running and comes 1 to 8 edges into the
switch, in both directions. The sample request of the side that the
reversal leaves is raised again for two cycles although its enable was off,
so clk_sample carries a short burst of that side's clock. At 1 and 2 edges
the burst meets the other side's last pulses, and at some phases the two
sample enables overlap and clk_sample has runt low phases. From 3 to 8 edges
the burst comes 40 to 238 ns after the other side's last pulse:

```
ERROR no_runt_pulse: clk_sample  low phase of 0.557 ns (t=719952000)
ERROR whole_pulses_at_source_change: clk_sample low for 3.061 ns from a local pulse to a master pulse (t=3153000)
ERROR whole_pulses_at_source_change: clk_sample low for 121.150 ns from a local pulse to a master pulse (t=9790000)
ERROR whole_pulses_at_source_change: clk_sample low for 6.156 ns from a master pulse to a local pulse (t=32834000)
```

clk_sensor kept every rule in all 960 reversals, and every reversal settled
on the selected source. With PLL_M stopped no rule was broken. Only the
pulse widths and the settling are checked there, because a stopped-high old
input legally holds its output high until the clear.
