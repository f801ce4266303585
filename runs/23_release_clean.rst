.. ============================================================================
.. 23_release_clean.rst  One clean make signoff of release 1.3
.. ============================================================================

================================================
One clean ``make signoff`` of release 1.3
================================================

1. Run
======

Run 23 cloned commit afaa1cc into a fresh folder with an empty build folder
and an empty HOME, with the locked limits beside the clone, and ran one
``make signoff`` (8 threads for ``bru``, 7 for ``bru_l3``, side by side)
and then ``signoff run signoff/NAME.toml --release`` for each level, side by
side with the same thread counts and their own ``--out``. Nothing else ran
on the machine but two short checks of an older build in the first 15
minutes. The code is that of run 22's second pass (commit 3c7ff7b); only
documents changed since.

``make signoff`` ended with exit status 0 after 11,874 s (3 h 18 min). It
built the 1.0 base of ``bru`` from commit 800f61b, the release 1.1 ECO of
``bru`` and the release 1.2 layout of ``bru_l3`` from commit 006cf75, checked
their DEFs against ``eco/released.sha256``, patched both levels, synthesized
the current RTL, wrote GDS and views, and ran the sign-off, the views read
back and the final checks of both levels.

2. Released and patched DEFs
============================

Each DEF came out byte for byte as in run 22:

=====================  =================================================================  ================================================================
Release                DEF                                                                SHA-256
=====================  =================================================================  ================================================================
1.0 base               ``build/base_1.2/src/build/base_1.0/src/build/bru/final/bru.def``  036ca617aa5f5342bf732cdad5e5aacbd9f71cfbbb4256a0e5730b7899bb497c
1.1, ``bru``           ``build/base_1.2/src/build/bru/eco/bru.def``                       74055ab81a1cbae82d0451d502c91bef6baf307de977b7933d84be91b5776329
1.2, before spares      ``build/base_1.2/src/build/bru_l3/final/bru_l3.def``               a48feb7984c5cc7b89da4657ec2385fca80cfb03d38539bd1d0704ca9b751113
1.2, ``bru_l3``        ``build/base_1.2/src/build/bru_l3/spares/bru_l3.def``              760f88b7c7b7f30a9e59296f030b7a8420a2d813ad91bee6475cdd408f091aba
1.3, ``bru``           ``build/bru/patch/bru.def``                                        64e8183ca83f663def4043c343aff3a868bf440c8602a3d1d3a91986e261a671
1.3, ``bru_l3``        ``build/bru_l3/patch/bru_l3.def``                                  5da147074ad49d16e0315f344813d783ab394ec7e23f0896ec900d6b5899fe3d
=====================  =================================================================  ================================================================

The patch stage's ``sha256sum --check`` passed for both released DEFs. The
patched DEFs equal those of run 22's second pass, so the layout pictures
``22_bru_layout.png`` and ``22_bru_l3_layout.png`` (and the patch pictures of
run 21) show this run's layouts too; run 23 wrote the same PNG bytes.

3. Sign-off
===========

::

    SIGNOFF PASS bru: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bru_l3: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran and passed at both levels. ``frozen`` passed its 12 items
at both levels (ports, pins, pin order, outline, placement, base layers, and
each layer from Via4 to TopMetal2 with 0 changes), with 0 cells added,
removed, resized or moved and 39 nets rerouted at ``bru`` and 46 at
``bru_l3``. DRC took 2,477 s at ``bru`` and 2,878 s at ``bru_l3``.

=====================================  ========================  ========================
Figure (sign-off report)               ``bru``                   ``bru_l3``
=====================================  ========================  ========================
Setup slack, func, slow                +0.349 ns                 +0.390 ns
Hold slack, func, fast                 +0.031 ns                 +0.045 ns
Setup slack, shift, slow               +33.207 ns                +33.248 ns
Hold slack, shift, fast                +0.056 ns                 +0.060 ns
Power, workload                        16.11 mW                  23.02 mW
Static IR drop                         0.067%                    0.057%
DRC markers, router violations         0, 0                      0, 0
Mutants, all / control                 26 of 30, 18 of 20        27 of 30, 18 of 20
Line / branch coverage                 100% / 99.8%              100% / 99.8%
Synthesized cells, buffers aside       39,083                    45,773
Placed cells                           44,760                    52,506
Timed / excepted endpoints             22,374 / 1,432            26,695 / 1,452
=====================================  ========================  ========================

4. Views and final checks
=========================

Both levels, from ``build/signoff_LEVEL.log`` of the same make:

* Views read back: the abstract with each corner's model in a test
  floorplan, the netlist in Yosys, and the netlist with each mode's SDC and
  each corner's SPEF in OpenSTA (7 of 7 passed at each level).
* Ungated flip-flops: 6 at each level (limit 100).
* Power ratios: short-only 19.8% and idle 12.2% of full load at ``bru``,
  14.2% and 9.3% at ``bru_l3``.
* Reset simulation: control outputs known for 100 cycles after reset.
* Scan shift: 8 chains of 5,023 flip-flops in 1,290 shift cycles at ``bru``,
  6,075 flip-flops in 1,552 cycles at ``bru_l3``.
* Electromigration: 462,160 and 542,267 segments within the DC current
  limits.
* Clock skew, slow / typical / fast: 0.248 / 0.165 / 0.110 ns at ``bru`` and
  0.355 / 0.213 / 0.137 ns at ``bru_l3``, within 0.40 / 0.25 / 0.17 ns.
* ``check-gate``: the coefficient-port runs (``coefficients`` and
  ``boundary``) passed on each patched layout's netlist, and failed on each
  released layout's (31 and 27 errors at both levels).

5. Release runs
===============

After the make, ``signoff run signoff/NAME.toml --release`` ran for each
level side by side (``-j 8`` and ``-j 7``, ``--out build/signoff_release/NAME``)
on the same build. Both ended with exit status 0::

    SIGNOFF PASS bru: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bru_l3: 31 passed; not applicable: rebuilt, levels, faults

``bru`` took 1,018 s and ``bru_l3`` 1,089 s. Their reports give the release
bars as applied, with nothing open and no check left out. Their figures
equal the plain runs' but for one: at ``bru`` the release run counts 27 of
30 mutants, where the plain run counts 26. Its ``mutants.csv`` marks mutant
7, ``rule_ov_start[3]`` stuck at 1 in ``rule_ov_start >= 32``, as
equivalent (the report: "1 others proved equivalent"), where the plain run
and both runs at ``bru_l3`` mark it survived with no proof. Why the proof
came out in one run only was not looked into; both counts meet the bar of
26.

The DRC of the release runs ran without the kit's extra rules (the
sign-off's note: a release of over 10,000 cells), which is why it took
about 1,000 s and not 2,500 to 2,900 s; the plain runs of section 3 ran
those rules and passed them. Neither kind of run checked metal density
(note: density was not checked).

The patch has no fill step of its own: it moves no cell, so the filler
cells of the released layouts stay in place, and the project draws no metal
fill at any level, as in every earlier release.
