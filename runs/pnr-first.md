# First place and route of the whole device

## Static placer, seeds 1 and 2: stopped, no placement

The first netlist of the whole design (synth_ecp5 -nowidelut, 50,292
TRELLIS_COMB, 38,758 FF, 135 DP16KD, 626 TRELLIS_RAMW) was given to
nextpnr-ecp5 0.11 with `--placer static --seed 1` and `--seed 2`, side by
side. After about 40 minutes and over 3,100 iterations each run still
reported the same overlap of the RAM group, and was stopped:

```
Info: ⌁   group RAM pre-spacer utilisation 64.90% (target 70.00%)
Info: overlap: COMB=2.0%, FF=0.3%, RAM=23.7%, MUL=0.0%
Info: iter=3114 steplen=2.060913 a=1559.848267 penalty=[2583.33, 2583.33, 2583.33, 2583.33]
```

The RAM overlap stayed at 23.7% for the last 2,500 iterations while the
wirelength grew, so the static placer does not converge on this netlist. The
likely cause is the 626 distributed-RAM cells (deskew buffers of the
decoders, FIFOs), which may only use some slices of a tile. The heap placer
(nextpnr's default) was used for the first complete run instead.

The RAM group of the static placer is the block RAM (135 DP16KD of 208 is
the 64.9% it reports). A second netlist that moved the reorder buffers' line
end records from distributed RAM into block RAM (151 DP16KD, 242
TRELLIS_RAMW) gave the same picture with `--router router2` and with the
default router: the RAM overlap stayed at 21.2% from the first hundred
iterations on. So the distributed RAM is not the cause; the static placer
does not legalize this many block RAMs.

## Heap placer with router1, seeds 1 and 2: routing did not converge

Both heap runs placed (HeAP 325 s, then 647 s of refinement), but router1 did
not converge. After 136,000 iterations and 1,500 s, seed 2 still had about
235,000 arcs left, and the count had not fallen since the start:

```
Info:       1000 |      195        804 |  195   804 |    239885|       8.88       8.88|
Info:      61000 |    20592      40407 |  371   629 |    236382|      10.74     230.82|
Info:     136000 |    48239      87760 |  489   511 |    234663|      17.31    1515.98|
```

The placement estimate before routing already missed four clocks:

| Clock | Target MHz | Estimate after placement MHz |
|---|---|---|
| clk_sensor | 80 | 74.50 |
| clk_sample | 160 | 88.14 |
| clk_core | 80 | 89.82 |
| clk_sdram | 133.33 | 105.93 |
| clk_tx | 125 | 102.59 |
| rgmii_rxc | 125 | 196.35 |

Both runs were stopped, and router2 was tried next.

## Heap placer with router2, seeds 1 and 2: routing did not converge

The same netlist was placed again with the heap placer and routed with
`--router router2`. Seed 2 came closest, from 76,000 overused wires down to
about 1,700 at iteration 25, and then grew again. Seed 1 stalled near 14,000.
Both were stopped after about 45 minutes of routing:

```
Info:     iter=1 wires=995070 overused=76060 overuse=93241 archfail=NA
Info:     iter=25 wires=1097199 overused=1699 overuse=1700 archfail=NA
Info:     iter=42 wires=1134038 overused=8351 overuse=8409 archfail=NA
```

The design is congested, not short of logic (60% of the LUTs). Nothing in the
run constrains where units go, so the 16 chip data paths, whose reorder
buffers send 16 x 128 descriptor bits and 16 x 64 line bits to the alignment
controller, spread over the whole die with the controller's wide inputs in
the middle of them. A first floorplan script (flow/floorplan.py: chips 0 to 7
left, 8 to 15 right, the controller in the centre) stopped in the heap
placer, because a region split a carry chain:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1182$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

What follows is open: a floorplan whose regions never cut a carry chain
(constraining whole hierarchy levels rather than single cells), and fewer
descriptor bits from each buffer to the controller (it needs about 90 of the
128).

## Placement only, heap placer, seed 1

To have figures for every clock while routing is open, the same netlist was
placed with `--placer heap --seed 1 --no-route --report` (commit of
rtl/ at "Apply clock flags per slot at the controller's input"). Utilization
after packing:

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 50,292 | 83,640 | 60.1 |
| TRELLIS_FF | 38,758 | 83,640 | 46.3 |
| DP16KD | 135 | 208 | 64.9 |
| TRELLIS_RAMW (distributed RAM) | 626 | 10,455 | 6.0 |
| TRELLIS_IO | 131 | 365 | 35.9 |
| IOLOGIC (IDDRX1F, ODDRX1F) | 47 | 224 | 21.0 |
| EHXPLLL | 3 | 4 | 75.0 |
| DCCA | 10 | 56 | 17.9 |

The estimated Fmax after placement (nextpnr's pre-routing estimate, not a
routed figure):

| Clock | Target MHz | Estimate MHz | Verdict |
|---|---|---|---|
| clk_sensor | 80 | 76.16 | fail |
| clk_sample | 160 | 96.01 | fail |
| clk_core | 80 | 82.14 | pass, 3% margin |
| clk_sdram | 133.33 | 113.38 | fail |
| clk_tx | 125 | 101.30 | fail |
| clk_rx (rgmii_rxc) | 125 | 129.92 | pass |
| clk_lo | 25 | 155.93 | pass |

Every unit that fails here met a third above its clock out of context (see
the out-of-context records), so the losses are in placement: nothing keeps a
lane's gearbox and picker next to its IDDRX1F in the side banks, or the
SDRAM and RGMII logic next to their pins, and the unconstrained placer mixes
the units (picture below, colour per unit). The worst paths of the routed
design cannot be given until a run routes.

The picture of this placement was replaced by that of the first routed run
(runs/pnr-second.md), so that runs/ keeps one placement picture.
