# Plateau-BRU

Plateau-BRU is the dual-pulse blind-range recovery unit of a solid-state marine
radar receiver. Every pulse repetition interval it compresses a short CW sweep
and a long NLFM sweep of 14-bit complex samples, estimates the complex gain of
the long sweep against the short one over an overlap window, and returns one
merged sweep of 16-bit I/Q bins: the gain-corrected short sweep in the blind
range, a noise-weighted mix across the overlap and the long sweep beyond. It is
a hard block in IHP SG13G2 at 140 MHz (level `bru`, clock `clk` on `clk_i`),
with two FIR lanes (`LANES` = 2, 56 taps) and four SRAM macros on an L-shaped
outline of 1,771.5 x 1,181 um. It takes one sample and sends one merged bin
every 28 cycles.

![Routed layout of run 15, release 1.1](runs/15_layout.png)

This is release 1.1 of the block. It adds the `STATUS_LOST` flag (status
word bit 18) to release 1.0 as a functional ECO on the routed 1.0 database,
with spare cells for later metal-only fixes. Its contents, its changes for
the chip and its known limitations are listed in `doc/release_notes.rst`, and
the ECO in `runs/13_eco.rst`.

## Targets and results

Each target of the specification is listed below with the figure of run 15,
the release run of 1.1 (`runs/13_eco.rst`): one `make signoff` on a fresh
clone of commit 05382eb with an empty build folder, which builds the 1.0
base from commit 800f61b, the ECO and the views, followed by `signoff run
signoff/bru.toml --release`. Power ratios rest on the SRAMs' typical-only
view, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.347 ns | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.031 ns (fast) | `signoff` slack |
| Setup / hold slack, shift mode | >= 0 | +33.20 / +0.056 ns | `signoff` slack |
| Clock skew, slow / typical / fast | 0.40 / 0.25 / 0.17 ns | 0.248 / 0.165 / 0.110 ns | `make check-clock` |
| Die area (bounding box of the L) | 2,092,142 um^2 | 2,092,142 um^2 | `signoff` goals |
| Static IR drop per rail | 3% | 0.067% | `signoff` ir |
| DC electromigration | LEF limits | within | `scripts/em_check.py` |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 12.2% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 19.9% | `scripts/power_ratio.py` |
| Cells, buffers and ties aside | 62,000 ceiling (plan about 43,000) | 37,083 (44,760 placed) | `signoff` size |
| Release 1.0 layout kept (ports, pins, pin order, outline, placement, clock tree) | all but the patch and spares | kept; 870 cells added, 1 removed, 0 moved | `signoff` frozen |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |

Run 15's sign-off run ended `SIGNOFF PASS bru: 31 passed` (rebuilt, levels and
faults not applicable), with `frozen` and `equiv` judged against the rebuilt
1.0 layout and the new netlist. The release run passed in 428 s, its DRC
without the kit's extra rules (its note: a release of over 10,000 cells).
Every view was read back (`make views-check`), and every own final check
passed. Run 14, the same make on the commit before, passed everything but
`make check-clock`, which took the 27 spare flip-flops for registers without a
clock. The clock tree and hold margin of release 1.0 are described in
`runs/08_balanced_tree.rst`.

## Open items and known weaknesses

Nothing stands in `signoff/pending`. These are open or weak, as run or read:

- Mutants: the default draw leaves 3 of 30 and 2 of 20 survivors that change
  no output in any run (the short compressor started in long slots, the
  short RAM's clock pin inverted, the statistics RAM's capture enable
  inverted, the padding state in the long compressor's run enable, and
  `in_noise` without reset). The checker bench (`make checkers`) catches
  all five, but the sign-off cannot run it, so its figures stay as they are.
  The margin is one mutant over the 26 of 30 needed, and seed 4 gives
  exactly 26. Nine survivors of seeds 2 to 4 pass both benches
  (`runs/07_mutants.rst`).
- The checker bench runs on the RTL in Verilator only, with every register
  starting at 0.
- A status word is still lost when a detector stall lasts longer than a
  whole PRI. `STATUS_LOST` flags it in the next status word but does not
  count losses, and the lost word's dropped count and flags are gone. The
  `lost` bench run covers only stalls that begin with the port idle and end
  between PRIs (`runs/12_status_lost.rst`).
- The 1.0 base was compared with run 10 by its sign-off figures (equal to
  the last digit), not by its DEF, which was not kept. Runs 13 to 15 rebuilt
  the same base DEF.
- The ECO's detailed route rerouted 1,492 nets, the patch's and their
  neighbours'. One of them is the output of `u_regs/take_ok_o`, and the
  worst setup path lost 0.036 ns to it (+0.382 to +0.347 ns).
- The abstract equals release 1.0's but for the Metal2 antenna area of
  `clk_i`, whose root net the router touched.
- The spare cells were never used in a metal-only change, and the spare
  flip-flops are on no scan chain. `scripts/eco_patch.py` finds changed
  functions by random simulation; the sign-off's `equiv` and `rtl` proofs
  are what stand for the result.
- Hold slack is +0.031 ns at the fast corner, on the coefficient RAM's data
  input, whose hold time is 0.34 ns there. The flow keeps a hold margin of
  0.10 ns on its own estimate.
- The worst setup paths end at clock gate enables, whose clock pins sit on
  the root tree about 0.8 ns ahead of the flip-flops.
- Power ratios and macro power rest on the SRAMs' typical-only view, so they
  are estimates.
- Static IR drop feeds each rail over the whole length of its TopMetal1
  straps; the chip's drop through its TopMetal2 grid adds to it.
- What was not checked for chip integration is listed in the interface
  specification, section 10.11.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (`$PDK_ROOT`) and Python 3.11 with pytest.

## Build and test

The test command is:

    make ci

It runs the model and script tests (pytest), checks that the test vectors are
current, runs `signoff` on lock, design, bench, coverage and mutants, runs the
bench with the white-box checkers of `tb/checkers` (`make checkers`), runs the
flow from synthesis to detailed placement with its floorplan and constraint
checks, `signoff run --early` on the placed database, the ungated flip-flop
count and the four-state reset simulation. `.ci/run` installs what is missing
and calls it.

`make signoff` builds the block to GDS and the hand-off views (LEF abstract
with the L outline and antenna figures, Liberty at the slow and fast corners,
scan-inserted netlist, SPEF, SDC by mode) under `build/bru/`, runs the whole
`signoff run signoff/bru.toml`, reads each view back with the tool that
consumes it (`make views-check`), and runs the project's own final checks
(ungated flip-flops, power ratios, reset simulation, scan shift,
electromigration, clock skew by corner).
The power reports of the full, short-only and idle loads are
`build/bru/power/workload.power`, `short_only.power` and `idle.power`, and
`make power` prints their totals by group. Each
stage reruns only when the content of its inputs changed. The stages can also
be run one by one: `make synth`, `outline`, `floorplan`, `place`, `cts`,
`route` (the full flow of the current RTL, which release 1.1 does not use),
`base`, `eco`, `finish`, `views`. `make congestion` draws the global router's
congestion map of the routed netlist for the run records, and `make
pin-table` writes `doc/pin_table.rst` from the abstract.

`make signoff` first builds the routed layout of release 1.0 from the
sources of its release commit 800f61b (`make base`, under
`build/base_1.0/`, with that commit's own Makefile), then synthesizes the
current RTL and runs `make eco`: `scripts/eco_patch.py` finds the register
inputs whose function changed, and `flow/eco.tcl` copies their cones into
the 1.0 database, removes the gates left without a load, adds the spare
cells, places only the new cells and routes the changed nets
(`build/bru/eco/`). The views, checks and sign-off read that database. At 8
threads `make signoff` takes about 58 minutes on a fresh clone, and
`signoff run signoff/bru.toml --release` about 7 more.

To rebuild release 1.0 itself, run `make signoff` and then `signoff run
signoff/bru.toml --release` on a fresh clone of commit 800f61b. At 8 threads
these take about 53 and 17 minutes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking testbench, and checkers bound into the design (`tb/checkers`) |
| `model/` | Bit-exact Python reference model |
| `tests/` | Vector generator, vectors and script test inputs (`tests/cases/`), pytest files |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Synthesis settings and the Tcl stages of the flow |
| `scripts/` | Own checks, probes and flow scripts |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface specification with its pin table, design review, release notes |
| `runs/` | Runs table, run records, layout pictures and `signoff.csv` |
