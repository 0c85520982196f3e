# Frames in flight at a clock switch

A full frame of slot n-1 runs until D - 32 cycles into slot n, so with a
large header offset D it is still arriving when the sensor clock pauses for
a switch in slot n. The pause replaces the bit then in flight (sensor
control chapter). The design gave such a frame its own slot's flags, so it
reached its event as a reason 0 block with a wrong data bit or as a format
error, and the model predicted it clean.

## Where the pause and the event fall

A probe build of the short testbench (Verilator 5.046, RTL of commit
b66c652, not committed) printed, in the three master-loss cases, the frame
timer's cycle at the first clk_sensor edge after each pause, the chips'
first edge after it (chips model of the harness), the cycle in which the
decoders take the switch event (their registered ``cycle_now``), and the
``cycle_now`` at which each chip's header words of slot 1 enter the
decoders. The loss is at 67,000 ns, bit 5,360, 240 bits into slot 5.

| Case | PLL_M | Loss: first edge after the pause | Event | Return: first edge after the pause | Event |
|---|---|---|---|---|---|
| master_loss | free-running | slot 5 cycle 257 (bit 5,377) | cycle 259 | slot 9 cycle 17 | cycle 19 |
| master_loss_low | held low | slot 5 cycle 241 (bit 5,361) | cycle 243 | slot 9 cycle 17 | cycle 19 |
| master_loss_high | held high | slot 5 cycle 242 (bit 5,362) | cycle 244 | slot 9 cycle 15 | cycle 17 |

- The chips' edge count equals the frame timer's cycle at the same
  clk_sensor edge, so a pause at timer cycle P stops the chips at bit P.
- The decoders take the event 2 cycles after the first edge after the
  pause in every run.
- Every header word of slot 1 entered its decoder 54 or 55 cycles after its
  first bit (chips 0 to 15, lane delays 0.4 to 12.4 ns; 55 on chips 2, 3,
  6, 7, 10, 11, 14 and 15). The model's word time is 48 cycles after the
  first bit, so the ring write is the model's time plus 6 or 7.
- The return pause comes 15 to 17 cycles into the return slot, not at the
  50 to 57 cycles at which the master's first edge arrives. The model had
  placed the return's replaced bit at 50 to 57, about 35 bits late.

The replaced bit is the one before the last bit sent, P - 2, so the word
that holds it begins at bit P - 17 to P - 2 and enters the decoder 35 to 51
cycles after the event. The decoder tags words written 28 to 99 cycles after
the event, which leaves 7 cycles before and 48 cycles (600 ns) of further
lane delay after.

## The mend

Each decoder counts the cycles since the last switch event and writes a tag
bit beside every lane word in its ring, set 28 to 99 cycles after it. The
back end ORs the tags of the words it reads for a frame, and the Frame or
Truncated descriptor carries the result as ``clock_switch``; the slot flags
stage ORs in the slot's own flag. The decoder no longer keeps a per-slot
switch flag of its own. A second count, from the first event of a run of
events less than 100 cycles apart, keeps the window open from 28 cycles
after the first to 99 after the last, so a loss soon after a return does
not cut the return's window short. The receive unit bench (tb_receive)
gives two events 60 cycles apart and checks the tag cycle by cycle against
that window; with one count restarted at each event it fails at 61 cycles
after the first event (tag 0), and passes with the two counts.

The model places each pause (at the loss, from the bit of ``from_ns`` to
0.3 us later; at the return, 12 to 23 bits into the return slot), tags the
words the same way and flags the same descriptors. Where the window of a
pause leaves a frame's flag open, it refuses the case, except in a switch
slot. A flagged descriptor leaves open the fields that a switch slot's do.

The receive co-simulation now drives one ``clock_switch`` pulse per switch,
at the middle of the model's window, and compares the decoder's own flag.
With the model's word time 6 cycles on, as at the top level, one case
(master_slow_lock, chip 3, slot 5) differed: the RTL tagged the trailer at
age 28 where the model gave 27 (probe build of the co-simulation). The
harness's pulse and its fixed lane phases put the ring write one cycle later
against the event than the top level's figure, so the co-simulation takes 5
(COSIM_RING_SHIFT). Then 275 of 275 cases pass, 417 descriptors
tagged. The planted faults no_switch_tag (no frame flag) and
late_switch_tag (window from 32) were caught (89 and 98 passed of 100).

## Cases

switch_inflight (short, in `make sim`) and full_switch (full size, in `make
sim-full`) put full-length frames on every chip with header offsets spread
up to a quarter slot, a master loss a few microseconds into a slot and the
return after qualification; the testbench case table gives their slots and
expected reasons. They were written from the rules and the defect's
description, and checked on both designs (Verilator 5.046):

| Design | switch_inflight | full_switch |
|---|---|---|
| Mended (branch of commit cbc71b1) | PASS, checker 169 passed, 0 failed | PASS, checker 215 passed, 0 failed |
| Before the mend, its own model | refused at model.gen: the old 2 us loss window meets chip 1's header at bit 4281 | FAIL at model.gen: 31 lines "the model itself misses expect reasons", e.g. slot 1 chip 1 reason 0, expected 7 |
| Before the mend, RTL against the mended model's stimulus and checker | 176 passed, 29 failed, first "event 3 word 0 is 0xeb0110000000017e, model 0xeb01100200000127"; several chips reason 3 in slot 3 | 303 passed, 42 failed, first "event 1 word 0 is 0xeb01100000000c61, model 0xeb0110020000013f"; slot 1 chip 4 reason 3 |
| Before the mend, RTL against the old model, full_switch without its expectations | | 317 passed, 2 failed: events 1 and 3 differ |

In that last run the old RTL gave exactly the defect: event 1 chip 1 a
reason 0 block with data word 1014 = 0x09bf where the chip sent 0x09bd, chip
13 word 966 = 0x0c81 for 0x0ca1, and reason 3 placeholders for correctly
sent frames (chip 8 status 0xc0002000, chip 9 0xc0003800).

On the mended design the whole short set passed, 30 of 30, and `make
sim-full` 3 of 3. At the return of switch_inflight only header offsets of
27 to 33 cycles give a slot-6 frame that the model can call unflagged:
lower ones meet the pause window with their header, higher ones leave the
flag open, so the case's four unflagged chips sit in that band.

## Figures on the RTL of commit 651c0f5

After the second age counter (runs of events) the following ran on commit
651c0f5 or on a tree with its RTL:

| Run | Result |
|---|---|
| `make model-test` | 284 passed |
| `make lint` | no warning |
| receive unit suite (`tests/unit/rx/run.sh`) | 37 passed; the two-event tag check fails at 61 cycles with one restarted count |
| `tests/cosim/run.sh` | 277 passed, 0 failed, 484 descriptors tagged |
| `tests/cosim/plant.sh` | every plant caught: relock_age 94/7, trailer_grid 53/48, second_header 34/67, no_switch_tag 89/12, late_switch_tag 99/2, short_switch_tag (window to 80) 90/11 (passed/failed) |
| `tests/cosim/recovery.py` | 300 passed, 0 failed (it crashed on 3 seeds of commit d982a0f, whose draws the whole-run model refused; it now draws again) |
| `bash tests/run_cases.sh` (short set) | 30 passed, 0 failed |
| `make sim-full` | full_basic, full_skew, full_switch pass (3 of 3) |
| `bash flow/ooc.sh frame_decoder` | 1,034 TRELLIS_COMB, clk_sensor 139.74 MHz against 107.01 |
| `make synth pack` | 79,324 TRELLIS_COMB (94.8%), 66,850 FF (79.9%), 849 TRELLIS_RAMW, 199 DP16KD |

`.ci/run` on a clean clone of commit d982a0f (one age counter), HOME
empty, with rates, coverage and gate-level runs loading the machine: 10 of
10 stages in 1,197 s (unit 628, synth 1,008, four-state 505, mutate 1,174 s).

Not run: reversals of a switch at the top level (the testbench's monitor
does not reverse in any case), lane delays above 12.4 ns, a case with two
losses (the model refuses it), and place and route (release 1.1 does not
place).
