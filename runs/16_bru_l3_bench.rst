.. ============================================================================
.. 16_bru_l3_bench.rst  Bench, coverage, mutants and checkers at bru_l3
.. ============================================================================

====================================
Bench of the three-lane level bru_l3
====================================

1. Cause
========

``bru_l3`` is the block at ``LANES`` = 3 under a top of its own name,
``rtl/derived/bru_l3.sv``. Before this change the case generator took its
lane count from ``LANES_DEFAULT`` (2) and wrote a single folder, and the
testbench, the checkers and the reset and scan-shift benches instantiated
``bru`` (Plateau-BRU Design Review, finding D1). A long sweep of ``bru_l3``
carries 28 more samples (784 cycles), so the cases of ``bru`` fail every
merged run of ``bru_l3``. Generated at three lanes as they stood, the runs
stopped at the statistics run, which is over the generator's budget
(finding D4)::

    statistics: about 46345 cycles, over the budget of 46000

The protocol and coefficients runs came within 1,000 cycles of the budget
(about 45,265 and 45,055). This study ran no flow.

2. Fix
======

``tests/gen_cases.py`` reads the lane count of each level from its RTL and
writes the cases of ``bru`` to ``tests/cases/<run>/`` and those of ``bru_l3``
to ``tests/cases/bru_l3/<run>/``. ``--lanes`` picks one level, and
``--check``, which ``make cases-current`` runs, compares both folders. The
files of ``bru`` come out byte for byte as before. At three lanes the
statistics run leaves out its smoothed PRI on the widened window, and the
``long_shift`` change of that PRI moves into the PRI before it, which
writes the widened window directly. The run keeps its reset, short-only
and merged PRIs at ``smooth_k`` = 4, the widened window and the strong
clutter, and comes to about 38,337 cycles. Every other run keeps its shape.

The testbench takes its DUT from the define ``DUT`` and its case folder from
``CASES`` (defaults ``bru`` and ``tests/cases``), and the block-level binds of
``tb/checkers`` follow ``DUT``. ``design_bru_l3.json`` gives the bench
``DUT`` = ``bru_l3`` and ``CASES`` = ``"tests/cases/bru_l3"`` and names that
folder as its data, and ``design.json`` is unchanged.
``scripts/checker_bench.py`` and ``scripts/scan_shift.py`` take the level's
design description with ``--design``, as ``scripts/reset_xsim.py`` already
did. The reset simulation also resolves its work folder now, because with a
relative ``--work`` the simulator could not find its compiled image and the
script stopped with "cannot run". The Makefile runs the level with
``make bench-bru_l3``, ``make checkers-bru_l3`` and ``make reset-bru_l3``.

3. Results
==========

Every run below was made on commit 8f2a246 at 4 threads, in this order:
``make bench-bru_l3 THREADS=4`` (``make cases-current``, then ``signoff run
signoff/bru_l3.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/signoff_l3_bench``), ``make checkers-bru_l3``, ``make reset-bru_l3``,
then ``make bench THREADS=4``, ``make checkers`` and
``scripts/reset_xsim.py`` for ``bru``. The sign-off run of ``bru_l3`` ended::

    FAIL  design       13 of 14 items passed, 1 s
            fail files: 1 named files do not exist: flow/bru_l3/config.mk
    PASS  bench        15 of 15 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 25 s
    PASS  mutants      2 of 2 items passed, 163 s
    figures: bench_cycles=42773 bench_cycles_per_sample=28 bench_cycles_per_bin=28 bench_calibration_latency_cycles=132 bench_window_start_ns=841 bench_window_end_ns=2.8043e+05
    SIGNOFF FAIL bru_l3 (not signed off): 4 passed; failed: design; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The design check fails only because the flow settings that
``design_bru_l3.json`` names are not yet in the repository, and its other 13
items pass. The figures of both levels are compared below with release 1.1,
whose figures are those of the sign-off run of run 15.

==========================================  =======================  =======================  =======================
Figure                                      ``bru``, release 1.1     ``bru``, 8f2a246         ``bru_l3``, 8f2a246
==========================================  =======================  =======================  =======================
Bench runs passed                           12 of 12                 12 of 12                 12 of 12
Cycles per sample (``test=workload``)       28                       28                       28
Cycles per bin (``test=workload``)          28                       28                       28
Calibration latency, worst of all runs      132                      132                      132
Workload run (``bench_cycles``)             39,608                   39,608                   42,773
Shortest and longest run                    24,817, 42,244           24,817, 42,244           24,846, 42,805
Power window of the workload, ns            634 to 257,824           634 to 257,824           841 to 280,429
Simulation time of the 12 runs              3.9 s                    6.5 s                    6.9 s
Line coverage                               100%, 1,249 of 1,249     100%, 1,249 of 1,249     100%, 1,249 of 1,249
Branch coverage                             99.768%, 430 of 431      99.768%, 430 of 431      99.768%, 430 of 431
Mutants, all (bar 26 of 30)                 27 of 30, 1 equivalent   27 of 30, 1 equivalent   28 of 30, 1 equivalent
Mutants, control (bar 14 of 20)             18 of 20                 18 of 20                 18 of 20
Survivors                                   6, 12, 29, 90, 104       6, 12, 29, 90, 104       6, 12, 90, 102
Checker bench                               12 of 12                 12 of 12                 12 of 12
Reset simulation                            pass                     pass                     pass
==========================================  =======================  =======================  =======================

Every bench figure of ``bru`` equals that of release 1.1, and the log of each
of its 12 runs matches the release run's log line for line, apart from the
simulator's own timing lines. The simulation times differ with the load of
the machine only. The uncovered branch is ``rtl/bru_blend.sv:437`` at both
levels. The draw at ``bru_l3`` shares 47 of its 51 mutants with that of
``bru``. It holds three mutants of lane 2 and none of the statistics RAM's
capture enable, so survivor 29 of ``bru`` is not drawn, and 102 is the
mutant that ``bru`` numbers 104 (``in_noise`` without reset). Survivors 6,
12, 90 and 102 are those of ``07_mutants.rst``. The four bad inputs of
``tests/cases/checkers`` that make them were also run through ``make
checkers-bru_l3``'s script with ``--replace``, and each failed on its own
check alone (``short_quiet_in_long``, ``sram_clock_edge``, ``in_noise_reset``
and ``long_open_span``).

The bench at ``bru_l3`` took 24 s, of which its 12 runs simulated for 6.9 s,
the checker bench 18.9 s (build 11.0 s, runs 6.9 s), and the reset
simulation 0.6 s. The whole ``make bench-bru_l3`` took 165 s and ``make
bench`` 185 s. The length of each run at both lane counts is given in the
block specification, section 15.

4. Checks on bad inputs
=======================

Each new check was run once on a bad input. The tests are kept in
``tests/``, and ``make unit-tests`` passed 136 tests in 191 s on commit
3244a11, restricted to 4 cores.

==========================================================  ====================================================
Bad input                                                   Outcome
==========================================================  ====================================================
One word of ``tests/cases/bru_l3/statistics/expect.hex``    ``make cases-current`` fails with "out of date"
changed in place (restored afterwards)                      naming that file
The same change in a copy (``tests/test_gen_cases.py``)     ``gen_cases.py --lanes 3 --check`` fails on that
                                                            file, the unchanged copy passes
One bin of the workload's expected stream at ``bru_l3``     One failure, "segment 0 PRI 0 word 0"
(``tests/test_bench_l3.py``)
The two-lane idle case run on ``bru_l3``                    Five failures, each an ID reply with lane count 3
(``tests/test_bench_l3.py``)                                received and 2 expected
Padding term of ``long_open_o`` inverted, checker bench at  ``long_open_span`` alone, in 9 of 12 runs
``bru_l3`` (``tests/test_checkers.py``)
Description without the derived top                         ``reset_xsim.py`` cannot compile ``bru_l3`` (exit 2)
(``tests/test_reset_xsim.py``)
Description naming a top that the netlist lacks             ``scan_shift.py`` cannot compile it (exit 2)
(``tests/test_scan_shift.py``)
==========================================================  ====================================================

5. Not run
==========

``signoff run signoff/bru_l3.toml`` has not passed its design check, which
waits for ``flow/bru_l3/config.mk``, so no run of ``bru_l3`` has ended
``SIGNOFF PARTIAL`` yet. Gate-level simulation, equivalence and every layout
and timing check were not run at ``bru_l3``, and no flow was run. The scan
shift simulation was not run at ``bru_l3``, because it reads a routed
database that does not exist yet. The reset simulation at ``bru_l3`` ran on
the RTL only. The coefficients run writes tap 27 of lane 2 during a long
sweep. At two lanes that address holds no tap, and at three lanes it is a
refused write to a real tap, so the run of ``bru_l3`` no longer writes an
address without a tap during a long sweep. The protocol run still writes and
reads addresses without a tap outside long sweeps at both levels.

The level-specific targets named above were later folded into the level
variable of the Makefile: ``make bench LEVEL=bru_l3``, ``make checkers
LEVEL=bru_l3`` and ``make own-checks LEVEL=bru_l3`` run the same commands.
