.. ============================================================================
.. 22_release_1_3.rst  Clean build and sign-off of release 1.3
.. ============================================================================

=========================================
Clean build and sign-off of release 1.3
=========================================

1. First pass
=============

Run 22 started on a fresh clone of commit 9d19b26 with an empty build folder
and an empty HOME, with one ``make signoff``. It built the release 1.2
layouts of both levels from commit 006cf75 and the 1.0 base of ``bru`` from
commit 800f61b, and each DEF came out byte for byte as before:

=======================================================  ========================================================================
DEF under ``build/base_1.2/src/build/``                  SHA-256
=======================================================  ========================================================================
``base_1.0/src/build/bru/final/bru.def`` (release 1.0)   036ca617aa5f5342bf732cdad5e5aacbd9f71cfbbb4256a0e5730b7899bb497c
``bru/eco/bru.def`` (release 1.1)                        74055ab81a1cbae82d0451d502c91bef6baf307de977b7933d84be91b5776329
``bru_l3/final/bru_l3.def``                              a48feb7984c5cc7b89da4657ec2385fca80cfb03d38539bd1d0704ca9b751113
``bru_l3/spares/bru_l3.def`` (release 1.2)               760f88b7c7b7f30a9e59296f030b7a8420a2d813ad91bee6475cdd408f091aba
=======================================================  ========================================================================

The patch stage passed the checksum check and patched both levels with no
router violation and no design-rule marker. The sign-off of ``bru`` then
failed on three causes::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/bru/synth/bru.v
    FAIL  electrical   13 of 19 items passed, 152 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_parser/_1730_/Y 9 (at most 8)
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 1432, recorded as 1430 (within 0.02)

``equiv`` and ``gatesim`` failed with ``size`` for the missing netlist. The
run was stopped while ``bru_l3`` was in its sign-off, which would have
missed its netlist too.

2. Causes and fixes
===================

* Missing netlist: the 1.1 ECO stage had needed the netlist of the current
  RTL, so no target asked for it once the patch replaced that stage.
  ``level-signoff`` now depends on it.
* Fanout: the patch joined ``spare_13_mux2_a`` S to ``u_parser/_0303_``,
  whose inverter already drove 8 loads. It now takes ``u_parser/net8955``, a
  buffered copy of ``read_start`` with 6 loads. The check run of run 21 had
  not included ``electrical``.
* Record: the new flip-flop adds two excepted endpoints and four timed ones
  at each level, and synthesis of the fixed RTL gives other cell counts.
  ``signoff run --record`` on ``exceptions``, ``constrained``, ``size`` and
  ``record`` renewed those figures in ``runs/signoff.csv``.

3. Second pass
==============

The same clone was pulled to commit 3c7ff7b and ran ``make signoff`` again,
which rebuilt the patch of ``bru``, the netlists, GDS and views and ran the
sign-off and final checks of both levels. The released layouts were not
built again, since their inputs had not changed. The sign-off ended::

    SIGNOFF PASS bru: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS bru_l3: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had no ``../shared/lock`` beside the clone. DRC took 2,700 s
and 3,128 s with both levels side by side.

=====================================  ========================  ========================
Figure                                 ``bru``                   ``bru_l3``
=====================================  ========================  ========================
Setup slack, func, slow                +0.349 ns                 +0.390 ns
Hold slack, func, fast                 +0.031 ns                 +0.045 ns
Setup / hold slack, shift              +33.207 / +0.056 ns       see report
Power, workload                        16.11 mW                  23.02 mW
Short-only, idle of full load          19.8%, 12.2%              14.2%, 9.3%
Static IR drop                         0.067%                    see report
Clock skew, slow / typical / fast      0.248 / 0.165 / 0.110 ns  not finished
Synthesized cells, buffers aside       39,083                    45,773
Nets rerouted (``frozen``)             39                        46
=====================================  ========================  ========================

Views read back, ungated flip-flops, power ratios, reset simulation and
electromigration passed at both levels, and scan shift at ``bru`` (8 chains,
5,023 flip-flops). When this record was written, the clock skew of
``bru_l3``, its scan shift and ``make check-gate`` of both levels were still
running, and the ``--release`` runs were not started, because the session
was about to end. Those results are not claimed here.
Run 23 (`runs/23_release_clean.rst`) made these checks and the `--release` runs from one clean `make signoff`.
