.. ============================================================================
.. 12_status_lost.rst  Bench run and checks of STATUS_LOST
.. ============================================================================

=================================================
Lost status words and STATUS_LOST in the bench
=================================================

1. Cause
========

Release 1.0 loses a status word when a detector stall outlasts the status word
of one PRI and every bin of the next, and the detector sees only a gap in the
sequence field, which an abandoned PRI makes as well. Commit 6f3bd1b adds the
register ``status_lost`` to ``rtl/bru_out.sv``. It is set by a status word
that finds the FIFO's five places taken, and the next status word that
enters the FIFO carries it in bit 18 and clears it. No bench run of release
1.0 lost a status word, so the sign-off's bench passed on that commit without
ever setting the flag. This study ran no flow.

2. Fix
======

The interface specification (sections 4.2, 6, 8 and 9) and the block
specification (sections 4.2, 4.3, 6 and 7) give the flag, its clearing, its
reset and the rule that one status word is due at a time, so a loss and an
entry never fall in the same cycle. The model applies the FIFO rules to
stalls that cover whole PRIs (``detector_output`` and
``Bru.detector_stall``), so it predicts the dropped count, the lost status
words and the flag. ``tests/gen_cases.py`` lists each lost status word as
kind 10 in ``expect.hex``.

The bench run ``test=lost`` sends 12 short-only PRIs of 64 bins in 27,234
cycles. Its stalls are listed below, with PRIs counted from 0.

===========================================  ====================================================
Stall of ``m_axis_tready_i``                 Outcome that the bench checks
===========================================  ====================================================
112 cycles over bins 61 to 63 and the        Nothing dropped, flag clear
status word of PRI 0
From before PRI 1 to after the status word   PRI 1 sends bins 0 to 4 and 59 dropped, PRI 2 is
of PRI 2                                     lost, PRI 3 carries the flag
28 stalls of 112 cycles in PRIs 3, 7 and 8,  Nothing dropped, flag only in PRIs 3 and 7
each one cycle later in the slot
From before PRI 4 to after the status word   PRI 4 clear with 59 dropped, PRIs 5 and 6 lost,
of PRI 6                                     PRI 7 carries one flag, PRI 8 clear
From before PRI 9 to after the status word   PRI 10 lost, then a reset, and the first status
of PRI 10                                    word after it is clear
===========================================  ====================================================

Every field of every status word is compared with the model. Apart from
that, the bench takes the lost status words from ``expect.hex`` and checks
that bit 18 is set in exactly the first status word received after a loss in
the same reset segment. Of the bad inputs below, the flag in READ_DROP and the
wrong expected word fail the comparison alone, and every other one fails both
checks. The run ends with::

    run lost: 343 words and 0 replies received in 27234 cycles
    run lost: 4 status words lost at the output FIFO, 2 received with STATUS_LOST
    BENCH PASS

3. Checks on bad inputs
=======================

Each bad input was built with the bench and the kit's SRAM models in
Verilator, as ``tests/test_bench_lost.py`` does, and run on all 12 runs. The
first three rows are kept in ``tests/test_bench_lost.py`` (copies in
``tests/cases/bench_lost``). The others were made once in a scratch folder
outside the repository.

===============================  ==========================  ==============================================
Bad input                        Runs failing                First failure line
===============================  ==========================  ==============================================
Flag never set                   lost, 4 errors              PRI 3: status word 03000100 (tlast 1), expected
                                                             03040100 with 0 dropped
Flag kept when a status word     lost, 6 errors              PRI 4: status word 0404013b (tlast 1), expected
enters                                                       0400013b with 59 dropped
Expected word of PRI 3 without   lost, 1 error               PRI 3: status word 03040100 (tlast 1), expected
the flag (clean RTL)                                         03000100 with 0 dropped
Flag reset to 1                  11 of 12 (all but idle)     PRI 0: status word 00040200 (tlast 1),
                                                             expected 00000200 (workload)
Flag in bit 19                   lost, 4 errors              PRI 3: status word 03080100, expected 03040100
Flag also in READ_DROP (bit 17)  lost, 2 errors              PRI 3: status word 03060100, expected 03040100
Three bin places in the FIFO     lost, 19 errors             PRI 1: 4 bins received, 5 expected
Status word needs four free      lost, 10 errors             PRI 1: 69 bins received, 5 expected
places
===============================  ==========================  ==============================================

The three-place FIFO fails the long stalls first, so the 28 short stalls were
also run alone, in a scratch case of three PRIs. They lost three bins in the
PRI whose stalls start at phases 10 to 19, and the clean RTL passed the same
case. The same scratch case with longer stalls shows the margin of the
four-slot rule. Stalls of up to 137 cycles lose nothing at any phase, and
138 cycles lose a bin at one of them.

4. Results
==========

The figures before and after are listed below. Before is
``signoff run signoff/bru.toml -j 4 --only lock,design,bench,coverage,mutants``
on commit 6f3bd1b, the RTL change with the bench of release 1.0. After is
``make bench THREADS=4``, the same command behind ``make cases-current``, on
this branch. Both ended ``SIGNOFF PARTIAL`` with every check run passed.

==================================  =========================  =========================
Figure                              Before                     After
==================================  =========================  =========================
Bench runs passed                   11 of 11                   12 of 12
Longest run (``bench_max_cycles``)  42,244                     42,244
Line coverage                       100%, 1,249 of 1,249       100%, 1,249 of 1,249
Branch coverage                     99.768%, 430 of 431        99.768%, 430 of 431
Mutants, all (bar 26 of 30)         27 of 30, 1 equivalent     27 of 30, 1 equivalent
Mutants, control (bar 14 of 20)     18 of 20                   18 of 20
Survivors                           6, 12, 29, 90, 104         6, 12, 29, 90, 104
Checker bench (``make checkers``)   11 of 11                   12 of 12
==================================  =========================  =========================

The default draw holds no mutant of ``status_lost``, so its figures did not
change, and the survivors are those of ``07_mutants.rst``. Fourteen mutants
that ``test=short_only`` caught first are now caught first by ``test=lost``.
Seeds 2 to 4 were run after the bench change with the same command and
``--seed N --out build/mut_N``. Each gave the counts of ``07_mutants.rst``
(29 of 30 and 20 of 20, 28 of 30 and 17 of 20, 26 of 30 and 17 of 20) and the
same survivors. Seed 3 draws one mutant of the flag, ``~status_push``
inverted (number 24), which ``test=lost`` catches, and its ``take_pad``
survivor is now number 29 rather than 28. Seed 4 stays at the bar of 26 of
30.
The uncovered branch is still ``rtl/bru_blend.sv:437``. ``make checkers``
took 10.3 s (build 6.9 s, runs 3.2 s) and ``make unit-tests`` passed 125
tests in 107 s.

5. Not run
==========

The flow was not run, so the synthesized cell counts of the block
specification, section 1, are those of release 1.0 and do not include the
flag's register. Gate-level simulation, equivalence and every layout and
timing check of the sign-off were not run on this commit. The bench checks
the flag only for stalls that start and end between PRIs. A stall that ends
while the bins of a later PRI arrive is covered by the FIFO rules but not by
a run. The checker bench has no rule for the flag, because none of its
checkers looks at the status word or the FIFO.
