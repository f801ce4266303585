.. ============================================================================
.. 13_eco.rst  STATUS_LOST as a functional ECO on the release 1.0 layout
.. ============================================================================

=================================================
Runs 13 to 15: STATUS_LOST ECO and release 1.1
=================================================

1. Base
=======

``make base`` extracts commit 800f61b, the release 1.0 commit, into
``build/base_1.0/src`` with ``git archive`` and runs its own ``make route`` at
8 threads. Run 10's routed DEF is no longer on this machine, so the base was
compared with run 10 by its sign-off figures instead. ``signoff run
signoff/bru.toml --only slack`` in the base's folder printed the figures of
run 10 to the last digit::

    PASS  slack        39 of 39 items passed, 102 s
    figures: period_ns=7.142 setup_slack_ns=0.38216 hold_slack_ns=0.029893

Its worst paths are those of run 10, ``u_regs/take_ok_o`` to the clock gate
``u_long_comp/g_lane[0].u_lane/u_read_gate`` for setup at the slow corner
and ``u_parser/beat_data[9]`` to the coefficient RAM's ``A_DIN[9]`` for hold
at the fast corner. The routed DEF of the base has the SHA-256
036ca617aa5f5342bf732cdad5e5aacbd9f71cfbbb4256a0e5730b7899bb497c in runs 13,
14 and 15 alike.

2. Patch
========

``scripts/eco_patch.py`` reads the 1.0 netlist (``build/base_1.0/src/build/
bru/synth/bru.v``) and the netlist of the new RTL, synthesized with the same
settings at 8 threads. It compares every register, clock gate, macro and
output port input by random simulation of 4,096 patterns, with registers,
clock gates, macros and input ports as leaves named the same in both. Only
``bru_out`` and ``bru_stats`` differ as text, and every input of ``u_stats``
came out equal, so its new netlist is not used. Eight inputs changed: ``D``
of the five ``entry_word[18]`` registers of the output FIFO, and ``D``,
``RESET_B`` and ``CLK`` of the new register ``u_out/status_lost``. The cones of
those inputs were copied from the new netlist, and every net that the layout
already computes was reused, so the patch is the five gates and the register
listed below.

=====================================  ====================  ==============================================
Instance                               Cell                  Function
=====================================  ====================  ==============================================
``u_out/status_lost$_DFFE_PN0P_``      ``sg13g2_sdfrbpq_1``  The flag, on the PRI gate's tree leaf
                                                             ``clknet_2_1__leaf_u_out/pri_clk``
``eco_1``                              ``sg13g2_inv_1``      Flag inverted
``eco_2``                              ``sg13g2_nor2_1``     Part of FIFO entry bit 18
``eco_0``                              ``sg13g2_a21oi_1``    FIFO entry bit 18, the five ``entry_word[18]``
``eco_4``                              ``sg13g2_nor2_1``     Part of the flag's next state
``eco_3``                              ``sg13g2_a21oi_1``    Next state of the flag
=====================================  ====================  ==============================================

The 1.0 gate ``u_out/_1084_`` (``sg13g2_nor2b_1``), which made bit 18 of the
FIFO entries, was left without a load and removed. The new register went
into scan chain 2 ahead of ``u_out/sending_o``, its nearest peer on the same
clock gate, and takes that peer's leaf clock net and scan enable branch.
Placement legalized only the new cells, with every 1.0 cell locked, and the
incremental global route and the detailed route took the nets whose pins
changed. The detailed router reached 0 violations in its fifth iteration
and, as it does, also rerouted neighbouring nets.

3. Spare cells
==============

The same stage put in 27 clusters of 16 spare cells, each with a tie cell of
its own (block specification, section 14), 864 cells in all.

4. Runs
=======

Run 13 is the development of the stage on the base in ``build/bru`` at 8
threads. Its first ECO showed three faults, each mended in ``flow/eco.tcl``
before run 14:

* The sweep of dead gates started from every gate and removed 211 clock tree
  dummy loads (``clkload*``) with the one real dead gate. It now starts from
  the drivers of the nets that the patch took loads from.
* ``global_connect`` leaves dont_touch cells alone, so the sign-off's grid
  check found the 810 supply pins of the spare cells on no net, and the IR
  check could not count their current. The supplies are now connected before
  the spares are marked dont_touch.
* With one tie cell for up to eight spare inputs, the extracted network of
  the tie net ``spare_01_low_0`` reached only part of its pins, and the
  parasitics check failed on that routed net. Each spare now has a tie cell
  of its own.

The new register first took its scan enable from the port's net, which added
a long branch and changed the port's antenna figures in the abstract. It now
takes its peer's branch of the scan enable tree.

Run 14 is one ``make signoff`` on a fresh clone of commit 45e7304, with an
empty build folder, an empty ``HOME``, only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, and 8 threads. It took
3,677 s. Its ECO database was byte for byte that of the last ECO of run 13,
its sign-off run ended ``SIGNOFF PASS bru: 31 passed`` (rebuilt, levels and
faults not applicable), and every view read back. Every own final check
passed but ``make check-clock``, which failed at each corner::

    clock_skew: slow FAIL: clock pins without an arrival of clk: 27 (spare_26_flop/CLK ...

The 27 are the spare flip-flops, whose clock pins are held at tie cells by
design. ``scripts/clock_skew.tcl`` now lists such pins apart, and a clock pin
without an arrival that no tie cell drives still fails
(``tests/test_clock_skew.py``). ``signoff run signoff/bru.toml --release -j 4`` on
run 14's folder passed in 670 s, its DRC without the kit's extra rules
(its note: a release of over 10,000 cells).

Run 15 is the same ``make signoff`` on a fresh clone of commit 05382eb,
followed by ``signoff run signoff/bru.toml --release -j 8``. The make exited
with status 0 after 3,451 s. Its base and ECO DEF files were those of run 14
byte for byte, and its sign-off run printed::

    PASS  equiv        6 of 6 items passed, 73 s
    PASS  frozen       7 of 7 items passed, 147 s
    SIGNOFF PASS bru: 31 passed; not applicable: rebuilt, levels, faults

Every view was read back, and every own final check passed::

    scan_shift: PASS: 8 chains, 5023 flip-flops, 1290 shift cycles
    clock_skew: slow PASS: skew 0.248 ns within the limit 0.400 ns; ...
        27 clock pins held at a tie cell

The release run took 428 s and ended ``SIGNOFF PASS bru: 31 passed``, its
DRC again without the kit's extra rules (a release of over 10,000 cells).

5. Results
==========

The frozen check compared the ECO database with the base and kept ports,
pins, pin order, outline, placement and clock tree, with the exceptions of
``signoff/bru.toml``. Its figures are given below.

======================  ======
Figure                  Run 15
======================  ======
Cells added             870
Cells removed           1
Cells resized           0
Cells moved             0
Nets rerouted           1,492
======================  ======

The table below compares the sign-off figures of the base with those of the
ECO.

======================================  ====================  ====================
Figure                                  Release 1.0 (base)    Release 1.1 (run 15)
======================================  ====================  ====================
Setup slack, func, slow (ns)            +0.382                +0.347
Hold slack, func, fast (ns)             +0.030                +0.031
Hold slack, shift, fast (ns)            +0.056                +0.056
Skew, slow / typical / fast (ns)        0.253 / 0.167 /       0.248 / 0.165 /
                                        0.111                 0.110
Standard-cell area (um^2)               694,717               703,530
Wire length (um)                        1,966,910             1,978,556
Sign-off power, typical (mW)            16.107                16.113
Short-only / idle of full load          19.8% / 12.2%         19.9% / 12.2%
Timed endpoints                         22,364                22,370
======================================  ====================  ====================

The worst setup path is the same as in release 1.0, from
``u_regs/take_ok_o`` to the enable of ``u_long_comp/g_lane[0].u_lane/
u_read_gate``. The patch does not touch it, but the router rerouted the
flip-flop's output net, whose load rose from 35.5 to 40.4 fF, so the path
lost 0.036 ns. The worst hold path is also the same, ``u_parser/
beat_data[9]`` to the coefficient RAM's ``A_DIN[9]`` at the fast corner. On
the patch itself, the flow's placement estimate gave at least 4.49 ns of
setup slack.

The picture below shows the placement of the ECO database of run 15, with the patch
framed in magenta and the spare cells in black.

.. image:: 13_patch.png

6. Not run
==========

The frozen check compares the layout with the rebuilt base, not with run
10's files, which were not kept. No metal-only change was tried on the spare
cells. The spare flip-flops are on no scan chain.
