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
| constraints/ | Pin plan generator and the generated .lpf |
| flow/ | Synthesis script and the out-of-context flow |
| model/ | Bit-exact reference model, case generator and run checker (Python) |
| formal/murphi/ | Murphi models of the alignment and register protocols |
| tests/tb/ | Top-level Verilator testbench (C++ harness, SDRAM and PHY models) |
| tests/cases/ | Testbench cases |
| tests/unit/, tests/cosim/ | Unit testbenches and the receive co-simulation |
| sim/ecp5/ | Behavioral models of the ECP5 I/O and clock primitives for simulation |
| tools/ | Build helpers: content-based stages, planted faults, reports |
| runs/ | Records of the runs that decided something |

## Building and testing

The tools are Yosys 0.69 (synth_ecp5), nextpnr-ecp5 0.11, ecppack, Verilator 5
and Icarus Verilog 13, with Python 3.11 and pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command: pin plan check, lint, model tests, unit suites, receive co-simulation, the top-level testbench on the short-frame cases, synthesis, packing onto the device, planted faults. `.ci/run` installs what it needs and runs these same targets one by one, synthesis with packing and the planted faults in the background, with one result line per target |
| `make lint` | `verilator --lint-only -Wall` on the whole design |
| `make model-test` | pytest of the reference model |
| `make unit` | The unit suites side by side |
| `make cosim` | Receive RTL against the model, bit for bit |
| `make sim` | Builds the short-frame testbench and runs every CI case |
| `make sim-full` | The full-size frame case, outside CI |
| `make synth` | synth_ecp5 of the whole design |
| `make pack` | nextpnr's packer on the synthesized design, with utilization |
| `make release-pnr` | Release place and route (heap placer, router2, no `--timing-allow-fail`) of the committed seed (`RELEASE_SEED` in the Makefile) and three others side by side, a table of every clock of all four, the bitstream, placement picture and timing summary of the committed seed; fails when the committed seed misses a clock or all three others do |
| `make explore-pnr SEED=n`, `make explore-seeds` | Exploratory place and route with `--timing-allow-fail`, so a failed run keeps its report; not a release run |
| `make hold SEED_DIR=build/release/seedN` | Worst hold slack per clock pair from the run's SDF; fails on a miss |
| `make crossings SEED_DIR=build/release/seedN` | Every crossing of the clocks chapter against its bound, from the run's SDF |
| `make hold-case`, `make crossing-case` | The hold and crossing checks on small cases built to fail them |
| `make ooc` | Every unit alone at a third above its clocks |
| `make model` | Murphi protocol models, outside CI |
| `make results` | Every result from the committed files |

`build/` holds all outputs. Stages depend on the content of their inputs.

## Status

Figures in this section come from the RTL of commit 6908af7 (the last change to
rtl/) and the run records named in each row; a record gives the commit of
every figure it holds.

### Met

| Item | Result | Record |
|---|---|---|
| Lint, `verilator --lint-only -Wall`, whole design | no warning | `make lint` |
| Reference model tests, every data checker error case seen to fail | 159 passed | runs/model-tests.md, runs/ci.md |
| Receive RTL against the model, bit for bit | 229 of 229 cases | runs/ci.md, runs/tb.md |
| Top-level testbench, 16 chips, 32 lanes, through SDRAM and RGMII, short frames | 10 of 10 cases pass | runs/tb.md |
| Top-level testbench, full-size frames (`make sim-full`) | full_basic passes | runs/tb.md |
| Unit suites: receive, alignment, spill, network, sensor control and counters | pass, 3 listed misses | tests/known_misses.tsv |
| Murphi models of the alignment, buffer reset, register and pipeline protocols | no error, each under 5 minutes | runs/model-checking.md |
| Pin plan checked against the Trellis database (131 ports, 168 pins) | pass | constraints/pinplan.py |
| Synthesis of the whole design, synth_ecp5 -nowidelut | 38,326 LUT4, 3,764 CCU2C, 626 distributed-RAM cells, 43,047 FF, 167 EBR | `make synth` |
| Out-of-context timing at a third above each clock: lane receiver, frame decoder, reorder buffers with merge, spill buffer and SDRAM controller, network | every clock met | runs/ooc-all.md |
| Place and route of the whole device, real I/O, every clock at its target | all four seeds of `make pnr-seeds` route and meet every clock; the release bitstream is seed 3's, worst margin +8.4% (clk_sensor 86.70 MHz against 80); the thinnest seed has +1.7% (clk_sdram) | runs/pnr-second.md |
| CI on a clean clone (commit 6908af7) | 9 of 9 stages pass in 16 min 41 s | runs/ci.md |
| Planted faults in CI (three in RTL, one in constraints) | 4 of 4 caught | tests/mutations.tsv |

Utilization after placement (seed 3): 52,173 TRELLIS_COMB (62.4%), 42,959
FF (51.4%), 167 of 208 EBR (80.3%), 626 distributed-RAM cells, 131 I/O, 104
I/O logic cells, 3 of 4 PLLs.

CI (`.ci/run`) runs the pin plan check, lint, model tests, the unit suites,
the receive co-simulation, the short-frame cases, synthesis, packing and the
planted-fault check. It does not place and route: a bitstream comes from
`make pnr` or `make pnr-seeds`, outside CI; a seed took 22 to 41 minutes in
the recorded runs, depending on what else ran on the machine.

![Placement, seed 3 of make pnr-seeds](runs/placement-second.png)

Colours: lane receivers orange, frame decoders light blue, reorder buffers
green, alignment and merge dark orange, spill buffer blue, network pink,
sensor control and counters yellow.

### Open

These are the known issues, each with its reason. Work has landed with them.

* **Timing margins are thin in places.** All four seeds of `make pnr-seeds`
  meet every clock, but the thinnest seed has 1.7% on clk_sdram, and the
  round before this one met every clock on two seeds of four
  (runs/pnr-second.md). The margins are thin where the placement stretches
  a unit: the SDRAM controller's issue logic along the top edge
  (clk_sdram), the register engine's bus across the network area
  (clk_core), a stretched frame decoder (clk_sensor) and the block RAMs of
  the network and spill FIFOs (clk_tx). `make pnr-seeds` keeps the best
  seed that meets every clock and fails when none does.
* **The static placer is not used.** The plan names `--placer static` for
  `make pnr`; on this design it stops with 23.7% of the block RAMs
  overlapping (three attempts, runs/pnr-first.md and runs/pnr-second.md), so
  the heap placer is used. No region constraints are used either: the heap
  placer did not legalize with the regions tried.
* **Hold and crossings are checked with nextpnr's delay model.** nextpnr
  prints no hold violation for this device even on a case built to miss
  hold, and its set_false_path has no effect, so `make hold` and `make
  crossings` compute them from the SDF that `make pnr` writes. On the four
  seeds of commit 6908af7 every checked path meets hold, and every crossing
  of the clocks chapter is within its bound except the per-chip status
  crossing, which is not built (runs/hold.md, runs/crossings.md). nextpnr
  gives global clock routes zero delay, so global skew is in neither figure.
  The gearbox toggle's synchronizer input misses hold by 0.88 ns in seed 2
  (not checked, a synchronizer), and the clocks chapter's 67.5 degree read
  phase differs from the netlist's CLKOS2 setting (180 degrees).
* **SDRAM read capture is in the fabric.** An ECP5 I/O cell has one clock for
  its input and output registers, and the DQ output and tristate registers
  use clk_sdram, so the capture registers on clk_sdram_read are fabric
  flops. The routed pin-to-register delays spread by up to 1.4 ns between
  DQ pins, more than the 0.5 ns the pin plan chapter assumes, which comes off
  the read window's margins (1.36 and 1.24 ns). The capture phase has not
  been set from routed delays.
* **No DCSC.** nextpnr-ecp5 0.11 cannot route a DCSC output
  (runs/dcsc-routing.md), so the two sensor clock selectors are glitch-free
  selectors in fabric, each followed by a DCCA. This is a deviation from the
  plan.
* **Per-chip registers (0x0100 to 0x01FF) are not built.** They answer status
  1. CHIP_ENABLE in the global window works; the per-chip ENABLE alias does
  not.
* **Per-chip counters are incomplete.** The alignment controller does not yet
  hand the counters each chip's descriptor kind, flags and status, so items 0
  to 20 of every chip stay zero. Placeholder reasons, events emitted and
  dropped, datagrams sent, clock switches and the spill high-water mark
  count.
* **MDIO is not built.** MDC is held low and MDIO released; the PHY reset is
  released after power-up.
* **Register access around soft resets is tested in one case with known
  gaps.** The reset_regs case runs requests inside each domain's hold and 3
  to 23 clk_core cycles after each release. Its model cannot expect a
  missing reply (losses are only allowed through the case's reset list), it
  never predicts status 2, and its timing is calibrated to the present
  latencies. The model applies a soft reset 2 us after the write and holds
  it 16 cycles, while the design fires about 4.8 us after the write and holds
  40 to 42 clk_core cycles. No bound is stated for a request just after a
  clk_rx reset: a frame 5 cycles after the release got no reply.
* **Release runs not done yet:** full-length runs at the stated rates (160
  MB/s in, 100 MB/s out), 90% line coverage, the gate-level smoke test and
  the four-state Icarus run of the whole design (done for the receive path
  only).
* **Synchronous resets cost LUTs.** Synthesis keeps synchronous set and reset
  in LUTs (flow/synth.ys), because mapping them to the flops' LSR made 339
  control sets and the heap placer could not legalize; this costs about
  5,700 TRELLIS_COMB.
* **Identical flops inside one unit can still be merged.** The hierarchy of
  lanes, decoders, buffers and synchronizers is kept, so their copies stay
  apart, but inside a unit synthesis merges flops with the same input even
  with a keep attribute; one such merge, the SDRAM controller's reset with
  the FIFOs' copy, was found by routing and fixed with `keep_flop`. Others may
  remain.
* **The shared async_fifo** (used in the network unit) asserts a reset into
  the partner domain asynchronously, and its flags are combinational, which
  limits it to about 166 to 170 MHz out of context. The spill buffer uses its
  own FIFO for this reason.
* **Receive limits** (written in the specification's rules): in a toggling
  gap the first frame after power-up, a reset or a restart off the old word
  grid can be lost, and a lane relocks after more than three net phase moves
  in one direction (about 37 ns of drift).
* **Estimates exceeded:** the frame decoder takes 870 LUTs (LUT4, carry and
  distributed RAM) against the 750 estimate, so the receive path takes all of
  its 21,600; the reorder buffers take 9 EBRs each (8 for the byte-sliced
  data ring), 167 EBRs in all against the requirement's estimate of 140, and
  keep a line-end record per descriptor in distributed RAM.
* **Assumptions not checked on hardware:** PLL_M keeps toggling when its
  reference is lost (the fabric selector needs both clocks running); the
  SDRAM and RGMII pin timing rests on assumed data-sheet figures (pin plan
  chapter of the specification).
* **Test weaknesses:** three planted faults in the JTAG unit bench are not
  caught by their named checks (tests/known_misses.tsv). The overload case
  uses a 128 KiB spill ring in the short-frame build so that the ring fills
  within the run. Resets in the cases are applied through SOFT_RESET writes,
  so the case's `cycles` field is not used.
