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
every 28 cycles. The derivative `bru_l3` is the same block with three lanes
(84 taps, a 16.8 us long pulse) on its own outline of 1,882.5 x 1,255 um, for
a receiver that needs the longer pulse, and the derivative `bru_l4` has four
lanes (112 taps, a 22.4 us long pulse) and a fifth SRAM on an outline of
2,034 x 1,356 um.

![Routed layout of bru, drawn by run 27](runs/27_bru_layout.png)

![Routed layout of bru_l3, drawn by run 27](runs/27_bru_l3_layout.png)

![Routed layout of bru_l4, drawn by run 27](runs/27_bru_l4_layout.png)

This is release 1.5. It mends two faults of the RTL at every level: a sweep
start after a sweep that ended at its count without `tlast`, or one that cut
a dropped long sweep, took its slot a cycle or a frame late, and a reset
asserted between clock edges moved the coefficient RAM's pins inside the
macro's setup and hold window. It budgets `m_axis_tready_i` at 3.6 ns, as
the detector across the die needs, and holds the clock skew to the derived
budgets of 0.37, 0.23 and 0.16 ns. All three levels are laid out again by
the full flow from the mended RTL, with a timing ECO on the routed layout
and spare clusters. The layouts of releases 1.3 and 1.4 (metal-only patches
on `bru` and `bru_l3`, and `bru_l4`'s first layout) are no longer used.
Contents, changes for software and for the chip, the views of each level
and known limitations are listed in `doc/release_notes.rst`, the run in
`runs/27_release_1_5.rst`, and one clean `make signoff` that rebuilt the
same layouts in `runs/28_clean_signoff.rst`.

## Targets and results

All three levels were laid out by the full flow from the RTL of commit
6108e53 and signed off by run 27 (`runs/27_release_1_5.rst`), each with
`make level-signoff` in one working tree at 4, 5 and 6 threads, the timing
ECO and spare stages of commit 9e0e78b. Each level's sign-off ran with
`--record`, which wrote its row of `runs/signoff.csv`, and then
`signoff run signoff/LEVEL.toml --release` ran on the same build. Run 28
(`runs/28_clean_signoff.rst`) then rebuilt all three levels from a clean
clone of commit 813592b by one `make signoff` in 2 h 40 min. Every final DEF
came out byte for byte as in run 27, each level ended SIGNOFF PASS with its
`record` item equal to run 27's row, and every final check passed. Power
ratios rest on the SRAMs' typical-only view, so they are estimates.

### bru (runs 27 and 28)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.254 ns (from `m_axis_tready_i`) | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.015 ns (fast) | `signoff` slack |
| Clock skew, slow / typical / fast | 0.37 / 0.23 / 0.16 ns | 0.304 / 0.184 / 0.112 ns | `make check-clock` |
| Die area (bounding box of the L) | 2,092,142 um^2 | 2,092,142 um^2 | `signoff` goals |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 12.1% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 19.6% | `scripts/power_ratio.py` |
| Static IR drop | 3% | 0.072% | `signoff` ir |
| Reset paths into the SRAMs, hold slow / fast | >= 0 | +2.465 / +0.799 ns | `make check-reset-paths` |
| Coefficient-port runs on the final netlist | pass | pass | `make check-gate` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |
| Scan chains | 8 | 8, 5,025 flip-flops | `scripts/scan_shift.py` |

### bru_l3 (runs 27 and 28)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.283 ns | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.041 ns (fast) | `signoff` slack |
| Clock skew, slow / typical / fast | 0.37 / 0.23 / 0.16 ns | 0.327 / 0.204 / 0.143 ns | `make check-clock LEVEL=bru_l3` |
| Die area (bounding box of the L) | 2,362,538 um^2 | 2,362,538 um^2 | `signoff` goals |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 9.4% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 14.2% | `scripts/power_ratio.py` |
| Static IR drop | 3% | 0.066% | `signoff` ir |
| Reset paths into the SRAMs, hold slow / fast | >= 0 | +2.396 / +0.779 ns | `make check-reset-paths LEVEL=bru_l3` |
| Coefficient-port runs on the final netlist | pass | pass | `make check-gate LEVEL=bru_l3` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |
| Scan chains | 8 | 8, 6,077 flip-flops | `scripts/scan_shift.py` |

### bru_l4 (runs 27 and 28)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Synthesized cells | 69,200 | 52,243 | `signoff` size |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.053 ns (solver) | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.015 ns (fast) | `signoff` slack |
| Clock skew, slow / typical / fast | 0.37 / 0.23 / 0.16 ns | 0.330 / 0.212 / 0.136 ns | `make check-clock LEVEL=bru_l4` |
| Die area (bounding box of the L) | 2,758,104 um^2 | 2,758,104 um^2 | `signoff` goals |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 8.4% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 11.9% | `scripts/power_ratio.py` |
| Static IR drop | 3% | 0.077% | `signoff` ir |
| Reset paths into the SRAMs, hold slow / fast | >= 0 | +1.639 / +0.590 ns | `make check-reset-paths LEVEL=bru_l4` |
| Coefficient-port runs on the final netlist | pass | pass | `make check-gate LEVEL=bru_l4` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |
| Scan chains | 8 | 8, 7,146 flip-flops | `scripts/scan_shift.py` |

The `--release` runs ended `SIGNOFF PASS` with 30 passed at each level
(frozen, rebuilt, levels and faults not applicable), the record compared
with the rows of the plain runs.

`m_axis_tready_i` is timed at 3.6 ns in both modes and is not registered
at the port. Its worst setup path has +0.254 ns at `bru` (to
`m_axis_tdata_o`, the worst path of the level), +0.394 ns at `bru_l3` and
+0.396 ns at `bru_l4`. The die-area goals are the outlines frozen from each
level's first synthesis. Figures not listed (shift-mode slack, cell counts,
electromigration, the timing ECO's changes) are in the run record. No run
checked metal density.

## Open items and known weaknesses

Nothing stands in `signoff/pending`. These are open or weak, as run or read:

- Hold slack is +0.015 ns at `bru`'s fast corner, on the short RAM's
  `A_DIN[31]`, which the short compressor's flip-flop drives with no buffer
  between, so the timing ECO has nothing to slow down. The flow keeps a hold
  margin of 0.10 ns on its own estimate, and extraction took most of it.
- The edge-asserted reset reaches its registers one rising edge after
  `rst_ni` falls, so a reset shorter than a clock period, or one asserted
  with the clock stopped, is not seen by them until the clock runs. The
  flip-flop that asserts it samples the synchronizer's output, which falls
  asynchronously, so it can go metastable at that one edge. Only the
  registers behind `s_axis_tready_o` and `m_axis_tvalid_o` clear at once.
- `make check-reset-paths` times the reset's clear arcs into the SRAM pins
  for hold only. Their setup is not needed, because the same edge closes
  every SRAM enable through a path that sign-off times, and the macros'
  Liberty checks the other pins only while enabled.
- The pin checker of `tb/checkers` leaves test mode out: a test reset
  bypasses the synchronizer and is applied with the clock stopped
  (interface specification, section 10.4).
- The long-sweep reset case corrupts no tap in simulation on the RTL of
  release 1.4, so only the pin checker catches that RTL there; the two
  coefficient-write resets also fail the read-back through the ports.
- The window edges other than F1 (the hold's end, a dropped long sweep, a
  write beside the long beat, a read a few cycles ahead of the long beat)
  were probed with the model's guards relaxed and are not bench cases,
  because the model's guard rejects them (`runs/20_coef_port_bench.rst`).
- No scan test patterns exist, and the spare flip-flops are on no scan
  chain.
- Mutants: the default draw leaves survivors that change no output in any
  run (among them the short compressor started in long slots, the short
  RAM's clock pin inverted, the statistics RAM's capture enable inverted,
  the padding state in the long compressor's run enable, and `in_noise`
  without reset). The checker bench (`make checkers`) catches these five,
  but the sign-off cannot run it, so its figures stay as they are. At `bru`
  the margin is one mutant over the 26 of 30 needed (`runs/07_mutants.rst`).
- The checker bench runs on the RTL in Verilator only, with every register
  starting at 0.
- A status word is still lost when a detector stall lasts longer than a
  whole PRI. `STATUS_LOST` flags it in the next status word but does not
  count losses, and the lost word's dropped count and flags are gone. The
  `lost` bench run covers only stalls that begin with the port idle and end
  between PRIs (`runs/12_status_lost.rst`).
- The worst setup paths of `bru` start at `m_axis_tready_i`, which is not
  registered at the port, and end at `m_axis_tdata_o` and the output stage's
  clock gates, whose clock pins sit on the root tree ahead of the
  flip-flops.
- Power ratios and macro power rest on the SRAMs' typical-only view, so they
  are estimates.
- Static IR drop feeds each rail over the whole length of its TopMetal1
  straps; the chip's drop through its TopMetal2 grid adds to it.
- What was not checked for chip integration is listed in the interface
  specification, section 10.11.
- The lanes of every level are stacked in the left arm, not side by side
  under their coefficient fields as the floorplan planned. The placer's
  regions fail on the L-shaped core (GPL-0307), and lanes seeded in columns
  moved again in the timing-driven placement (`runs/17_bru_l3_sizing.rst`).
- The spare clusters are placed after routing with every routed cell
  locked, and none was ever used in a metal-only change.
- The flow's stages time at nominal RC, and only the timing ECO after
  detailed routing reads the sign-off's RC corners.
- `bru_l3`: its statistics, reset and protocol runs are estimated at 45,897,
  44,527 and 44,498 cycles against the generator's budget of 46,000. The
  statistics run has 24 short noise gates in its strong clutter sweep, not 40.
- `bru_l4`: the bench's `reset` and `protocol` runs take 46,079 and 45,536
  cycles, about 3,900 and 4,500 under the bench's limit of 50,000, and
  `protocol` is estimated at 45,799 of the generator's 46,000. The `lost` run
  also carries the strong-clutter PRI and coefficient accesses that moved
  from other runs.
- `bru_l4`: the checker `delay_read_write` repeats the sequencer's own
  assertion, which stops a run first, so its test raises Verilator's error
  limit to see the checker fire.
- `bru_l4`: the 48 unloaded flip-flops that the floorplan stage sweeps are
  the capture flip-flops of the second coefficient RAM's bits [63:20] and of
  the first one's bits [63:60].

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (`$PDK_ROOT`) and Python 3.11 with pytest.

## Build and test

The test command is:

    make ci

It runs the model and script tests (pytest) and checks that the test vectors
of every level are current. Then, for `bru`, `bru_l3` and `bru_l4` side by
side at their pinned thread counts, each with its log in `build/ci_LEVEL.log`,
it runs `signoff` on lock, design, bench, coverage and mutants, runs the bench with
the white-box checkers of `tb/checkers` (`make checkers`), runs the flow from
synthesis to detailed placement with its floorplan and constraint checks,
`signoff run --early` on the placed database, the ungated flip-flop count and
the four-state reset simulation. `.ci/run` installs what is missing and calls
it. On a fresh clone of commit bdcce05 with an empty HOME, on an otherwise
idle machine, `.ci/run` passed in 855 s (14 minutes), 252 s of them in the
unit tests.

Every target below takes the level from `LEVEL`, `bru` by default, `bru_l3`
or `bru_l4`, which picks the design description (`design.json` or
`design_LEVEL.json`), the sign-off configuration (`signoff/LEVEL.toml`), the
flow settings (`flow/settings.tcl`, and `flow/LEVEL/settings.tcl` for a
derivative), the build folder (`build/LEVEL/`) and the thread count, which is
pinned at 4 for `bru`, 5 for `bru_l3` and 6 for `bru_l4` because the placer
and router repeat exactly only at a fixed count. The three counts add up to
the machine's 15 cores. The tops of the derivatives are generated from
`rtl/bru.sv` by `scripts/derive_top.py` into `rtl/derived/`.

`make signoff` builds the three levels side by side, each with its log in
`build/signoff_LEVEL.log`, and fails if any fails. For each level
(`make level-signoff LEVEL=...`) it runs the full flow from the RTL to GDS,
writes the hand-off views (LEF abstract with the L outline and antenna
figures, Liberty at the slow and fast corners, scan-inserted netlist, SPEF,
SDC by mode) under `build/LEVEL/`, runs the whole `signoff run
signoff/LEVEL.toml`, reads each view back with the tool that consumes it
(`make views-check`), and runs the project's own final checks (ungated
flip-flops, power ratios, reset simulation, reset paths into the SRAMs, scan
shift, electromigration, clock skew by corner, `make check-gate`). On a clean
clone it took 2 h 40 min with nothing else running (run 28).

The flow's stages are `make synth`, `outline`, `floorplan`, `place`, `cts`,
`route`, `repair`, `spares`, `finish` and `views`, and each reruns only when
the content of its inputs changed. `repair` is a timing ECO on the routed
layout (`build/LEVEL/repair/`): the layout is extracted at sign-off's RC
corners, setup misses are repaired by resizing in place and by one buffer
at the clock pin of a capture flip-flop still short, hold misses at the fast
corner by slower buffers on their paths, and only the changed cells' nets
are routed again. `spares` places the spare clusters by the lattice rule of
the block specification and routes their ties, and its database is the one
that the views, checks and sign-off read. `make check-gate` runs the bench's
coefficient-port runs on the final netlist, and `make check-reset-paths`
times the edge-asserted reset into every SRAM pin through the flip-flops'
clear arcs on the extracted final layout.

`make worst-paths` extracts the final layout at sign-off's RC corners and
reports the worst setup paths of named groups (at `bru_l4`, lane 3's
coefficient RAM and the lane sum) for the run records. The power reports of
the full, short-only and idle loads are `build/LEVEL/power/workload.power`,
`short_only.power` and `idle.power`, and `make power` prints their totals by
group. `make congestion` draws the global router's congestion map for the
run records, and `make pin-table` writes the pin table from the abstract.

The scripts of the earlier ECOs are kept in the tree, outside the build and
CI: the functional ECO of release 1.1 (`flow/eco.tcl`,
`scripts/eco_patch.py`), the metal-only patch of release 1.3 (`eco/`,
`flow/eco_connect.tcl`, `flow/eco_route.py`, `flow/eco_wires.py`,
`flow/eco_final.tcl`, `scripts/eco_splice.py`) and their unit tests
(`tests/test_eco_patch.py`, `tests/test_eco_splice.py`). They run with the
Makefile of commit c8f7658, where `make signoff` rebuilds release 1.4 with
them.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the generated tops of `bru_l3` and `bru_l4` (`rtl/derived/`) |
| `tb/` | Self-checking testbench, and checkers bound into the design (`tb/checkers`) |
| `model/` | Bit-exact Python reference model |
| `tests/` | Vector generator, vectors of each level and script test inputs (`tests/cases/`, `tests/cases/bru_l3/`, `tests/cases/bru_l4/`), pytest files |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Synthesis settings and the Tcl stages of the flow, with the settings of the derivatives in `flow/bru_l3/` and `flow/bru_l4/` |
| `scripts/` | Own checks, probes and flow scripts |
| `signoff/` | Sign-off configuration of each level and the locked limits |
| `eco/` | Spare-cell joins and released-DEF sums of the release 1.3 metal-only patch, kept with its scripts (run at commit c8f7658) |
| `doc/` | Specification, interface specification with its pin table, design review, release notes |
| `runs/` | Runs table, run records, layout pictures and `signoff.csv` |
