# Gate-level smoke test: basic case on the synthesized netlist

## Release 1.1

`make gate-level` on the RTL of commit 1a2a061 (release 1.1, with the mask
stages and histograms), with the flow/gate.ys of release 1.0. Synthesis gave
52,281 LUT4, 66,324 TRELLIS_FF, 7,806 CCU2C, 817 TRELLIS_DPR16X4 and 199
DP16KD. The basic case passed: 171 checks, 0 failed, 41 events in 41 data
datagrams, 1,555,081 evaluations in 62.0 s. The Verilator build took 48 min
on a machine loaded with other runs (load average up to 79 on 15 cores), so
that time says nothing of the target's own.

## RTL of commit 83d405d

`make gate-level` after the later frame deadline, the clock switch reversal
fix and the histogram clear's wait. Synthesis gave 52,820 LUT4, 66,628
TRELLIS_FF, 7,806 CCU2C, 817 TRELLIS_DPR16X4 and 199 DP16KD. The basic case
passed: 171 checks, 0 failed, 41 events in 41 data datagrams, 1,555,081
evaluations in 95.9 s.

## RTL of commit 48944b0

`make gate-level` on commit e7881c6 after the clock monitor's Gray count
of switches. Synthesis gave 53,184 LUT4, 66,863 TRELLIS_FF, 7,981 CCU2C,
849 TRELLIS_DPR16X4 and 199 DP16KD. The basic case passed: 171 passed, 0
failed, 41 events in 41 data datagrams, 1,555,081 evaluations in 56.4 s,
18 min 33 s with the build. The basic case has no clock switch, so the
count is only built here.

## RTL of commit 651c0f5

`make gate-level` after the decoders' clock switch tag: the basic case on
the synthesized short netlist passes, 171 passed, 0 failed. The basic case
has no clock switch, so the tag logic is only built, not exercised, here.

## Release 1.0

`make gate-level` was run again on the RTL of commit 5472faf, the release
RTL, with flow/gate.ys of commit 92a6d5b, which maps synchronous set and reset
to the flops' LSR as the release synthesis now does (34,721 LUT4 instead of
40,228, 45,307 TRELLIS_FF, 3,816 CCU2C, 669 TRELLIS_DPR16X4, 167 DP16KD). The
basic case passed: 168 checks, 0 failed, 1,546,356 evaluations in 31.8 s, as
in the runs below. The same case had passed on the earlier mapping of that
RTL. The rest of this record is the first run.

`make gate-level` in a clean clone of commit 7570023 (Yosys 0.69, Verilator
5.046), on a machine shared with other jobs. The register_map fix that
followed (a51d7e3) changes no file that this run reads.

We synthesize `concentrator` with the short build's parameters
(SLOT_CYCLES 1024, MAX_LEN 58, SPILL_RING_BITS 14, PHY_RESET_CYCLES 4000) by
flow/gate.ys, which runs the release flow's synth_ecp5 steps and flop
legalization and writes build/gate/concentrator_gate.v. The harness is then
built against that netlist with `TB_NETLIST` defined, and the basic case goes
through model.gen, the harness (`--no-probes`) and model.check. The whole
target took 13 min 13 s.

| Step | Time | Figures |
|------|------|---------|
| synthesis (flow/gate.ys) | 2 min 10 s | 40,228 LUT4, 44,970 TRELLIS_FF, 3,816 CCU2C, 669 TRELLIS_DPR16X4, 167 DP16KD, 37 IDDRX1F, 11 ODDRX1F; netlist 20.2 MB |
| Verilator build, 3 jobs | 10 min 18 s | 25,730 PINMISSING warnings (M and CE of TRELLIS_FF, which the netlist leaves open where the mode ignores them, and unused I/O cells), no UNOPTFLAT |
| harness, basic | 42 s | 1,546,356 evaluations |
| model.check | 1 s | 168 passed, 0 failed |

## First run: every block RAM read zero

The first build (RTL of commit b819844) used cells_sim.v as installed. The
harness saw no reply to the run request and no start pulse:

    ERROR 930383.911 ns sensor_start: no start pulse by 930383.911 ns
    ERROR 930383.911 ns uplink: no event left the device, 20 expected
    930383.911 ns harness: 0 frames captured (0 lost on link down), 0 replies, ...

A scratch build (not kept) printed netlist nets by their names. mac_rx took
the request and the register engine popped all six entries of the request
FIFO, but its state never left S_RECEIVE, so it never saw a head entry. The
request FIFO's storage is a DP16KD, and the DP16KD in Yosys's cells_sim.v
(and in lattice/cells_sim_ecp5.v) declares the ports and parameters only,
with no behaviour, so Verilator left every read port at zero. The cause was
therefore the models, not the netlist.

We wrote a DP16KD model (sim/gate/DP16KD.v) for the modes that Yosys's
memory mapping produces here: 36-bit simple dual port with four byte enables
on ADA3 to ADA0, and 18 and 9-bit ports with read-before-write. It stops the
simulation on any other width, on output registers and on non-zero initial
contents. The gate build now reads Yosys's common_sim.vh and ccu2c_sim.vh,
which cells_sim.v includes, instead of cells_sim.v with its stub. A small
Icarus test of the 36-bit mode (not kept) read back a full word and a word
written with two of four byte enables correctly.

## Result

The RTL column is the basic case on the short build with line coverage, same
commit.

| | RTL (short build) | Netlist |
|---|---|---|
| frames captured | 41 | 41 |
| replies | 1 | 1 |
| events | 40 | 40 |
| SDRAM words read / written | 7,672 / 7,472 | 7,672 / 7,472 |
| refreshes | 95 | 95 |
| harness evaluations | 1,546,356 | 1,546,356 |
| model.check | PASS (168 passed) | PASS (168 passed) |

The same run on commit 2322ca0, before main's per-chip registers were merged,
also passed (40 events, 168 checks).

## Not checked

- The latency check is off (`--no-probes`), and so are the reset monitors
  and the spill ring line of tb_top. The basic case needs neither of the
  last two.
- Only the basic case was run on the netlist.
- The netlist is the short configuration of `concentrator`, not the release
  netlist of `concentrator_top`. clock_gen with its PLLs and DCSC, the I/O
  buffers and the sensor clock switch stay outside it (the switch is RTL in
  tb_top).
- The simulation has zero delay. The specify blocks of the cell models are
  ignored, so nothing about timing is shown.
- Flops start at the value of their REGSET, as the netlist gives it, where
  the RTL build starts every register at zero. GSR is not modelled.
- The DP16KD behaviour is our own model, written from the documented modes,
  and has been tested only by this run and the small test above.
