.. ============================================================================
.. 26_release_1_4.rst  One clean make signoff of release 1.4
.. ============================================================================

================================================
One clean ``make signoff`` of release 1.4
================================================

1. Run
======

Run 26 cloned commit ff3f432 into a fresh folder with an empty build folder
and an empty HOME, with the locked limits beside the clone, and ran one
``make signoff``: ``bru`` at 8 threads, ``bru_l3`` and ``bru_l4`` at 7, all
three side by side. The pinned counts add up to 22 threads on the machine's
15 cores, not to 15. The counts of ``bru`` and ``bru_l3`` are set by the
archived settings of commit 006cf75 (``set_thread_count`` in their
``flow/load.tcl``), from which their released layouts are rebuilt, and a
change would put their DEFs at risk; ``bru_l4`` was built and signed off at
7 in run 25. Beside the make the machine ran short jobs of this session: an
extraction of run 25's database (``make worst-paths``, 3 minutes), the unit
tests once, and for about two and a half hours, at the lowest priority
(``nice -n 19``), two CI runs of a Makefile that ran the levels of
``make ci`` side by side (section 7).

``make signoff`` ended with exit status 0 after 22,132 s (6 h 9 min),
against 3 h 18 min for two levels in run 23. It built the 1.0 base of
``bru`` from commit 800f61b, the release 1.1 ECO of ``bru`` and the release
1.2 layout of ``bru_l3`` from commit 006cf75, checked their DEFs against
``eco/released.sha256``, patched both levels, built ``bru_l4`` by the full
flow (synthesis to detailed route, timing ECO, spare clusters), and ran the
GDS, views, sign-off, views read back and final checks of each level.
``bru`` ended after 12,094 s (3 h 22 min) and ``bru_l3`` after 14,736 s
(4 h 6 min), by the times of their logs.
``bru_l4``'s stages took 674 s (global placement), 1,150 s (tree),
2,356 s (global route), 6,710 s (detailed route) and 3,907 s (sign-off),
about 1.4 to 2 times their times alone in run 25, while the other levels
shared the cores.

Later commits change documents, the report target ``make worst-paths`` and
``scripts/trial_paths.tcl``, which no stage of ``make signoff`` reads.

2. Released and patched DEFs
============================

Each DEF came out byte for byte as in run 23 (``bru``, ``bru_l3``) and as in
run 25 (``bru_l4``):

=========================  =================================================================  ================================================================
Release or stage           DEF                                                                SHA-256
=========================  =================================================================  ================================================================
1.0 base                   ``build/base_1.2/src/build/base_1.0/src/build/bru/final/bru.def``  036ca617aa5f5342bf732cdad5e5aacbd9f71cfbbb4256a0e5730b7899bb497c
1.1, ``bru``               ``build/base_1.2/src/build/bru/eco/bru.def``                       74055ab81a1cbae82d0451d502c91bef6baf307de977b7933d84be91b5776329
1.2, before spares         ``build/base_1.2/src/build/bru_l3/final/bru_l3.def``               a48feb7984c5cc7b89da4657ec2385fca80cfb03d38539bd1d0704ca9b751113
1.2, ``bru_l3``            ``build/base_1.2/src/build/bru_l3/spares/bru_l3.def``              760f88b7c7b7f30a9e59296f030b7a8420a2d813ad91bee6475cdd408f091aba
1.3 and 1.4, ``bru``       ``build/bru/patch/bru.def``                                        64e8183ca83f663def4043c343aff3a868bf440c8602a3d1d3a91986e261a671
1.3 and 1.4, ``bru_l3``    ``build/bru_l3/patch/bru_l3.def``                                  5da147074ad49d16e0315f344813d783ab394ec7e23f0896ec900d6b5899fe3d
``bru_l4``, routed         ``build/bru_l4/final/bru_l4.def``                                  75919cc660b7bef166302bba50d08a222b78a2def90f5a188bd4560ec4c46a97
``bru_l4``, timing ECO     ``build/bru_l4/repair/bru_l4.def``                                 e342d26999bba8b468aea7823671d6949ca443515691beace75c4e07ad95d139
1.4, ``bru_l4``            ``build/bru_l4/spares/bru_l4.def``                                 73adae92364eb4f3fdc10a1826e9864b2f1a7e929293924c17984571b5851a24
=========================  =================================================================  ================================================================

The hashes of ``bru_l4`` were compared with those of run 25's build in the
working tree, read at the start of this run; run 25's record did not list
them.

The patch stage's ``sha256sum --check`` passed for both released DEFs. The
layout pictures of run 22 (``22_bru_layout.png``, ``22_bru_l3_layout.png``)
and of run 25 (``25_bru_l4_layout.png``, ``25_bru_l4_congestion.png``) show
this run's layouts: the ``layout.png`` that run 26 drew of each level has the
same bytes as the picture of that run.

3. Sign-off
===========

Each level's sign-off ran inside the make, on the build of that level::

    SIGNOFF PASS bru: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bru_l3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bru_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check ran and passed at each level. ``frozen`` passed its 12 items
at ``bru`` and ``bru_l3`` (ports, pins, pin order, outline, placement, base
layers, and each layer from Via4 to TopMetal2 with 0 changes), with 0 cells
added, removed, resized or moved and 39 nets rerouted at ``bru`` and 46 at
``bru_l3``, as in run 23; ``bru_l4`` has no released layout to hold, and
its ``record`` item compared 19 figures with run 25's row of
``runs/signoff.csv`` and found each equal; its setup and hold reports list
the same paths and slacks as run 25's. DRC took 3,088 s at ``bru``, 3,293 s at ``bru_l3`` and
3,893 s at ``bru_l4``.

=====================================  ===============  ===============  ===============
Figure (sign-off report)               ``bru``          ``bru_l3``       ``bru_l4``
=====================================  ===============  ===============  ===============
Setup slack, func, slow                +0.349 ns        +0.390 ns        +0.033 ns
Hold slack, func, fast                 +0.031 ns        +0.045 ns        +0.050 ns
Setup slack, shift, slow               +33.207 ns       +33.248 ns       +32.891 ns
Hold slack, shift, fast                +0.056 ns        +0.060 ns        +0.050 ns
Power, workload                        16.11 mW         23.02 mW         34.59 mW
Static IR drop                         0.067%           0.057%           0.078%
DRC markers, router violations         0, 0             0, 0             0, 0
Mutants, all / control                 27 of 30,        27 of 30,        27 of 30,
                                       18 of 20         18 of 20         18 of 20
Line / branch coverage                 100% / 99.8%     100% / 99.8%     100% / 99.8%
Synthesized cells, buffers aside       39,083           45,812           52,540
Placed cells                           44,760           52,506           61,080
Timed / excepted endpoints             22,374 / 1,432   26,695 / 1,452   31,117 / 1,472
=====================================  ===============  ===============  ===============

At ``bru`` the plain run counts 27 of 30 mutants, where run 23's plain run
counted 26: its ``mutants.csv`` marks mutant 7 (``rule_ov_start[3]`` stuck
at 1) as proved equivalent, as only run 23's ``--release`` run did then.
The synthesized netlist of ``bru_l3``, which ``equiv`` proves against the
patched layout, holds 45,812 cells, 39 more than in run 23. The one RTL
change since release 1.3, the second coefficient RAM's data inputs tied off
(design review, L2), changes no function at three lanes, and ``equiv`` and
``rtl`` passed; why synthesis gave 39 more cells was not looked into.

4. Worst paths of ``bru_l4``
============================

The sign-off's own reports of run 26 (``timing/func/slow_1p08V_125C/setup.rpt``
and ``timing/func/fast_1p32V_m40C/hold.rpt`` under ``build/signoff/bru_l4/``)
give the five worst paths of the clock group in ``func`` mode:

=====  ==========================================  ==============================================  =========
Kind   Startpoint                                  Endpoint                                        Slack
=====  ==========================================  ==============================================  =========
Setup  ``u_sequencer/long_shift_o[0]``             ``u_long_comp/total_q[28]``                     +0.033 ns
Setup  ``u_sequencer/long_shift_o[0]``             ``u_long_comp/total_q[29]``                     +0.074 ns
Setup  ``u_sequencer/long_shift_o[0]``             ``u_long_comp/total_i[31]``                     +0.091 ns
Setup  ``u_stats/sum_xi_o[0]``                     ``u_solver/remainder_i[28]``                    +0.115 ns
Setup  ``u_sequencer/long_shift_o[0]``             ``u_long_comp/total_q[26]``                     +0.126 ns
Hold   ``g_lane[3].u_lane/real_tree[36]``          ``g_lane[3].u_lane/coef[6]``                    +0.050 ns
Hold   ``g_lane[2].u_lane/coef[6]``                ``g_lane[3].u_lane/g_word[1].stored[13]``       +0.056 ns
Hold   ``g_lane[3].u_lane/real_tree[38]``          ``g_lane[3].u_lane/evict_o[10]``                +0.058 ns
Hold   ``g_lane[2].u_lane/coef[4]``                ``g_lane[3].u_lane/g_word[2].stored[20]``       +0.061 ns
Hold   ``u_stats/base[4]``                         ``u_stats/sum_p_o[18]``                         +0.072 ns
=====  ==========================================  ==============================================  =========

The lane names stand for ``u_long_comp/g_lane[N].u_lane``. Every hold path
of the list ends at a scan data pin (``SCD``), from the flip-flop before it
on its chain.

``make worst-paths LEVEL=bru_l4`` extracted the spare stage's database at
the sign-off's RC corners and reported the worst setup path of each group
that the design review names (the database of run 25, whose DEF run 26
rebuilt byte for byte):

============================================  ===========  ===================================================
Group (endpoints)                             Worst slack  Worst path
============================================  ===========  ===================================================
Lane 3 coefficient capture (20)               +1.610 ns    the second RAM's ``A_DOUT[5]`` to its flip-flop
Lane 3 RAM inputs (342)                       +0.383 ns    ``u_regs/shadow_n_bins[3]`` through parser,
                                                           sequencer and three buffers on 0.19 and 0.16 pF
                                                           to ``A_ADDR[2]``, 0.659 ns setup at the pin
Lane 3 multiply-accumulate (1,033)            +0.925 ns    ``coef[15]`` to ``imag_tree[13]``
Lane sum (``total_i``, ``total_q``, 64)       +0.033 ns    ``long_shift_o[0]`` through 40 gates of the
                                                           four-input sum to ``total_q[28]``
============================================  ===========  ===================================================

On the lane sum's worst path the launch clock arrives at 2.636 ns and the
capture clock at 2.279 ns, 0.357 ns earlier: the register that launches it
sits in the sequencer, and the timing ECO's clock buffers at four capture
flip-flops recover part of that.

5. Views and final checks
=========================

Every level, from ``build/signoff_LEVEL.log`` of the same make:

=====================================  ======================  ======================  ======================
Check                                  ``bru``                 ``bru_l3``              ``bru_l4``
=====================================  ======================  ======================  ======================
Views read back (abstract with each    7 of 7 passed           7 of 7 passed           7 of 7 passed
corner's model, netlist in Yosys,
netlist with each mode's SDC and each
corner's SPEF in OpenSTA)
Ungated flip-flops (limit 100)         6                       6                       7
Short-only / idle power of full load   19.8% / 12.2%           14.2% / 9.3%            11.9% / 8.3%
Reset simulation, 100 cycles           outputs known           outputs known           outputs known
Scan shift, 8 chains                   5,023 flip-flops,       6,075 flip-flops,       7,145 flip-flops,
                                       1,290 cycles            1,552 cycles            1,820 cycles
Electromigration segments in limits    462,160                 542,267                 633,027
Clock skew, slow / typical / fast      0.248 / 0.165 /         0.355 / 0.213 /         0.368 / 0.234 /
(budgets 0.40 / 0.25 / 0.17 ns)        0.110 ns                0.137 ns                0.164 ns
``check-gate``                         passed on the patched,  passed on the patched,  passed on the final
                                       failed on the released  failed on the released  netlist
                                       netlist                 netlist
=====================================  ======================  ======================  ======================

Each figure of ``bru`` and ``bru_l3`` equals run 23's, and each of ``bru_l4``
run 25's.

6. Release runs
===============

After each level's sign-off in the make, ``signoff run
signoff/NAME.toml --release`` ran on the same build with its own ``--out``
(``build/signoff_release/NAME``) and the level's thread count: ``bru`` and
``bru_l3`` beside the rest of the make, ``bru_l4`` beside its own plain
sign-off. Each ended with exit status 0::

    SIGNOFF PASS bru: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bru_l3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bru_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

``bru`` took 1,162 s, ``bru_l3`` 1,319 s and ``bru_l4`` 1,559 s. Their
reports give the release bars as applied, with nothing open and no check
left out. Their DRC ran without the kit's extra rules (the sign-off's note:
a release of over 10,000 cells); the plain runs of section 3 ran those rules
and passed them. No run checked metal density (note: density was not
checked). The project draws no metal fill at any level.

7. Not run or not met
=====================

* The make took 6 h 9 min, more than a session of eight hours can hold
  with time to land within six: run 26 began 33 minutes into its session,
  and release 1.4 landed after about 6 h 45 min. The goal that one clean
  ``make signoff`` fits a session with time to land is not met.
* The pinned thread counts add up to 22 on 15 cores, not to the machine's
  cores, for the reason of section 1. The levels were not run at other
  counts.
* The three levels ran beside this session's other jobs (section 1), so the
  wall time is that of a machine not fully idle.
* The CI form that ran the unit tests and the three levels of ``make ci``
  side by side was run twice at ``nice -n 19`` beside the make. Its unit
  tests failed on a 900 s limit of one Verilator build, the starved build
  having waited for the cores, so the form was dropped, and CI keeps the
  levels one after the other (73 minutes after commit 6f61d6e).
* The Liberty models, netlists, SPEF and SDC were read back by the tools
  that consume them, not compared value by value with run 23's or run 25's.
* The worst paths of section 4 by group come from run 25's database, equal
  to run 26's by DEF, not from run 26's build folder.
* The cause of the 39 more synthesized cells of ``bru_l3`` was not looked
  into.
* Metal density was not checked, and no metal fill was drawn, at any level.
