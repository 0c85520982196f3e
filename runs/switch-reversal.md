# Return to the master reversed by PLL_M's loss of lock

## Cause

When PLL_M loses its lock just as the monitor returns to the master, the
monitor sets `sensor_clock_local` again a few clk_lo cycles after clearing
it. In the first row of the clocks chapter's Reversals table the local pair
stops at the return's own pause and starts again 13 cycles after the second
change, so the chips, the frame timer and the lanes see one pause at the
return, as at any switch. The pause replaces the bit in flight on each
lane, and the frames being received at it must be flagged.

The monitor told clk_sensor about a switch with one toggle. Both changes of
the select came while clk_sensor was stopped, so the toggle stood at its old
level again when clk_sensor restarted. No switch event was made: the return
slot had no `clock_switch`, its blocks came out as reason 0 data blocks, and
the decoders did not tag the words around the replaced bit. Frames of the
slot before that were still arriving at the pause came out as reason 0 blocks
with one wrong data word or as reason 3 placeholders for correct frames. The
clock switch counter in clk_core was not affected, because clk_core saw both
toggles.

## Fix

Commit 48944b0 replaces the toggle with a two-bit Gray count of switches in
`clock_monitor`, and the sensor side makes the event from any change of it,
one step or two. To test it, the testbench can now reverse a return
(`reverse_ns` in a master loss), the model predicts a reversed return, a new
expectation checks each block against the frames the chips sent
(`sent_or_switch`), and the cases reversal and full_reversal use them.

## Where the pause falls

A probe build of the short testbench (a copy of tb_top with a `$display` on
every clk_sensor edge after a gap of 100 ns or more and on every
`clock_switch_event`, kept in the build folder, not committed) ran the reversal
case with `reverse_ns` from 0 to 240 ns, on the branch's RTL and on the RTL
of commit cc8aca6. Times are those of the harness (Verilator 5.046).

| reverse_ns | Select back after | clk_sensor stopped | First edge after the pause | Switch event, RTL of 48944b0 | Switch event, RTL of cc8aca6 |
|---|---|---|---|---|---|
| 0 | 120 ns (3 clk_lo cycles) | 575.0 ns | slot 7 cycle 16 | cycle 18 | none |
| 40 | 120 ns (3) | 575.0 ns | slot 7 cycle 16 | cycle 18 | none |
| 100 | 200 ns (5) | 662.5 ns | slot 7 cycle 16 | cycle 18 | none |
| 200 | 280 ns (7) | 737.5 ns | slot 7 cycle 16 | cycle 18 | none |
| 240 | 320 ns (8) | 775.0 ns | slot 7 cycle 16 | cycle 18 | none |

The loss of the same case stopped clk_sensor for 454.3 ns and restarted it
at slot 4 cycle 135, with the event at 137. The select comes back
`max(1, ceil(reverse_ns / 40 ns)) + 2` clk_lo cycles after the return, two
synchronizer flops and one register after the first clk_lo edge that sees
the lock low. The pause only grows with `reverse_ns`. The chips' first edge
after it stays at the cycle of an unreversed return, inside the model's 12
to 23, and the event stays two cycles after it, which is the model's
`SWITCH_EVENT_CYCLES`. So the model keeps the return's pause window and tags.
It refuses a `reverse_ns` above 240 ns, where one more synchronizer cycle
could put the second change past cycle 9 of the first.

## Results

| Case | RTL of cc8aca6 (before the mend) | RTL of 48944b0, branch commit 0f76188 |
|---|---|---|
| reversal | FAIL at check, 655 passed, 69 failed | PASS, 671 passed, 0 failed |
| full_reversal | FAIL at check, 437 passed, 50 failed | PASS, 328 passed, 0 failed |

The old RTL ran in a scratch copy of the branch with `rtl/clock_monitor.v`
and `rtl/concentrator.v` from commit cc8aca6, built under
/var/cache/ohio-daq/build-case-old. First failures before the mend:

```
reversal:      FAIL event content: event 6 word 0 is 0xeb01100100000144, model 0xeb01100300000096
               FAIL event content: event 7 word 0 is 0xeb011001000001f2, model 0xeb01100300000022
full_reversal: FAIL event content: event 3 word 0 is 0xeb01100100000b44, model 0xeb0110030000025c
               FAIL event content: event 4 word 0 is 0xeb011001000011f2, model 0xeb01100300000022
```

The return slot's event had no switch flag and every block was a reason 0
data block. The `sent_or_switch` check alone, run on the old captures,
found the defect without the model's events. In reversal slot 6, chips 1,
5, 11 and 14 were reason 0 blocks whose data differed from what the chips
sent (first at words 100, 114, 114 and 113), and chips 2, 6, 7, 9, 12 and 15
were reason 3 placeholders. In full_reversal slot 3, chips 1, 3, 7, 11, 13
and 14 were reason 0 blocks with wrong data (first at words 889 to 1,001),
and chips 4, 5, 6, 9, 12 and 15 were reason 3 placeholders. Chips 2 and 10 of
full_reversal passed that check, because the bit replaced in their frames
equalled its neighbour. The old RTL also failed the counter snapshot of
reversal on the per-chip placeholder counts (items 23 and 27) and on the
datagram count (26 read, 28 sent), because its larger events were still
leaving at the snapshot. The clock switch count read 4 on both designs.

Other runs on the branch (Verilator 5.046, Python 3.11 in the project's venv):

| Run | Result |
|---|---|
| `make model-test` | 291 passed in 31.01 s |
| `make sim CASE_JOBS=4` | `cases: 31 passed, 0 known misses, 0 problems`, `power_up: 3 passed`, 1 min 42 s |
| `make sim-full CASE_JOBS=3` | `cases: 4 passed, 0 known misses, 0 problems` (full_basic 26 s, full_skew 22 s, full_switch 19 s, full_reversal 23 s) |
| `make cosim COSIM_JOBS=4` | `cosim: 279 passed, 0 known misses, 0 problems`, reversal and full_reversal among them, 1 min 35 s |

The harness's new check, a loss with `reverse_ns` whose return never came,
failed once on a copy of the reversal run whose `to_ns` was moved past the
end of the run (`no return to the master after the loss at 253562.724 ns, so
its reversal was never made`).

## Integrated runs

The branch merged with the unit suite's switch count checks, on commit
fd19d65 (RTL of commit 48944b0) unless the row says otherwise.

| Run | Result |
|---|---|
| `make lint` | no warning |
| `make model-test` | 291 passed in 28.06 s |
| `make unit` | rx 37, spill 25, net 16, sensor 307, align 14, mask 20 (3 listed lag verdicts), histogram_smoke 13, filter 69 passed |
| `make cosim` | 279 passed |
| `make sim` | `cases: 31 passed, 0 known misses, 0 problems`, `power_up: 3 passed` |
| `make sim-full` | `cases: 4 passed` (full_basic, full_skew, full_switch, full_reversal) |
| `make four-state` (commit e7881c6) | clean 0 of 91,200 samples unknown; without the clk_core reset 91,200, fails as it must |
| `make gate-level` (commit e7881c6) | 171 passed, 0 failed |
| `make pack` (RTL of commit 48944b0) | 79,340 TRELLIS_COMB (94.9%), 66,861 FF (79.9%), 849 TRELLIS_RAMW, 199 DP16KD |

The count adds 16 TRELLIS_COMB and 11 flip-flops to the packed design
(79,324 and 66,850 on the RTL of commit 651c0f5).

## Not checked

- The reversal cases use the first row of the Reversals table only (select
  back 3 and 7 clk_lo cycles after the return). Reversals at 10 or more
  cycles, where the master's clk_sample or clk_sensor has started, are
  refused by the model and not run at the top level.
- Only the return to the master is reversed. A reversal of the switch to the
  local clocks cannot come from the monitor and was not run.
- No frame of the cases has its counter or header at the pause, which the
  model refuses as for any switch.
- A counter snapshot in full_reversal (tried with `final_reads`) failed on
  the datagram count, 90 read against 93 sent. With every lane full the
  design sent at 0.101 bytes/ns, about 100 MB/s, while the model's drain
  estimate for the final reads takes the wire speed, so its snapshot came
  about three datagrams early. That case is not kept, and the clock switch
  count is checked in the short case only. No full-size case had final
  reads before.
- The co-simulation of the receive path drives the switch pulse from the
  model, not from the monitor, so it passes the reversal cases on either
  RTL. Only the top-level cases test the mend.
- The probe ran in the short configuration only, and on the testbench's
  PLL_M and monitor timing.
- Release 1.1 is not placed, so the crossing rows of the count (clocks
  chapter) have not been checked against routed delays.
