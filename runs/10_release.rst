.. ============================================================================
.. 10_release.rst  Release 1.0 build and sign-off from a clean checkout
.. ============================================================================

=======================================
Run 10: release 1.0 from a clean clone
=======================================

1. Run
======

Run 10 is one ``make signoff`` on a fresh clone of commit fe3b946, with an
empty build folder, an empty ``HOME``, only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, and 8 threads, followed
by ``signoff run signoff/bru.toml --release`` in the same folder. The make
exited with status 0 after 3,157 s. The stage times from its log are listed
below.

==========================================  ========
Stage                                       Time
==========================================  ========
Synthesis                                   47 s
Floorplan, scan and grid                    6 s
Global placement                            184 s
Detail placement                            22 s
Clock tree                                  105 s
Global route                                225 s
Detailed route                              1,005 s
GDS                                         5 s
Sign-off run                                1,032 s
Layout picture, views, read-back, checks    526 s
==========================================  ========

The synthesized netlist, the routed DEF, the abstract, the netlist view, the
Liberty models and the SDC files are byte for byte those of run 09
(``08_balanced_tree.rst``), and the SPEF files differ only in their date
line. Every figure of run 09 therefore holds for run 10, including the worst
paths, the congestion map (``09_congestion.png``) and the layout picture
(``09_layout.png``).

2. Sign-off
===========

The sign-off run of ``make signoff`` printed::

    PASS  slack        39 of 39 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... die_area_um2=2.0921e+06 ... cell_area_um2=6.9472e+05
    wire_length_um=1.9669e+06 power_mw=16.107 period_ns=7.142
    setup_slack_ns=0.38216 hold_slack_ns=0.029893 ...

The goals check held the die area at its goal of 2,092,142 um^2, and the
record check found every recorded figure of ``signoff.csv`` within its
tolerance. The release run took 492 s and ended with::

    PASS  drc          3 of 3 items passed, 487 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives the release as passed, with no check left out. Its figures
equal those of the run above.

Setup slack moved by 23% and hold slack by 40% from the figures recorded in
run 04, so ``signoff run signoff/bru.toml --record`` was run again on the
routed database of run 09, which run 10 matched byte for byte. It ended
``SIGNOFF PASS bru: 29 passed`` and wrote run 10's figures to
``signoff.csv``.

3. Own checks
=============

The views were read back and the own final checks passed, as printed::

    read_back: PASS: lef
    read_back: PASS: lef
    read_back: PASS: netlist
    read_back: PASS: sta
    read_back: PASS: sta
    read_back: PASS: sta
    read_back: PASS: sta
    ungated_flops: PASS: 6 ungated flip-flops, limit 100
    power_ratio: PASS: short-only 19.8%, idle 12.2% of full load
    reset_xsim: PASS: control outputs known for 100 cycles after reset
    scan_shift: PASS: 8 chains, 5022 flip-flops, 1288 shift cycles
    em_check: PASS: 457232 segments within the DC current limits
    clock_skew: slow PASS: skew 0.253 ns within the limit 0.400 ns
    clock_skew: typical PASS: skew 0.167 ns within the limit 0.250 ns
    clock_skew: fast PASS: skew 0.111 ns within the limit 0.170 ns

The views and the read-back are described in ``release.rst``.

4. Repeat on the landing commit
===============================

Run 11 repeated both steps on a fresh clone of commit 800f61b, which adds
the checker bench, its tests and the release documents to fe3b946. The make
exited with status 0 after 3,143 s, its sign-off run and the release run
each ended ``SIGNOFF PASS bru: 30 passed``, and every read-back and own final
check passed. The netlist, the routed DEF and the views other than SPEF were
byte for byte those of run 10.

5. Not run
==========

The checker bench and the mutant study (``07_mutants.rst``) were merged
after fe3b946 and are part of ``make ci``, not of ``make signoff``. The
sign-off's mutant check ran on the default draw only.
