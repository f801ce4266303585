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

![Routed layout, run 04](runs/04_signoff_layout_small.png)

## Targets and results

Each target of the specification is listed below with the figure measured on
the routed database of run 04 (commit 0792f9b, `runs/04_signoff.rst`), which
runs 05 and 06 rebuilt byte for byte from clean checkouts. Power ratios rest
on the SRAMs' typical-only view, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.311 ns | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.021 ns (fast) | `signoff` slack |
| Setup / hold slack, shift mode | >= 0 | +33.15 / +0.028 ns | `signoff` slack |
| Static IR drop per rail | 3% | 0.07% | `signoff` ir |
| DC electromigration | LEF limits | within | `scripts/em_check.py` |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 11.9% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 19.2% | `scripts/power_ratio.py` |
| Cells as placed | 62,000 | 43,272 | `signoff` placement |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |

The block is signed off on the routed database of run 04: `signoff run
signoff/bru.toml --record` gave `SIGNOFF PASS bru: 29 passed` (frozen,
rebuilt, levels, faults and record not applicable), and the project's own
final checks passed on the same database. Nothing stands in
`signoff/pending`. Runs 05 and 06 (`runs/05_clean_signoff.rst`,
`runs/06_final_clean.rst`) were each one `make signoff` on a fresh clone with
an empty build folder, of commits 69295c8 and 44b9e61 (the latter with the
rewritten LEF abstract).
Both rebuilt the same netlist and routed DEF byte for byte in under an hour
at 8 threads, ended with `SIGNOFF PASS bru: 30 passed` (record included) and
passed every own final check.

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
- A status word is lost when a detector stall lasts longer than a whole PRI
  (output FIFO full); the interface specification says so.
- Hold slack is +0.021 ns at the fast corner, on the coefficient RAM's data
  input, whose hold time is 0.356 ns.
- Power ratios and macro power rest on the SRAMs' typical-only view, so they
  are estimates.
- Static IR drop feeds each rail over the whole length of its TopMetal1
  straps; the chip's drop through its TopMetal2 grid adds to it.
- Clock skew reads 1.20 ns: the six ungated flip-flops and a few shallow
  gated branches clock about 1 ns ahead of the mean, since the root tree
  carries no delay buffers (removed for idle power, run 04). Every timing
  check passes with it.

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
`signoff run signoff/bru.toml` and the project's own final checks (ungated
flip-flops, power ratios, reset simulation, scan shift, electromigration).
The power reports of the full, short-only and idle loads are
`build/bru/power/workload.power`, `short_only.power` and `idle.power`. Each
stage reruns only when the content of its inputs changed. The stages can also
be run one by one: `make synth`, `outline`, `floorplan`, `place`, `cts`,
`route`, `finish`, `views`. `make congestion` draws the global router's
congestion map of the routed netlist for the run records.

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
| `doc/` | Specification, interface specification, design review |
| `runs/` | Runs table, run records, layout pictures and `signoff.csv` |
