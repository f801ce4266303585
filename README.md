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

![Routed layout of release 1.3 of bru, drawn by run 22; runs 23 and 26 wrote the same DEF](runs/22_bru_layout.png)

![Routed layout of release 1.3 of bru_l3, drawn by run 22; runs 23 and 26 wrote the same DEF](runs/22_bru_l3_layout.png)

![Routed layout of bru_l4, drawn by run 25; run 26 wrote the same DEF](runs/25_bru_l4_layout.png)

This is release 1.4. It adds `bru_l4`, built by the full flow from the RTL
of release 1.3 with a timing ECO on the routed layout and spare clusters,
and keeps `bru` and `bru_l3` as released in 1.3: their layouts come out byte
for byte. Release 1.3 fixed two faults of the parser's coefficient port
(design review, F1 and F2) at both earlier levels by a metal-only change
that uses spare cells of the released layouts: `bru` of release 1.1, which
added the `STATUS_LOST` flag to release 1.0 as a functional ECO, and
`bru_l3` of release 1.2, the block at `LANES` = 3 built by the full flow.
Every cell and base layer stays as released there. Contents, changes for
software and for the chip, the views of each level and known limitations
are listed in `doc/release_notes.rst`, the bench cases of the patch in
`runs/20_coef_port_bench.rst`, the patch in `runs/21_metal_patch.rst` and
the layout of `bru_l4` in `runs/25_bru_l4_signoff.rst`.

## Targets and results

All three levels were built and signed off by run 26
(`runs/26_release_1_4.rst`). A fresh clone of commit ff3f432, with an empty
build folder and HOME and the locked limits beside it, ran one
`make signoff` (exit status 0, 6 h 9 min, 22,132 s), the three levels side by side at 8,
7 and 7 threads. It built the release 1.2 layouts of `bru` and `bru_l3`
from commit 006cf75 (and the 1.0 base of `bru` from 800f61b), each DEF byte
for byte as released, patched them, built `bru_l4` by the full flow from the
RTL, and ran the sign-off, the views read back and the final checks of each
level. The patched DEFs of `bru` and `bru_l3` equal those of release 1.3
(runs 22 and 23) byte for byte, and the DEF of `bru_l4` equals run 25's.
Then `signoff run signoff/NAME.toml --release` ran for each level. Later
commits change documents and report scripts only. Power ratios rest on the
SRAMs' typical-only view, so they are estimates.

### bru (release 1.3 layout, unchanged in 1.4; run 26, commit ff3f432)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.349 ns | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.031 ns (fast) | `signoff` slack |
| Clock skew, slow / typical / fast | 0.37 / 0.23 / 0.16 ns | 0.248 / 0.165 / 0.110 ns | `make check-clock` |
| Die area (bounding box of the L) | 2,092,142 um^2 | 2,092,142 um^2 | `signoff` goals |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 12.2% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 19.8% | `scripts/power_ratio.py` |
| Release 1.1 layout kept (ports, pins, pin order, outline, placement, base layers, Via4 and up) | all | kept; 0 cells added, removed, resized or moved, 39 nets rerouted | `signoff` frozen |
| Coefficient-port runs on the patched / released netlist | pass / fail | pass / fail | `make check-gate` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |

### bru_l3 (release 1.3 layout, unchanged in 1.4; run 26, commit ff3f432)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.390 ns | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.045 ns (fast) | `signoff` slack |
| Clock skew, slow / typical / fast | 0.37 / 0.23 / 0.16 ns | 0.355 / 0.213 / 0.137 ns | `make check-clock LEVEL=bru_l3` |
| Die area (bounding box of the L) | 2,362,538 um^2 | 2,362,538 um^2 | `signoff` goals |
| DRC / LVS | clean | clean | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 9.3% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 14.2% | `scripts/power_ratio.py` |
| Release 1.2 layout kept (ports, pins, pin order, outline, placement, base layers, Via4 and up) | all | kept; 0 cells added, removed, resized or moved, 46 nets rerouted | `signoff` frozen |
| Coefficient-port runs on the patched / released netlist | pass / fail | pass / fail | `make check-gate LEVEL=bru_l3` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |
| Scan chains | 8 | 8, of 759 or 760 | `scripts/scan_shift.py` |

### bru_l4 (release 1.4; run 26, commit ff3f432)

`bru_l4` is built by the full flow (run 24, `runs/24_bru_l4_trial.rst`),
a timing ECO on the routed layout (`make repair`: four address buffers of
lane 3's RAM and one gate resized, one `sg13g2_buf_2` at the clock pins of
four lane-sum capture flip-flops) and its spare clusters (`make spares`),
first signed off in a working tree by run 25
(`runs/25_bru_l4_signoff.rst`), whose `--record` run wrote its row of
`runs/signoff.csv`. Run 26 rebuilt the same DEF from the clean clone, and
its sign-off ended `SIGNOFF PASS bru_l4: 30 passed` (frozen, rebuilt,
levels and faults not applicable), the record among the passed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per sample | 28 | 28 | bench `test=workload` |
| Cycles per merged bin | 28 | 28 | bench `test=workload` |
| Calibration latency | 320 cycles | 132 cycles | bench, worst over all runs |
| Synthesized cells | 69,200 | 52,540 | `signoff` size |
| Setup slack, func, slow corner with 5% OCV | >= 0 | +0.033 ns (lane sum) | `signoff` slack |
| Hold slack, worst corner | >= 0 | +0.050 ns | `signoff` slack |
| Clock skew, slow / typical / fast | 0.37 / 0.23 / 0.16 ns | 0.368 / 0.234 / 0.164 ns | `make check-clock LEVEL=bru_l4` |
| Die area (bounding box of the L) | 2,758,104 um^2 | 2,758,104 um^2 | `signoff` goals |
| DRC / LVS | clean | clean / clean (density not checked) | `signoff` drc, lvs |
| Idle power / full load (cells) | 15% | 8.3% | `scripts/power_ratio.py` |
| Short-only power / full load (cells) | 40% | 11.9% | `scripts/power_ratio.py` |
| Static IR drop, VDD / VSS | 3% | 0.94 / 0.91 mV (0.08%) | `signoff` ir |
| Coefficient-port runs on the final netlist | pass | pass | `make check-gate LEVEL=bru_l4` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff` mutants |
| Line and branch coverage | 90% | 100%, 99.8% | `signoff` coverage |
| Scan chains | 8 | 8, of 893 or 894 | `scripts/scan_shift.py` |

Then `signoff run signoff/bru_l4.toml -j 7 --release` on the same
build ended `SIGNOFF PASS bru_l4: 30 passed` in 1,559 s; its DRC ran without
the kit's extra rules (a release of over 10,000 cells), which the plain run
ran and passed.

Run 24's routes A and C, which failed the sign-off on lane 3's RAM address
(-0.051 and -0.052 ns at maximum RC), are recorded in
`runs/24_bru_l4_trial.rst`.

The die-area goal of `bru_l3` is the outline frozen from its first synthesis
(`runs/17_bru_l3_sizing.rst`), 2,362,538 um^2, and stands in its locked
limits, `signoff/bru_l3.limits.toml`. Figures not listed (shift-mode slack,
IR drop, electromigration, cell counts) are in the run records.

That `make signoff` ended with `SIGNOFF PASS bru: 31 passed`,
`SIGNOFF PASS bru_l3: 31 passed` (rebuilt, levels and faults not
applicable) and `SIGNOFF PASS bru_l4: 30 passed`, the lock check among the
passed, and `frozen` judged at `bru` and `bru_l3` on the base layers and on
Via4 and up. Every view of each level was read back, and the
ungated-flip-flop, power-ratio, reset, scan-shift, electromigration,
clock-skew and `check-gate` checks passed at each level. The three
`--release` runs ended `SIGNOFF PASS`, their DRC without the kit's extra
rules (the sign-off leaves them out of a release of over 10,000 cells; the
plain runs ran and passed them). No run checked metal density.

## Open items and known weaknesses

Nothing stands in `signoff/pending`. These are open or weak, as run or read:

- The metal-only patch of release 1.3 changes the masks of Metal1 to Metal4
  and Via1 to Via3, not only Metal2 and Metal3. Via3 and Metal4 lose a few
  shapes of the spare tie nets and, at `bru`, of one neighbour
  (`u_out/_0627_`), which were routed again below Metal4
  (`runs/21_metal_patch.rst`). The router could not reach the spare pins of
  cluster 13 without moving neighbours, so 23 held nets at `bru` and 34 at
  `bru_l3` were routed again on Metal2 and Metal3, clock nets of `u_out`
  among them at `bru`.
- The patch's flip-flop (`read_bank`) is on no scan chain, so its stuck-at
  faults are not tested by scan.
- The nets of the patch were found by random simulation of the released
  netlist. The sign-off's `equiv` and `rtl` proofs stand for the result.
- The window edges other than F1 (the hold's end, a dropped long sweep, a
  write beside the long beat, a read a few cycles ahead of the long beat)
  were probed with the model's guards relaxed and are not bench cases,
  because the model's guard rejects them (`runs/20_coef_port_bench.rst`).
- The bench holds the F1 and F2 cases inside the `coefficients` and
  `boundary` runs, since the sign-off's design check allows at most 12
  runs. At `bru` a new mutant of the default draw survives
  (`rule_ov_start[3]` stuck at 1 in `rule_ov_start >= 32`), which no test can
  catch, unless the sign-off proves it equivalent: run 26's plain run and
  run 23's `--release` run did and counted 27 of 30, run 23's plain run did
  not and counted 26, exactly the bar.
- No scan test patterns exist, as before.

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
- The spare flip-flops are on no scan chain. `scripts/eco_patch.py` finds
  changed functions by random simulation; the sign-off's `equiv` and `rtl`
  proofs are what stand for the result.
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
- `bru_l3`: the three lanes are stacked in the left arm, not side by side
  under their coefficient fields as the floorplan planned. The placer's
  regions fail on the L-shaped core (GPL-0307), and lanes seeded in columns
  moved again in the timing-driven placement (`runs/17_bru_l3_sizing.rst`).
  The spec of `bru` said side by side as well, and its released layout
  stacks them too; the block specification now says so.
- `bru_l3`: hold slack is +0.045 ns at the fast corner, on the coefficient
  RAM's data input, as for `bru`.
- `bru_l3`: its statistics, reset and protocol runs are estimated at 45,897,
  44,527 and 44,498 cycles against the generator's budget of 46,000. The
  statistics run has 24 short noise gates in its strong clutter sweep, not 40.
- `bru_l3`: the synthesized netlist of the current RTL, which `equiv`
  proves against the patched layout, has 45,812 cells in run 26 against
  45,773 in run 23, though the one RTL change since (L2) changes no function
  at three lanes; the cause was not looked into.
- `bru_l3`: its spare clusters were placed after routing with every routed
  cell locked.
- The pinned thread counts of `make signoff` add up to 22 threads on the 15
  cores (8 for `bru`, 7 for `bru_l3` and `bru_l4`), not to 15: the released
  levels are rebuilt by the sources of commit 006cf75, whose settings pin
  OpenROAD at 8 and 7 threads, and `bru_l4` was signed off at 7. Run 26's
  make took 6 h 9 min with the three levels side by side, which does not
  fit an eight-hour session with time to land within six.
- CI takes about 73 minutes, against the 20 aimed at, with the three levels
  one after the other. A form of `make ci` that ran the unit tests and the
  levels side by side was tried at the lowest priority beside run 26; its
  unit tests failed there on a 900 s limit of one Verilator build, so it was
  not kept, and it was never timed on an idle machine.
- `bru_l4`: setup keeps +0.033 ns at the lane sum, whose ripple adder has no
  larger gates in the kit and whose capture registers are clocked 0.36 ns
  before the sequencer's `long_shift` register; the timing ECO delays four
  of their clocks. The tree's typical and fast skews (0.234 and 0.164 ns)
  exceed their budgets of 0.23 and 0.16 ns.
- `bru_l4`: the flow's stages time at nominal RC, and only the timing ECO
  after detailed routing reads the sign-off's RC corners. Its first two
  forms (with pin swaps, which the resizer judged without their extracted
  parasitics) were run and discarded on route D
  (`runs/25_bru_l4_signoff.rst`).
- `bru_l4`: the bench's `reset` and `protocol` runs take 46,079 and 45,536
  cycles, about 3,900 and 4,500 under the bench's limit of 50,000, and
  `protocol` is estimated at 45,799 of the generator's 46,000. The `lost` run
  also carries the strong-clutter PRI and coefficient accesses that moved
  from other runs.
- `bru_l4`: the checker `delay_read_write` repeats the sequencer's own
  assertion, which stops a run first, so its test raises Verilator's error
  limit to see the checker fire.
- `bru_l4`: the lanes are stacked in the left arm, as at three lanes, and
  the 48 unloaded flip-flops that the floorplan stage sweeps include the
  second coefficient RAM's capture flip-flops for bits [63:20].

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (`$PDK_ROOT`) and Python 3.11 with pytest.

## Build and test

The test command is:

    make ci

It runs the model and script tests (pytest) and checks that the test vectors
of every level are current. Then, for `bru`, `bru_l3` and `bru_l4` in turn,
it runs
`signoff` on lock, design, bench, coverage and mutants, runs the bench with
the white-box checkers of `tb/checkers` (`make checkers`), runs the flow from
synthesis to detailed placement with its floorplan and constraint checks,
`signoff run --early` on the placed database, the ungated flip-flop count and
the four-state reset simulation. `.ci/run` installs what is missing and calls
it. On a fresh clone of commit 6f61d6e with an empty HOME, `.ci/run` passed
in 4,369 s (73 minutes), well over the 20 minutes aimed at; the three
levels run one after the other.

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
shift, electromigration, clock skew by corner, `make check-gate`).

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
| `doc/` | Specification, interface specification with its pin table, design review, release notes |
| `runs/` | Runs table, run records, layout pictures and `signoff.csv` |
