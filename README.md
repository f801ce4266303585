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

![Routed layout of run 09, which run 10 rebuilt byte for byte](runs/09_layout.png)

This is release 1.0 of the block. Its contents and known limitations are
listed in `doc/release_notes.rst`.

## Targets and results

Each target of the specification is listed below with the figure of run 10,
the release run (`runs/10_release.rst`): one `make signoff` on a fresh clone
of commit fe3b946 with an empty build folder, followed by `signoff run
signoff/bru.toml --release`. Later commits add the checker bench, tests and
documents, and name the power stage's bench files as `tb/*.sv` (the same
files). Run 10 rebuilt the netlist, the routed DEF and the views of run 09
byte for byte. Run 11 repeated run 10 on commit 800f61b, with the
same netlist, DEF, views and verdicts. Power ratios rest on the SRAMs' typical-only view, so they are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.382 ns | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.030 ns (fast) | `signoff` slack |
| Setup / hold slack, shift mode | >= 0 | +33.24 / +0.056 ns | `signoff` slack |
| Clock skew, slow / typical / fast | 0.40 / 0.25 / 0.17 ns | 0.253 / 0.167 / 0.111 ns | `make check-clock` |
| Die area (bounding box of the L) | 2,092,142 um^2 | 2,092,142 um^2 | `signoff` goals |
| Static IR drop per rail | 3% | 0.067% | `signoff` ir |
| DC electromigration | LEF limits | within | `scripts/em_check.py` |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 12.2% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 19.8% | `scripts/power_ratio.py` |
| Cells, buffers and ties aside | 62,000 planned | 36,982 | `signoff` size |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |

Run 10's sign-off run ended `SIGNOFF PASS bru: 30 passed` (frozen, rebuilt,
levels and faults not applicable), the release run passed, every view was
read back (`make views-check`), and every own final check passed. The clock
tree and the hold margin of runs 08 and 09 are described in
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
- A status word is lost when a detector stall lasts longer than a whole PRI
  (output FIFO full); the interface specification says so.
- Hold slack is +0.030 ns at the fast corner, on the coefficient RAM's data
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
`route`, `finish`, `views`. `make congestion` draws the global router's
congestion map of the routed netlist for the run records, and `make
pin-table` writes `doc/pin_table.rst` from the abstract.

To rebuild release 1.0, run `make signoff` on a fresh clone with an empty
build folder, and then `signoff run signoff/bru.toml --release`. At 8
threads these take about 53 and 17 minutes.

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
