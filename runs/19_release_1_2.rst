.. ============================================================================
.. 19_release_1_2.rst  Release 1.2: both levels from one clean make signoff
.. ============================================================================

=====================================================
Run 19: release 1.2, both levels from a clean build
=====================================================

Run 19 was one ``make signoff`` on a fresh clone of commit 4718994 with an
empty build folder and an empty home folder, followed by ``signoff run
signoff/NAME.toml --release`` for each level in the same clone. The make
builds ``bru`` at 8 threads and ``bru_l3`` at 7 side by side: for ``bru`` the
1.0 base from commit 800f61b, the ECO and the views, for ``bru_l3`` the full
flow, the spare stage and the views, then each level's sign-off run, views
read back and own final checks. It exited 0 after 5,116 s (85 minutes).

1. Release 1.1 unchanged
========================

The routed DEF files of ``bru`` came out byte for byte as in run 15, as
listed below.

=========================================  ====================================================================
File                                       SHA-256 in runs 15 and 19
=========================================  ====================================================================
``build/base_1.0/src/build/bru/final``     036ca617aa5f5342bf732cdad5e5aacbd9f71cfbbb4256a0e5730b7899bb497c
``bru.def`` (1.0 base)
``build/bru/eco/bru.def`` (release 1.1)    74055ab81a1cbae82d0451d502c91bef6baf307de977b7933d84be91b5776329
=========================================  ====================================================================

Every sign-off figure of ``bru`` equals run 15's, among them setup +0.3466
ns, hold +0.031246 ns, 39,305 synthesized cells and 16.113 mW.

2. ``bru_l3``
=============

The routed DEF of ``bru_l3`` before the spare stage
(a48feb7984c5cc7b89da4657ec2385fca80cfb03d38539bd1d0704ca9b751113) and
after it (760f88b7c7b7f30a9e59296f030b7a8420a2d813ad91bee6475cdd408f091aba),
and its abstract, equal those of run 18, which was built stage by stage in
the working build folder. Its figures are therefore those of run 18
(``18_bru_l3_layout.rst``).

3. Results
==========

The verdicts and the own final checks, as ``make signoff`` printed them,
were::

    == bru (build/signoff_bru.log)
    SIGNOFF PASS bru: 31 passed; not applicable: rebuilt, levels, faults
    power_ratio: PASS: short-only 19.9%, idle 12.2% of full load
    scan_shift: PASS: 8 chains, 5023 flip-flops, 1290 shift cycles
    em_check: PASS: 462160 segments within the DC current limits
    clock_skew: slow PASS: skew 0.248 ns within the limit 0.400 ns; ...
    == bru_l3 (build/signoff_bru_l3.log)
    SIGNOFF PASS bru_l3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power_ratio: PASS: short-only 14.2%, idle 9.3% of full load
    scan_shift: PASS: 8 chains, 6075 flip-flops, 1552 shift cycles
    em_check: PASS: 542267 segments within the DC current limits
    clock_skew: slow PASS: skew 0.355 ns within the limit 0.400 ns; ...

The ungated flip-flop count (6 at each level), the reset simulation, the
typical and fast clock skew and every view read back passed at both levels.
The times of the main steps are listed below.

=============================  ==========  ==========
Step                           ``bru``     ``bru_l3``
=============================  ==========  ==========
Detailed route                 1,197 s     1,455 s
ECO or spare stage             530 s       669 s
Sign-off run                   1,202 s     1,372 s
Sign-off run, ``--release``    460 s       511 s
=============================  ==========  ==========

Both release runs ended in SIGNOFF PASS, their DRC without the kit's extra
rules (their note: a release of over 10,000 cells).
