.. ============================================================================
.. 20_coef_port_bench.rst  Bench cases of the coefficient-port faults F1, F2
.. ============================================================================

=====================================
Bench cases of coefficient faults
=====================================

1. Cause
========

A reading of the release 1.2 RTL against the interface specification found
two faults in the parser's coefficient port (Plateau-BRU Design Review,
findings F1 and F2). The bench could not see them, because the model raised
its ambiguous-timing error on the F1 stimulus and no run read coefficients
across a PRI start. Both levels carry them.

2. Bench changes
================

The sign-off's design check allows at most 12 runs, so each case joined the
run that already covers its area, at both levels.

* ``coefficients``: a 28-word coefficient read whose header is accepted one
  cycle ahead of the first beat of a long sweep with no noise gates. The
  model now defines exactly this case: every fetch from the long beat's
  cycle on is refused. Its guard stays in place for every other distance.
  The refused write during a long sweep goes to lane ``LANES``, tap 27, an
  address without a tap at either level.
* ``boundary``: the inactive bank loaded, a bank swap written, and a 28-word
  read whose header is accepted one cycle ahead of the swapping PRI start.
* Every run ends with a register read (``ID``) that must be answered, and the
  testbench names the first reply word that never arrived before it compares
  the words.
* The statistics run of ``bru_l3`` has its smoothed PRI on the widened window
  back, with 24 short noise gates instead of 40 in its strong clutter sweep.

``scripts/gate_cases.py`` (``make gate-cases``) runs ``coefficients`` and
``boundary`` on a gate-level netlist, given as Verilog or as a database.

3. Results
==========

On the parser of release 1.2 (``tests/cases/bench_coef/bru_parser.sv``), at
both levels, the sign-off's bench stops ``coefficients`` on the long
compressor's assertion ``!(coef_req_i && lane_access)`` (162,770 ns at
``bru``, 174,376 ns at ``bru_l3``), and ``boundary`` fails with 27 errors,
words 1 to 27 coming from the new bank. With assertions off, ``coefficients``
misses COEF_REFUSED (status 02008200 for 02009200), the reply arrives without
word 0 and without TLAST, later status words carry READ_DROP, and the closing
reads are reported as never arrived. Every run passes on the fixed parser.

``signoff run`` on lock, design, bench, coverage and mutants at 4 threads
ended SIGNOFF PARTIAL with all five checks passed at both levels.

=======================================  ================  ================
Figure                                   ``bru``           ``bru_l3``
=======================================  ================  ================
Runs passed                              12 of 12          12 of 12
Cycles per sample, per bin               28, 28            28, 28
Calibration latency                      132 cycles        132 cycles
Lines covered                            100% (1,252)      100% (1,252)
Branches covered                         432 of 433        432 of 433
Mutants caught, all (bar 26 of 30)       26 of 30          27 of 30
Mutants caught, control (bar 14 of 20)   18 of 20          18 of 20
=======================================  ================  ================

The draw changed with the RTL. Its new survivor at ``bru``,
``rule_ov_start[3]`` stuck at 1 in ``rule_ov_start >= 32``, cannot change the
comparison of an 8-bit value with 32, so no test can catch it, and ``bru``
stands exactly on its bar. The checker bench passed 12 of 12 at each level.

``make gate-cases`` failed 0 of 2 runs on netlists synthesized from the 1.2
parser and passed 2 of 2 on netlists of the fixed parser, at both levels
(77 to 100 s each, mostly the Verilator build).

4. Window edges
===============

Short probe cases with the model's guards relaxed, judged by word count,
TLAST, the closing read and the assertions, 108 a level, on both parsers:

* A read still fetching when the hold after the last slot ends: replies
  complete, words change from refused to served, no assertion, on both.
* Reads and writes during and up to 120 cycles after a dropped long sweep:
  no lock and no assertion on either parser.
* A write data beat one cycle ahead of the long beat: served, and read back.
* A read header 1 to 8 cycles ahead of a noise-free long sweep: the 1.2
  parser locks at 1, 2, 4, 5, 7 and 8 cycles (and at 1, 2 and 5 with the
  output stalled), which are the cases where the assertion fires. The fixed
  parser never locks. With noise gates neither locks.

These probes are not bench cases, since the model's guard, which stays,
rejects them.
