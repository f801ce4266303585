.. ============================================================================
.. 28_clean_signoff.rst  One clean make signoff of release 1.5
.. ============================================================================

================================================
One clean ``make signoff`` of release 1.5
================================================

1. Run
======

Run 28 cloned commit 813592b into a fresh folder with an empty build folder
and an empty HOME, and ran one ``make signoff``: ``bru``, ``bru_l3`` and
``bru_l4`` side by side at their pinned 4, 5 and 6 threads, 15 in all on the
machine's 15 cores. Nothing else ran on the machine meanwhile. Run 27 had
built the same commit's layouts stage by stage in one working tree, with the
timing ECO and spare stages run a second time after the ECO gained its
repairs.

The make started at 14:29:17 and ended at 17:09:20, after 9,603 s
(2 h 40 min). Its exit status was not captured, and its log and the three
level logs hold no error line of make. ``bru`` ended after 7,257 s and
``bru_l3`` after 7,275 s, by the times of their logs, and ``bru_l4`` after
9,598 s. The stage times, from each stage's ``/usr/bin/time`` line, were:

=========================  =========  ==========  ==========
Stage (seconds)            ``bru``    ``bru_l3``  ``bru_l4``
=========================  =========  ==========  ==========
Synthesis                  30         35          41
Global placement           196        216         267
Clock tree                 120        141         406
Global route               378        358         699
Detailed route             2,556      2,455       2,867
Timing ECO                 797        759         1,606
Spare clusters             880        856         976
Sign-off                   1,401      1,395       1,549
=========================  =========  ==========  ==========

Later commits change documents and the ``ci`` target of the Makefile, which
no stage of ``make signoff`` runs.

2. DEFs
=======

Each level's routed, timing-ECO and final DEF came out byte for byte as in
run 27's working tree, compared with ``cmp``. The final DEFs have the sums
that run 27's record lists:

==========  ================================================================
Level       SHA-256 of ``build/LEVEL/spares/LEVEL.def``
==========  ================================================================
``bru``     9fce6cc0d460cc2243dd6c0913369997b6e7dd09500326f0e09e5db34886ae44
``bru_l3``  fc545b42822c2714bf4cf5ffbe5392b52922d7d6e119475355817c74a709209e
``bru_l4``  6bbf412bd5ce548dd86e6b0204e6358b086e4ae421e258f006f9331a363a4a95
==========  ================================================================

The hand-off views match run 27's too. The abstract, netlist, Liberty models
and SDC files are the same byte for byte, and the SPEF files differ only in
their date line. The GDS files differ only in the dates of their library and
structure headers, compared record by record with those fields blanked by a
one-off script that is not kept in the repository.

The ``layout.png`` that this run drew of each level has the same bytes as
run 27's, so ``27_bru_layout.png``, ``27_bru_l3_layout.png`` and
``27_bru_l4_layout.png`` show this run's layouts.

3. Sign-off
===========

Each level's sign-off ran inside the make, without ``--record``::

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bru_l3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bru_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed at each level. The ``record`` item compared 21 items
at each level with run 27's rows of ``runs/signoff.csv`` and passed every
one, so every recorded figure is equal to run 27's within the sign-off's
tolerance. DRC took 1,330 s at ``bru``, 1,390 s at ``bru_l3`` and 1,544 s
at ``bru_l4``.

=====================================  ===============  ===============  ===============
Figure (sign-off report)               ``bru``          ``bru_l3``       ``bru_l4``
=====================================  ===============  ===============  ===============
Setup slack, func, slow                +0.254 ns        +0.283 ns        +0.053 ns
Hold slack, func, fast                 +0.015 ns        +0.041 ns        +0.015 ns
Setup slack, shift, slow               +33.112 ns       +33.141 ns       +32.911 ns
Hold slack, shift, fast                +0.079 ns        +0.066 ns        +0.059 ns
Power, workload                        16.27 mW         23.12 mW         34.49 mW
Static IR drop                         0.072%           0.066%           0.077%
DRC markers                            0                0                0
Mutants, all / control                 27 of 30,        28 of 30,        28 of 30,
                                       18 of 20         18 of 20         18 of 20
Placed cells                           44,552           52,407           60,691
Timed / excepted endpoints             22,382 / 1,436   26,703 / 1,456   31,124 / 1,478
=====================================  ===============  ===============  ===============

4. Views and final checks
=========================

``make views-check`` read every view back at each level (abstract and both
models in a test floorplan, netlist in Yosys, netlist with each mode's SDC
and each corner's SPEF in OpenSTA), and every final check passed:

=========================================  ======================  ======================  ======================
Check                                      ``bru``                 ``bru_l3``              ``bru_l4``
=========================================  ======================  ======================  ======================
Ungated flip-flops (limit 100)             7                       7                       8
Short-only / idle power of full load       19.6% / 12.1%           14.2% / 9.4%            11.9% / 8.4%
Reset paths into the SRAMs, hold           +2.465 / +0.799 ns      +2.396 / +0.779 ns      +1.639 / +0.590 ns
slow / fast
Scan shift                                 8 chains, 5,025         8 chains, 6,077         8 chains, 7,146
                                           flip-flops              flip-flops              flip-flops
Electromigration segments in limits        460,719                 541,528                 630,515
Clock skew, slow / typical / fast          0.304 / 0.184 /         0.327 / 0.204 /         0.330 / 0.212 /
(budgets 0.37 / 0.23 / 0.16 ns)            0.112 ns                0.143 ns                0.136 ns
``check-gate``                             2 of 2 runs passed      2 of 2 runs passed      2 of 2 runs passed
=========================================  ======================  ======================  ======================

The reset-path check's run with a floor of 5 ns failed at each level, as it
must, and the four-state reset simulation kept the control outputs known
for 100 cycles after reset at each level.

5. Not done
===========

* Metal density was not checked.
* ``signoff run --release`` did not run on this build. It ran on run 27's
  build, whose DEFs are the same.

6. CI
=====

``make ci`` now runs the three levels side by side at 4, 5 and 6 threads,
where it ran them one after the other. ``.ci/run`` passed on a fresh clone
of commit bdcce05 with an empty HOME in 855 s on an otherwise idle machine,
after the make above had ended: 252 s of unit tests, then about 600 s for the
three levels together. It had taken 1,939 s with the levels in turn. With
``CI_LEVELS`` naming a level that does not exist, ``make ci`` reported that
level FAILED and ended with an error.
