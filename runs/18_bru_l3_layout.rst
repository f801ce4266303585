.. ============================================================================
.. 18_bru_l3_layout.rst  bru_l3: clock tree, routing, spares and sign-off
.. ============================================================================

=========================================================
Run 18: ``bru_l3`` clock tree, routing, spares, sign-off
=========================================================

The placement of run 17 was taken through the clock tree, global and
detailed routing, the spare stage and the GDS (``make finish LEVEL=bru_l3``,
commits 04ae598 to a3dc8a3, 7 threads, in the working build folder), then
through the views, ``signoff run signoff/bru_l3.toml``, the views read back
and the own final checks (``make level-signoff LEVEL=bru_l3``). Every stage
ran once, except the spare stage, which a make rule ran a second time with
the same result (fixed in a3dc8a3). The flow scripts are those of ``bru``,
with the settings of ``flow/bru_l3/settings.tcl``.

1. Clock tree and global route
==============================

The tree builder moved the 191 clock gates to the centroids of their
flip-flops, removed 91 delay buffers from the root tree, balanced the gated
subtrees in five rounds (432 cells) and delayed the four SRAM taps with 4
cells. Hold repair after the tree inserted 351 buffers, and 232 more after
global routing. The global route needed three extra iterations and ended
without overflow at 25.7% usage (Metal2 52%, Metal3 55%, Metal4 and Metal5
11% and 12%). Setup read -0.203 ns on the global-route estimate before
repair and -0.003 ns after it, and +0.253 ns on the placement estimate,
against the stage's limit of -0.10 ns.

.. image:: 18_bru_l3_congestion.png

The congestion map of the global route (``make congestion LEVEL=bru_l3``,
drawn from the stage's database while the detailed route ran) shows no cell
over 100%. Within 100 um of the notch's inner corner
(1,129.5, 690.25 um) the 588 cells average 62% against 67% over the whole
core, and 28 of them read over 90%. The hottest band lies in the left arm
between lanes 1 and 0, and none of it reached the detailed router as a
violation.

2. Detailed route and spares
============================

The detailed route ended with 0 violations after one antenna round (4 nets,
64 diodes in the global route and 2 more after it), in 1,230 s. The spare
stage placed 31 clusters of 16 cells with their tie cells (992 cells) on the
lattice of the block specification, section 14.1, with every routed cell
locked, and routed their tie nets without violations in 548 s. The stage's
extracted slack was, before and after the spares::

    final   slow  worst hold slack   0.135 ns    fast  worst hold slack   0.062 ns
    spares  slow  worst hold slack   0.130 ns    fast  worst hold slack   0.061 ns

.. image:: 18_bru_l3_spares.png

.. image:: 18_bru_l3_layout.png

3. Sign-off
===========

The sign-off run passed 29 checks and failed ``record``, since
``runs/signoff.csv`` held no figures of ``bru_l3`` yet. A run of the checks
that give the figures with ``--record`` wrote them (commit 4718994). The main
figures are listed below.

============================================  ==================================================
Figure                                        Value
============================================  ==================================================
Setup slack, ``func``, slow                   +0.390 ns, ``u_sequencer/phase_o[2]`` to the
                                              enable of ``u_sequencer/u_record_gate``
Hold slack, ``func``, fast                    +0.045 ns, ``u_parser/beat_data[17]`` to the
                                              coefficient RAM's ``A_DIN[37]``
Setup and hold slack, ``shift``               +33.25 ns and +0.060 ns
Cells, buffers and ties aside                 43,180 (bar 93,000)
Standard-cell area                            837,014 um^2
Wire length                                   2,309,560 um
Power, ``test=workload``, typical             23.02 mW
Static IR drop, VDD and VSS                   0.057% and 0.056%
DRC, LVS, antenna                             clean (862 rules), clean, 0 nets
Mutants, coverage                             28 of 30 and 18 of 20, 100% lines and 99.8% branches
============================================  ==================================================

Every view was read back (``make views-check``), and the own final checks
passed as listed below.

============================  ======================================================
Check                         Result
============================  ======================================================
Ungated flip-flops            6, limit 100
Power ratios                  short-only 14.2%, idle 9.3% of full load (40% and 15%)
Reset simulation              control outputs known for 100 cycles after reset
Scan shift                    8 chains, 6,075 flip-flops, 1,552 shift cycles
Electromigration              542,267 segments within the DC current limits
Clock skew, slow, typ, fast   0.355, 0.213, 0.137 ns (0.40, 0.25, 0.17)
============================  ======================================================

The insertion delay at the typical and fast corners is 0.64 and 0.44 of the
slow figure (2.144 ns), the ratios from which the skew budgets of ``bru``
were derived, so the same budgets apply. Power ratios rest on the SRAMs'
typical-only view, as for ``bru``.

4. Not done here
================

This run was made stage by stage in one build folder. The clean build of
both levels by one ``make signoff`` is run 19.
