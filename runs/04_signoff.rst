.. ============================================================================
.. 04_signoff.rst  Root-tree delay buffers removed; whole sign-off run
.. ============================================================================

=============================================
Run 04: clock tree without root delay buffers
=============================================

Run 03 missed the idle power target because of delay buffers on the root
clock tree. This run removed them after the tree was built, resized the 40
root-tree buffers that drive clock gates to ``sg13g2_buf_4``, repaired setup
by sizing and hold at both corners with a 0.05 ns margin, and went on through
routing, GDS, the hand-off views, the whole sign-off run and the project's own
final checks (``make signoff``, 8 threads).

Stages
======

The figures of each stage are listed below. Setup is at the slow corner and
hold at the slow and fast corners.

==================  ========  ==========================  ================  ========  =======
Stage               Time      Setup WNS (ns)              Hold (ns)         Overflow  DRC
==================  ========  ==========================  ================  ========  =======
Synthesis           35 s      -                           -                 -         -
Placement           242 s     0.000 (ideal clock)         -0.518 / -0.222   0         -
Clock tree          65 s      +0.065                      +0.106 / +0.042   -         -
Global route        209 s     0.000 after repair          met               0         -
Detailed route      1,073 s   met                         met               -         0
Sign-off            1,179 s   +0.311                      +0.021 (fast)     -         0
==================  ========  ==========================  ================  ========  =======

The tree stage added 1,338 clock buffers and 176 hold buffers. Global route
added 34 antenna diodes and 14 jumpers, and detailed routing 5 more diodes.

Sign-off
========

``signoff run signoff/bru.toml`` passed every check except ``record``, whose
line was::

    error run | runs/signoff.csv has no row for bru: run once with --record, and commit it

Its main figures are given below, beside those of run 03.

======================================  ==============  ==============
Figure                                  Run 03          Run 04
======================================  ==============  ==============
Setup slack, func, slow                 +0.293 ns       +0.311 ns
Hold slack, func, fast                  +0.010 ns       +0.021 ns
Clock skew / port skew                  0.36 / 0.13 ns  1.20 / 0.41 ns
Power, workload (signoff)               17.33 mW        15.99 mW
Clock power                             4.62 mW         3.26 mW
Static IR drop                          0.07%           0.07%
Placed cells                            43,262          43,272
======================================  ==============  ==============

A second whole run on the same database, ``signoff run signoff/bru.toml
--record``, wrote ``runs/signoff.csv`` and ended with::

    SIGNOFF PASS bru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
==========

The project's final checks all passed: 6 ungated flip-flops (limit 100),
the four-state reset simulation, a scan shift through eight chains of 627 and
628 flip-flops, electromigration against the technology LEF, and the power
ratios below. The SRAMs have a typical view only, so these power figures are
estimates.

==================  ================  ==============  ==============
Load                Cells, run 03     Cells, run 04   Of full load
==================  ================  ==============  ==============
Full load           10.82 mW          9.58 mW         100%
Short-only          3.08 mW (28.4%)   1.84 mW         19.2% (limit 40%)
Idle                2.38 mW (21.9%)   1.14 mW         11.9% (limit 15%)
==================  ================  ==============  ==============

Notes
=====

Removing the delay buffers raised the clock skew from 0.36 to 1.20 ns. The six
ungated flip-flops and a few shallow gated branches clock at about 1.09 ns
against a mean of 2.05 ns. Every timing check passes with it, and hold repair
took the early flip-flops. The global-route stage judges setup on the
placement estimate, since in run 03 the global-route estimate read 0.78 ns
worse than extraction.
