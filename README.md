# ohio-daq concentrator

FPGA image of a 16-chip pixel-tracker concentrator on a Lattice LFE5U-85F
(speed grade 8, CABGA381), built with Yosys and nextpnr-ecp5. It takes 32 LVDS
lanes at 80 Mb/s from 16 MIMOSA-26-type chips, aligns every chip's frames into
one event per 115.2 us frame period, recovers a desynchronized chip while the
others run, buffers events in a 64 MB SDR SDRAM and sends them as UDP
datagrams over RGMII Gigabit Ethernet. The host reads and writes the control
registers through the same port.

The design is described in doc/specification.rst, the ports and registers in
doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the design, top level concentrator_top |
| constraints/ | Pin plan generator and the generated .lpf, block RAM sites for placement |
| flow/ | Synthesis scripts (release and gate-level), the block RAM floorplan for nextpnr, the out-of-context flow, and the hold and crossing cases built to fail their checks |
| model/ | Bit-exact reference model, case generator and run checker (Python) |
| formal/murphi/ | Murphi models of the alignment and register protocols |
| tests/tb/ | Top-level Verilator testbench (C++ harness, SDRAM, PHY and JTAG chain models) |
| tests/cases/ | Testbench cases |
| tests/unit/, tests/cosim/ | Unit testbenches and the receive co-simulation |
| tests/clocks/ | Tests of the clock target checks (pytest) |
| tests/fourstate/ | Four-state run of the whole design (Icarus) |
| sim/ecp5/ | Behavioral models of the ECP5 I/O and clock primitives for simulation |
| sim/gate/ | Block RAM model for the gate-level run |
| tools/ | Build helpers: content-based stages, planted faults, reports |
| runs/ | Records of the runs that decided something |

## Building and testing

The tools are Yosys 0.69 (synth_ecp5), nextpnr-ecp5 0.11, ecppack, Verilator 5
and Icarus Verilog 13, with Python 3.11 and pytest.

| Command | What it does |
|---|---|
| `make pinplan` | The .lpf against its generator and the device database, its clock targets against the clocks chapter's figures (constraints/clock_targets.py), and the tests of the clock target checks |
| `make ci` | The test command: pin plan check, lint, model tests, unit suites, receive co-simulation, the top-level testbench on the short-frame cases, synthesis, packing onto the device, the four-state run, planted faults. `.ci/run` installs what it needs and runs these same targets one by one, synthesis with packing, the four-state run and the planted faults in the background, with one result line per target |
| `make lint` | `verilator --lint-only -Wall` on the whole design |
| `make model-test` | pytest of the reference model |
| `make unit` | The unit suites side by side |
| `make cosim` | Receive RTL against the model, bit for bit |
| `make sim` | Builds the short-frame testbench, runs every CI case and powers the design up with arbitrary register values |
| `make sim-full` | The full-size frame cases full_basic, full_skew, full_switch and full_reversal, outside CI |
| `make rates` | Full-size runs at the stated rates and with every lane full, measured by tools/rates.py; fails below 160 MB/s in, 100 MB/s out or 300 MB/s with full lanes |
| `make coverage` | Line coverage of the RTL over the short and full-size cases, a table per file; fails below 90% |
| `make gate-level` | The basic case on the synthesized netlist of the short configuration, with the ECP5 cell models |
| `make four-state` | The whole design in Icarus with every register starting unknown: no unknown control output after reset, and the same run with the clk_core reset removed must fail |
| `make synth` | synth_ecp5 of the whole design |
| `make pack` | nextpnr's packer on the synthesized design, with utilization |
| `make release-pnr` | Release place and route (static placer with every block RAM on a fixed site, router2, no `--timing-allow-fail`) of the committed seed (`RELEASE_SEED` in the Makefile) and three others side by side, a table of every clock of all four, the bitstream, placement picture and timing summary of the committed seed; fails when the committed seed misses a clock or all three others do, and a seed whose targets differ from the clocks chapter's figures or that lacks a clock meets no clock |
| `make explore-pnr SEED=n`, `make explore-seeds` | Exploratory place and route with `--timing-allow-fail`, so a failed run keeps its report; not a release run |
| `make hold SEED_DIR=build/release/seedN` | Worst hold slack per clock pair from the run's SDF, and each lane gearbox's held register at every edge it can be written on; fails on a miss |
| `make crossings SEED_DIR=build/release/seedN` | Every crossing of the clocks chapter against its bound, from the run's SDF |
| `make hold-case`, `make crossing-case` | The hold and crossing checks on small cases built to fail them |
| `make io-report SEED_DIR=build/release/seedN` | The routed FPGA figures of the I/O timing budgets |
| `make ooc` | Every unit alone at a third above its clocks |
| `make ebr-sites-add RELEASE_DIR=...` | Appends a site to constraints/ebr_sites.txt for every block RAM of the netlist that it does not list, the free site nearest its chip's decoder in the given release placement; the listed sites stay |
| `make model` | Murphi protocol models, outside CI |
| `make results` | Every result from the committed files |

`build/` holds all outputs. Stages depend on the content of their inputs.

## Status

Release 1.0 is the shipping image: RTL of commit 5472faf, synthesis and
place and route of commit 92a6d5b, every release run passed
(runs/pnr-release.md). The main branch now holds release 1.1, which adds the
field upgrade (a noisy-pixel mask stage and a hit-rate histogram in every
frame decoder) and the fixes of the 1.0 review: RUN stop and restart, events
held while the link is down, the gearbox's early edge timed, narrow crossing
rows, the JTAG start after a run, shorter reset nets and the reply FIFO's
read loop. After it came six corrections: a frame's deadline is the later
lane window of the chip's next slot, so full-length frames with up to 8
words of lane skew end normally; a select that reverses an unfinished clock
switch gives no runt pulse; a histogram clear waits for a free generation,
so no count from before a clear comes back; the mask stage's word-count
check looks only while a frame is open; and a frame still arriving when the
sensor clock pauses for a switch is flagged by its decoder, so it becomes a
reason 7 placeholder instead of a block with the replaced bit; and the
clock monitor tells the sensor side of switches through a Gray count that
two select changes cannot cancel, so a return to the master that PLL_M's
loss of lock reverses is flagged like any other switch. Release 1.1 is complete in function
and passes every test but three listed lag verdicts of the mask stage, but
it does not fit the device: it packs to 95% of the LUTs, far over the
requirements' limit of a tenth more than 1.0, and it cannot be placed, so it
has no routed result and no bitstream. Figures of 1.1 come from runs on commit
fd19d65 (RTL of commit 48944b0) unless a row says otherwise; the commits
after it change comments, run records and the README. CI ran on a clean
clone of commit 8b81a63; the commits after it change only the README and
the CI record.

### Met

| Item | Result | Record |
|---|---|---|
| Lint, `verilator --lint-only -Wall`, whole design | no warning | `make lint` |
| Reference model tests | 291 passed | `make model-test` |
| Receive RTL against the model, bit for bit, the decoder's own clock switch flag included | 279 of 279 cases, with the reversal cases; the model's recovery check on 300 random fault cases passes; 6 of 6 planted rule changes caught (`tests/cosim/plant.sh`) | runs/cosim-receive.md, runs/frame-deadline.md, runs/inflight-switch.md |
| Top-level testbench, 16 chips, 32 lanes, through SDRAM and RGMII, short frames, against the model bit for bit: the 19 cases of 1.0 with the mask lists empty and the histograms stopped as the upgrade resets them (two changed: jtag gains a start right after each run, and the uplink pause of registers starts 0.5 us later so that its request is on the wire before the link goes down, since the PHY model now loses a frame in a pause), RUN stop and restart, a link that goes down in mid-event, masked pixels, rows, runs, columns and overflow rows, a commit in mid-run with an out-of-order list, the worst list at full occupancy and the largest skew, every histogram mode with a clear and a freeze, clk_sensor and clk_core resets with masks and histograms active and an access to each new register and window in the first cycle after each reset, master-clock loss with masks and histograms active, full-length frames with up to 8 words of lane skew either way (skew), sixteen histogram clears while RUN is clear (hist_clears), full-length frames still arriving at the pause of a loss and of a return (switch_inflight), a return to the master reversed by PLL_M's loss of lock, every block of the slot before and of the return slot exact or a reason 7 placeholder (reversal) | 31 of 31 cases pass, no listed miss; full size full_basic, full_skew, full_switch and full_reversal pass (`make sim-full`); reversal and full_reversal fail on the RTL before the Gray count | runs/tb.md, runs/link-down.md, runs/filter-resets.md, runs/skew-case.md, runs/filter-faults.md, runs/inflight-switch.md, runs/switch-reversal.md |
| Latency rule: no event waits in alignment more than two slots past its last expected fragment | checked in every case | runs/tb.md |
| Power-up with arbitrary register values (`make sim`, last step), no design check may fire after the power-up reset | 3 of 3 seeds pass | runs/filter-faults.md |
| Unit suites | rx 37, spill 25, net 16, sensor 307 (select reversals and the switch count of reversed returns included), align 14, mask 20, histogram_smoke 13, filter 69 pass; mask has 3 listed lag verdicts (below), and every mask scenario's output is compared | runs/unit-filter.md, runs/mask-lag.md, runs/mask-verdicts.md, runs/unit-sensor.md, runs/sensor-clock-switch.md |
| Rates at full size (`make rates`) | 165.5 MB/s into the spill buffer and 114.8 MB/s out, the ring filling at 50.8 MB/s; with every lane full 317.7 MB/s in and 114.9 MB/s out, no drop, RTL of commit cbc71b1 | runs/rates.md |
| Line coverage of the RTL by the top-level testbench (`make coverage`) | 96.96% (4,340 of 4,476 lines), 34 cases; frame_decoder.v 96.46%, pixel_mask.v 96.37%, action_unit.v 90.91% | runs/coverage.md |
| Gate-level smoke test: basic case on the synthesized netlist with the ECP5 cell models (`make gate-level`) | passes, 171 checks, on commit e7881c6 (the basic case has no clock switch) | runs/gate-level.md |
| Four-state run of the whole design in Icarus (`make four-state`) | no unknown control output after reset (91,200 samples), on commit e7881c6; fails as it must with the clk_core reset removed | runs/four-state.md |
| Out-of-context timing at a third above each clock (`make ooc`, seed 1), 13 units, targets from the clocks chapter | all 13 meet every clock (lane_rx, frame_decoder and frame_timer run on the RTL of commit 48944b0: 125.77, 139.74 and 288.93 MHz against 107.01 on clk_sensor); thinnest the spill unit's clk_sdram (1.2%) and pixel_filter's clk_sensor (5.1%); on other seeds of earlier commits the network unit's clk_rx had 0.35% (seed 2) and pixel_filter's clk_sensor 0.03% (seed 3) | runs/ooc-all.md, runs/ooc-mask.md |
| Block RAMs: 199 of 208, the 167 sites of 1.0 unchanged | constraints/ebr_sites.txt gains 32 sites and a comment line and loses none (`make ebr-sites-add`) | runs/pnr-upgrade.md |
| No new pin, clock or PLL | 131 ports, 168 pins, 3 PLLs as in 1.0 | constraints/pinplan.py |
| Register map: every 1.0 register unchanged, new ones only where 1.0 answered status 1, ID 0x0DA00101 | checked by the register cases against the model | doc/interface.rst |
| Review findings U1 to U5, R10 to R15 | each with its test in the review table | doc/design_review.rst |
| Hold, crossings and the gearbox edge on the 1.0 release seeds with the narrow crossing rows and the gearbox timed at every edge | pass on all four seeds; planted paths fail | runs/hold.md, runs/crossings.md |
| CI on a clean clone of commit 8b81a63 | 10 of 10 stages pass in 9 min 46 s, 7 of 7 planted faults caught | runs/ci.md |
| Clock targets: the .lpf's FREQUENCY lines, the out-of-context targets and the release timing report checked against the clocks chapter's table | `make pinplan` passes, 17 tests; a slowed clock fails | runs/clock-targets.md |
| Planted faults in CI (six in RTL, one in constraints; rows 5 to 7 drawn for this release) | 7 of 7 caught | tests/mutations.tsv |

Utilization after packing: 79,340 TRELLIS_COMB (94.9%), 66,861 FF (79.9%),
199 of 208 EBR, 849 distributed-RAM cells, 131 I/O, 3 of 4 PLLs (RTL of
commit 48944b0, `make pack`, runs/switch-reversal.md; the budgets chapter splits the design by part
from unit runs on commit 1a2a061).

CI (`.ci/run`) runs the pin plan check, lint, model tests, the unit suites,
the receive co-simulation, the short-frame cases, synthesis, packing, the
four-state run and the planted-fault check. Place and route, the rates,
coverage and gate-level runs are release runs outside CI.

Release 1.0's placement (committed seed 3):

![Placement, committed seed 3 of the release 1.0 run](runs/placement-release.png)

Colours: lane receivers orange, frame decoders light blue, reorder buffers
green, alignment and merge dark orange, spill buffer blue, network pink,
sensor control and counters yellow.

### Open

These are the known issues of release 1.1, each with its reason.

* **Over the LUT limit, and not placed.** The requirements allow at most a
  tenth more LUTs than 1.0, 53,730 TRELLIS_COMB after packing. Release 1.1
  packs to 79,340 (78,306 before the decoders' clock switch flag). The filter of one chip takes 1,622 TRELLIS_COMB and 1,219
  flip-flops against the 305 LUTs budgeted, and its mask stage alone 1,368
  (budgets chapter). Three attempts cut little: other synthesis options (at
  most 2%), the wrapper, histogram and host side (273 TRELLIS_COMB, 804 FF,
  runs/area-filter.md) and the mask stage (30 a chip, runs/area-mask.md).
  What limits it is sixteen copies of a stage that walks its list at one
  read a cycle, retimed to meet a third above clk_sensor; a fit needs a
  different structure, such as one mask engine shared by several chips. At
  89 to 93% of the LUT sites the static placer stays in strict legalisation
  and the heap placer finds no legal slice (runs/pnr-upgrade.md), so `make
  release-pnr`, hold, the crossing report, the I/O report and the bitstream
  of 1.1 were not run.
* **Mask stage falls behind on streams built against it.** At full
  occupancy and 8 words of lane skew, a stream in which every state crosses a
  bitmap word boundary with pixels to judge in both words (with or without
  every column masked), or a list with an entry just below every state of 25
  consecutive rows, makes a lane word wait longer than the 93 cycles that the
  lane rings leave, so frames would be cut. The mask suite lists the lag
  verdicts of these streams (straddle, covered, crowded) as known misses.
  Every scenario's output is compared with the reference whatever its lag,
  and that of these three matches (runs/mask-verdicts.md). Streams from the
  model's chips with the worst list and a full bitmap never made the stage
  hold the decoder (masks chapter, runs/mask-lag.md). The rings were not
  deepened.
* **RGMII and JTAG on the left side.** The requirements put SDRAM, RGMII
  and JTAG at 3.3 V on the top and bottom. These need 89 pins: the SDRAM 57,
  the oscillator 1, RGMII with MDC, MDIO and the PHY reset 15, and the four
  JTAG chains 16. The top banks 0 and 1 hold 60 pins, and bank 8 on the
  bottom holds 13, all of them configuration pins, five of which stay with a
  quad SPI flash. That leaves at most 68 pins (73 with all of bank 8), so the
  SDRAM and the oscillator take 58 of the top 60, and RGMII, MDC, MDIO, the
  PHY reset and all 16 JTAG pins (31 pins) are placed in bank 7 on the upper
  left side at 3.3 V. The board must put the PHY and the JTAG connectors on
  that edge. The LVDS side has room for it, because the 37 pairs need 37 of
  the 65 full pairs on the left and right, and banks 2, 3 and 6 alone have
  49 (pins chapter, constraints/pinplan.py).
* **Timing of the review fixes rests on the design without the upgrade.**
  The reset copies and the FIFO and packetizer changes were placed and routed
  only on the 1.0 design with the review fixes (no filters), by exploratory
  runs with `--timing-allow-fail`. On the RTL of commit 2d52615 seeds 3, 2
  and 4 meet every clock, clk_tx with at least 12.8%, and seed 1 misses
  clk_sensor by 0.8% in the lane word aligners, which these changes do not
  touch (runs/reset-copies.md, runs/tx-loop.md). Hold and the crossing
  report were not run on them, and the crossing rows of the upgrade and of
  the link monitor have not been checked against routed delays.
* **Renamed flops in the crossing check.** Synthesis leaves some flops
  without their register's name, and the crossing check then places them by
  the always block they come from, so a new path from or to another
  register of that block would be taken into the row. On the 1.0 release
  seed this concerns the destinations of four held registers and the
  per-chip read select, and in 1.1 the chips' action slot flops
  (runs/crossings.md, runs/area-filter.md).
* **Hold and crossings rest on nextpnr's SDF.** nextpnr-ecp5 prints no hold
  check, even on a design built to miss hold (runs/hold.md), so hold and the
  crossing bounds are computed from the SDF it writes. Its global clock
  routes carry zero delay, so clock skew on the global networks and any
  on-chip variation are in neither figure, and the skew of a multi-bit
  crossing is grouped by the bus names synthesis leaves, which can understate
  it (runs/crossings.md).
* **Gearbox write edge rests on nextpnr's skew.** On seeds 2 and 3 of the
  1.0 release run every lane takes the clk_sensor toggle one clk_sample edge
  early and writes its held register on the edge that coincides with
  clk_sensor. `make hold` times that write (at least +1.126 ns), but the
  edge each lane writes on is found from the same delays, without on-chip
  variation or global clock skew. Timed on both edges regardless, seed 4
  would miss by 0.052 ns on one lane (runs/hold.md).
* **Block RAM sites from earlier placements.** The 167 sites of 1.0 come from
  an earlier heap placement whose exact commit was not recorded, and the 32
  sites of the upgrade are the free ones nearest each decoder in the 1.0
  release placement, which leaves only rows 46, 70 and 82, some far from
  their decoder.
* **No DCSC.** nextpnr-ecp5 0.11 cannot route a DCSC output
  (runs/dcsc-routing.md), so the sensor clock switch is built in fabric and
  followed by a DCCA on each output. It completes a switch with PLL_M stopped
  high, stopped low or free-running (runs/sensor-clock-switch.md). Its
  assumptions are in the sensor control chapter: PLL_M's outputs stay still
  while its RST is high, and a PLL_M output slower than 25 MHz, or one that
  restarts in the 80 ns before its reset, can still give one short pulse.
* **A clock switch leaves a few fields open.** While the sensor clocks
  switch, the chips and our capture stop for up to about 1.7 us, so a frame
  in flight loses a bit. The status bits of the clock-switch placeholders,
  their Frame or Truncated kind and the lock flags of the switch slot and
  the next are not predicted, and the model compares them under a mask or
  as ranges (model chapter). A loss that would cut a header or counter word
  costs that frame as a lost lane would, and the model refuses such a case.
* **A switch can cost a frame that kept its bits.** A decoder flags every
  frame with a word that came 28 to 99 cycles after the switch event, which
  takes in the word holding the replaced bit for lane delays up to 600 ns. A
  frame that ended up to about a word before the pause, or began up to about
  three words after it, is flagged too, though no bit of it was replaced.
  The window's lower edge keeps 7 cycles to the earliest word that can hold
  the bit, measured at the top level with lane delays up to 12.4 ns only
  (runs/inflight-switch.md). The flag costs 73 TRELLIS_COMB a decoder
  (frame_decoder alone: 1,034 against 961), 1,018 in the packed design.
* **The model's pause windows are the testbench's.** The model places the
  pause at a loss within 0.3 us of ``from_ns``, because the testbench's
  PLL_M drops its lock at once; a PLL_M whose lock fell later would pause
  the clock up to the 1 us silence later, which the RTL's flag follows but
  the model does not. The model takes one master loss per case, since after
  a loss the chips' bits fall behind the start pulse's time by amounts it
  does not follow, and it refuses two switch events less than 100 cycles
  apart. Where the window leaves a frame's flag open, the model refuses the
  case, and that band is narrow at a return: in switch_inflight only header
  offsets of 27 to 33 cycles keep their slot-6 data. A reversed return is
  predicted only where PLL_M's lock drops within 240 ns of the return, so
  that the select comes back within 9 clk_lo cycles; reversals later than
  that, where the master's clocks have started, are refused and not run at
  the top level. The model's wait before the final counter reads takes the
  wire's rate, so with every lane full, where the design sends about 100
  MB/s, its snapshot comes about three datagrams early, and no full-size
  case reads the counters at its end (runs/switch-reversal.md). The window's far edge
  (99 cycles, room for 600 ns of lane delay) is not exercised by any case:
  every case's lanes are delayed by at most 12.4 ns.
* **Clock switch reversals.** A select that comes back 10 to 12 clk_lo cycles
  into a switch lets a short burst of whole pulses of the other pair through
  (clk_sample at 10 and 11, three or four clk_sensor pulses at 12), so the
  chips see two clock stops. With PLL_M stopped low, a switch to the master
  that is reversed gives a short burst of whole local clk_sample pulses. The
  unit testbench checks the six clk_lo cycles of low output between the two
  pairs only with every input running (clocks chapter, runs/sensor-clock-switch.md).
* **I/O timing rests partly on assumed figures.** tools/io_report.py reads
  the routed figures of the I/O cells, but nextpnr gives no pin-to-I/O-register
  delay, clock arrival at the I/O cells or hold at the pins, so those and all
  board and device figures are assumed (pin plan chapter). The RGMII receive
  path has no input delay element, and its hold margin is 0.2 ns on an assumed
  figure. MDIO and TDO need pull-ups on the board.
* **Estimates exceeded.** The frame decoder takes 1,034 TRELLIS_COMB against 750, the
  reorder buffers take 9 EBRs each, 167 in all against the requirement's
  estimate of 140, and the counters with the per-chip register window take
  about 2,300 LUT places against 1,500 (runs/ooc-all.md).
* **Identical flops inside one unit can still be merged.** Inside a unit,
  synthesis merges flops with the same input even with a keep attribute; one
  such merge was found by routing and fixed with `keep_flop`. Others may
  remain.
* **Reset corners.** After a clk_sdram reset asserts, the spill input takes
  words for up to 5 clk_core cycles until the reset has crossed (that event
  is dropped). A clk_core reset during an MDIO read can leave the PHY driving
  up to 17 more bits, so the first MDIO command after it may be missed and
  must be repeated. A receive statistic crossing to clk_core when clk_rx is
  reset can be lost. The timed reset cases are tuned to the design's exact
  timing (reset_first was retuned once by one rgmii_rxc cycle).
* **Link loss rests on the PHY.** The packetizer holds the events while the
  link is down, but it learns of a loss from the PHY's RGMII in-band status,
  so the PHY must have in-band status on and report a lost link at once
  (assumed PHY settings, network chapter). Datagrams sent between the real
  loss and the PHY's report are lost, and the host sees the gap. A loss that
  begins just after a data datagram can make it go out twice under the same
  number. The model's spill ring bounds leave a band of events either way
  around the moments the ring fills and drains (two in link_down).
* **RUN stop and restart.** The first slot after a restart usually has
  resynchronizing placeholders on every chip, because the lanes keep their
  lock on the chips' old grid until they miss a header there. The heads that
  a stop leaves in the buffers wait there, with their lines, until the run is
  restarted. The model takes a RUN write to land 0.5 to 2.5 us after it is
  sent (about 0.9 us in the testbench) and refuses a case whose outcome
  depends on where in that window it lands. It does not follow a master
  loss in such a case, a mask or histogram ACTION in a case that sets RUN
  again or whose RUN clear cuts a frame with hits, or a reset or forced lane
  after a RUN clear. So an ACTION taken while RUN is clear after the last run
  is checked at the top level (hist_clears), and one taken between two runs
  only by the mask and filter unit suites and the model's own tests
  (runs/action-stopped.md).
* **Edges the model refuses.** The decoder's back end commits up to 3
  cycles after the model decides, so a relock in that gap flags another
  descriptor in the RTL than in the model. With lane skew it can happen
  when the lagging lane ends just before the leading lane relocks at its next
  header, and `model.gen` refuses such a case (model chapter). A frame cut at
  its deadline keeps its lock flags only if the mask stage holds the decoder
  for at most 8 cycles there; no run has shown the stage holding the decoder
  (runs/frame-deadline.md).
* **Histogram clear's wait.** A clear waits for a free generation only in a
  burst of clears while RUN is clear. That none waits while the timer runs
  rests on each action being taken within three slots of its slot's start,
  which is argued in the masks chapter and not checked in simulation. The
  mask stage's unit testbenches tie the histogram's clear_ready high, so the
  wait is tested at the top level (hist_clears) and by the histogram's own
  unit case, and the model's window for it (five slots) is coarse
  (runs/histogram-clear.md).
* **Clock targets in CI.** `make pinplan` checks the five clocks that have a
  FREQUENCY line in the .lpf against the clocks chapter. clk_core, clk_sdram,
  clk_tx and the switch inputs get their targets from the PLL settings and
  are first judged in a routed report, which release 1.1 does not have
  (runs/clock-targets.md).
* **Receive limits** (written in the specification's rules): in a toggling
  gap the first frame after power-up, a reset or a restart off the old word
  grid can be lost, and a lane relocks after more than three net phase moves
  in one direction (about 37 ns of drift).
* **Gate-level run.** Yosys installs only a stub for DP16KD, so the gate-level
  run uses the project's own block RAM model (sim/gate/DP16KD.v), which has no
  test of its own beyond that run; the run has zero delay and the latency and
  reset-monitor probes off (runs/gate-level.md).
* **Test weaknesses.** The power-up run with arbitrary register values has
  no frames, because the device starts the mask lists and histograms at zero
  and random ones would differ from the model. In the top-level cases one
  FAIL line stands for any failure in a step, so a listed miss there would
  cover every failure of that step. Register reads in the cases are predicted with about 5
  us of slack around the model's classification times, some per-chip fields
  (window centres, buffer use during a run) as ranges, and lane phases are not
  compared. The MDIO PHY model answers at one address only. The coverage
  run's uncovered lines are listed with reasons in runs/coverage.md. Some
  outcomes of the filter bench are accepted either way (an item within 6
  cycles of an action's arrival, the order of an action's and a frame's
  histogram feed items at a Frame descriptor), as runs/unit-filter.md lists.
* **Per-chip registers after a clk_core reset.** The model masks every
  per-chip register read after a clk_core reset, however late, so none is
  compared. Compared in a probe on filter_resets, offsets 0 to 5 agree with
  the design, but the model's BUFFER_USE keeps a descriptor that a reset
  flushed in use, where the design reads 0 (runs/filter-resets.md).
