# Frame deadline and lane skew

Full-length frames whose two lanes arrive 2.5 words or more apart were cut
at the chip's next header window and never gave a data block, though both
limits allow them (L up to 570 words, 8 words of lane skew). This record gives
the cause, the fix of commit 8b1360d and the runs before and after it.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046.

## Cause

A frame's deadline was the opening of the chip's next window, which opens
with the leading lane's window, 8 cycles before the leading lane's next
header. The decoder takes a word 48 cycles after its first bit, so it sees
the lagging lane's trailer 16 x (L + 3 + s) + 48 cycles after the leading
header's first bit, s being the skew in words, while that window opens
16 x SLOT_WORDS + 40 cycles after it. At L = 570 (58 short) a skew of 2.5
words (40 cycles) or more left the frame running at the deadline. In the
full receive probe below, 2 words still passed and 2.5 words did not. The
frame was committed Truncated with status bit 0 alone, and because an
acquired frame without both trailers sends the decoder back to acquiring, the
chip was acquired again in every slot and its blocks carried reason 5 with
the relocked flag. The model followed the same
rule, so every check passed. The model chapter even noted the effect for the
short configuration, and the mask cases kept L at 50 to avoid it.

## Fix

The deadline is now the opening of the later of the chip's two lane windows
of the next slot. A frame of L <= MAX_LEN then ends 24 cycles before it on
the lagging lane at any skew up to 8 words. In the RTL the round records the
lane windows that have opened (`lane_opened`), and the cycle in which the
second one opens (`deadline_event`) cuts a frame begun before the round
(`frame_due`), sets bit 0 and gives the acquired frame's deadline. Two more
changes follow from the round now taking the leading lane's next header while
the frame before is still read:

* Leaving tracking is assigned after the round's accept and close, so it also
  undoes a header taken in the same cycle (an acquired frame that ends without
  both trailers after the next window has opened).
* `frame_age` restarts at the first header of every round, and
  `running_older` keeps the frame still being read from being dropped by a
  relock. With the old counter a relock 82 to 128 cycles after the next
  frame's first header gave Truncated where the rule drops the frame.

The model keeps a frame whose header the window took while the frame before
runs (`queued`) and promotes it at that frame's commit. Two differences
between model and RTL that were there before, and that only a skewed frame
cut with words still unread shows, are closed by following the RTL: a cut frame keeps
only the words that the lock step reads before the cut, and status bit 5
needs a frame that ended on both lanes. A relock in the cycle of a deadline
cuts the frame instead, as in the RTL.

One race is refused rather than predicted. The back end commits a frame up to
3 cycles after the model decides it, so a relock in those cycles flags that
frame in the RTL and the next one in the model. With skew it happens when the
lagging lane ends just before the leading lane relocks at its next header
(probe rand_short503, chip 3, slot 3: flags 0x2 model, 0x3 RTL). The model
chapter lists it among the edge rules, and `model.gen` refuses such a case.

## Runs

The probes below were run from the build folder and are not committed.
Receive probes run the model's lanes and decoders against `cosim_top`, as
`make cosim` does, with D0 shifted in the bit streams where D0 is the late
lane. Top-level probes run `model.gen`, the short or full testbench and
`model.check`, with every chip's blocks expected clean.

| Probe | Before (c56cb81) | After (8b1360d) |
|---|---|---|
| Receive, full configuration, 5 slots, L = 570 on every chip, D1 behind by 1, 2, 3, 5 and 8 words, D0 behind by 2.5, 5 and 8 words | chips 1, 3, 5, 7, 9, 15 Truncated (status 0x00000001) in all 5 slots, model and RTL alike | 80 of 80 descriptors Frame 0xC0000000, 0 differences |
| Receive, short configuration, 12 slots, L = 58, D1 behind 1 to 8 words, D0 behind 2 to 8 words | chips 0 to 4, 7 and 8 Truncated in all 12 slots, model and RTL alike | 192 of 192 Frame 0xC0000000, 0 differences |
| Top level, short, 12 slots, L = 58, D1 behind 1 to 8 words on 7 chips, D0 400 ns late on 4 | model refuses its own expectation (chips 1 to 13, odd, placeholders in every slot); old RTL against the new model 203 passed, 19 failed, reason 5 in every event for those chips | 251 passed, 0 failed, reason 0 for every chip in slots 0 to 11 |
| Top level, full, 5 slots, the same layout with L = 570 | old RTL against the new model 286 passed, 12 failed, same pattern | 456 passed, 0 failed |
| Receive, D1 120 bits behind and its trailer corrupted, so D1 relocks 120 cycles after the next D0 header | not run | 0 differences; with the old `frame_age` logic in the new RTL slot 4 is Truncated (model: dropped and acquired) |

Random receive probes on the fix, drawn like the cosim's cases with 70% of
the chips skewed 0 to 128 bits either way and half of them at full length:
1,000 short and 200 full cases, all equal (1 refused by the relock rule).
With faults placed near frame ends and next headers: 400 short and 120 full,
all equal (13 and 3 refused). The cosim's special and file cases with skew
added to every chip, four draws each: 255 of 256 equal. The one difference
(runstop_24, second draw) has a model decision 1 cycle from a RUN clear,
which the runstop cases' own 16-cycle margin excludes. 24 draws broke the edge
rule and were not run.

Ring wait and latency, from the testbench's report lines:

```
decoder rings: largest wait 163 cycles of 256, lane 2
843636.000 ns latency: 50 events classified, largest wait 1862.5 ns (0.146 slots) past the last expected fragment, event 0
```

That is the short top-level probe after the fix. The full one also shows 163
cycles and 0.016 slots. With D1 8 words behind, the next D0 header waits in
its ring while the back end still reads the frame before on D1, but that
frame ends 32 cycles before the next D1 header, so the wait is the same 163
cycles that mask_worst measures with L = 50 (runs/mask-lag.md). Every one of
the 27 CI cases gives the same largest ring wait and latency figure before
and after the fix.

## Checks

| Check | Before (c56cb81) | After (8b1360d, comments of 0339f21) |
|---|---|---|
| `make lint` | clean | clean |
| `make model-test` | 269 passed | 269 passed |
| `make cosim` | 272 passed, 0 failed | 272 passed, 0 failed |
| `make unit UNITS="rx align mask filter"` | rx 37, align 14, mask 20 and 3 known misses, filter 65 | the same |
| `make unit UNITS="spill net sensor histogram_smoke"` | not run | spill 25, net 16, sensor 276, histogram_smoke 13 |
| `make sim` (CASE_JOBS=4) | 27 passed, 0 failed | 27 passed, 0 failed |
| `make sim-full` | not run | full_basic passed |
| `make four-state` | not run | clean, 0 of 91,200 samples with an unknown control output; the planted removal of the core reset caught |

`flow/ooc.sh frame_decoder` (clk_sensor target 107.01 MHz), seed 1 from the
script and seeds 2 to 4 placed again from its netlist:

| Decoder | TRELLIS_COMB | FF | LUT4 before packing | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| Before | 947 | 858 | 877 | 138.72 MHz | 133.58 | 128.85 | 125.08 |
| After | 961 | 862 | 891 | 136.28 MHz | 134.99 | 134.72 | 129.30 |

The decoder grows by 14 TRELLIS_COMB and 4 flops (224 and 64 over sixteen
decoders). The limiting path is still the ring read, the word role decode and
the data checker into the status flops; the deadline logic is two levels of
registered flags.

## Not run or left open

Whole-design synthesis, packing and place and route were not run, nor
coverage, gate level, the rates and the planted faults. The top-level cases cannot make
D0 the late lane by more than 400 ns, because `skew_bits` delays D1 only and
the model's receive path does not shift a lane by its `delay_ps`, so D0
behind D1 by 3 to 8 words was checked only in the receive probes. Where a
frame on the lagging lane is cut by the mask stage holding the back end for
more than 8 cycles at its deadline (32 for a frame that ends), the close of
the next window can still overwrite that frame's `lock_lost` before it is
committed. That margin was 8 cycles at zero skew before the fix as well, and
no run has shown the stage holding the decoder. A one-lane frame on the
lagging lane is still cut when the leading lane relocks at its next header,
as in the lost-lane timeline with D1 three words or more behind.
