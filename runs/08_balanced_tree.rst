.. ============================================================================
.. 08_balanced_tree.rst  Balanced clock tree and the hold margin
.. ============================================================================

============================================
Runs 08 and 09: balanced clock tree and hold
============================================

1. Cause
========

Up to run 06, ``flow/cts.tcl`` removed every delay buffer that the tree
builder had put above the clock gates, because they drew about 1 mW at idle.
The six ungated flip-flops and the shallow gated branches then clocked up to
1 ns ahead of the mean, and the routed tree read 1.222 ns of skew at the slow
corner. The worst setup path (``u_sequencer/phase_o[0]`` to the coefficient
RAM's ``read_done``) lost about 0.9 ns to it.

2. Fix
======

Run 08 rebuilt the tree from the placed database of run 06 with the tree of
the block specification, section 10. Each clock gate is moved to the
centroid of its flip-flops before the tree is built. After the tree, each
gated branch and the one ungated branch is balanced below its gate, with a
``sg13g2_buf_4`` at its loads and delay cells in front of it (``clkbal_*``),
until its mean arrival at the slow corner lies within 0.06 ns of the latest
branch. The SRAM clock taps get the same treatment toward 0.5 ns ahead of the
flip-flops' mean (``clktap_*``). The tree stage took 110 s and put in 362
balance cells and 4 tap cells.

Run 08 routed clean and signed off, but its hold slack at the fast corner
was +0.0017 ns, from ``u_parser/beat_data[17]`` to ``A_DIN[17]`` of the
coefficient RAM. The RAM's hold time there is 0.339 ns and its clock tap sits
only 0.145 ns ahead of that launch flip-flop. The flow repairs hold with
estimated parasitics, and its margin of 0.05 ns was spent between the
estimate and the extraction. Run 09 raised the hold margin after the tree and
after global routing to 0.10 ns (``flow/cts.tcl``, ``flow/global_route.tcl``)
and left every other setting as it was. The repair put in 233 and 194 hold
buffers, against 90 and 16 in run 08. Detailed routing now prints the worst
hold slack with its sign, which read +0.085 ns at slow and +0.042 ns at fast
on the flow's own extraction.

3. Results
==========

Runs 08 and 09 are each an incremental build from the placed database of run
06, in ``build/bru`` at 8 threads, and each was judged by a whole
``signoff run signoff/bru.toml``. Run 09 is ``make signoff`` (views, sign-off,
read-back and every own final check). The clock figures come from
``make check-clock`` (``scripts/clock_skew.tcl``), which was also run on the
routed database of run 06. The table below gives the figures of the three
runs.

=======================================  ==================  ==================  ==================
Figure                                   Run 06              Run 08              Run 09
=======================================  ==================  ==================  ==================
Skew, slow / typical / fast (ns)         1.222 / 0.791 /     0.247 / 0.165 /     0.253 / 0.167 /
                                         0.541               0.109               0.111
Mean insertion delay, slow (ns)          1.787               1.977               1.999
Mean insertion delay, typical (ns)       1.148               1.267               1.281
Mean insertion delay, fast (ns)          0.777               0.862               0.871
SRAM taps ahead of the mean, slow (ns)   0.459 to 0.517      0.435 to 0.537      0.422 to 0.535
Port registers from the mean, slow (ns)  -0.417 to +0.012    not run             -0.039 to +0.026
Clock buffers and delay cells            1,338               1,688               1,688
Their area (um^2)                        31,197              35,326              35,326
Clock power, full load / idle (mW)       2.44 / 1.06         2.54 / 1.11         2.54 / 1.11
Short-only / idle of full load           19.2% / 11.9%       19.9% / 12.2%       19.8% / 12.2%
Setup slack, func, slow (ns)             +0.311              +0.351              +0.382
Hold slack, func, worst corner (ns)      +0.021 (fast)       +0.0017 (fast)      +0.030 (fast)
Hold slack, shift, worst corner (ns)     +0.028 (fast)       +0.038 (fast)       +0.056 (fast)
Standard-cell area (um^2)                686,306             689,490             694,720
Wire length (um)                         1,954,770           1,963,200           1,966,900
Sign-off power, typical (mW)             15.99               16.11               16.11
=======================================  ==================  ==================  ==================

The tree's skew is within the budgets of the specification (0.40, 0.25 and
0.17 ns) at every corner, and the idle and short-only targets (15% and 40%)
hold. The balance cells cost 0.05 mW of clock power at idle, since the
delay sits below the gates. The clock buffer count of run 09 excludes the
``clkload*`` cells.

4. Worst paths of run 09
========================

The worst setup path, func mode at the slow corner, is a clock gate enable.
A clock gate sits on the root tree, so its clock pin arrives about 0.8 ns
before the flip-flops that launch its enable::

    Startpoint: u_regs/take_ok_o$_DFF_PN1_
    Endpoint: u_long_comp/g_lane[0].u_lane/u_read_gate/u_cell
              (rising clock gating-check end-point clocked by clk)
        1.1809 ^ clkbuf_leaf_34_clk_i/X (sg13g2_buf_4)
        7.4924   data arrival time
        8.2550 ^ clkbuf_leaf_7_clk_i/X (sg13g2_buf_4)
       -0.2165    7.8745   library setup time
        0.3822   slack (MET)

The worst hold path, func mode at the fast corner, is still the parser's beat
register into the coefficient RAM's data input::

    Startpoint: u_parser/beat_data[9]$_DFF_P_
    Endpoint: u_long_comp/g_macro[0].u_coef_ram/u_macro
    slack 0.029893, u_long_comp/g_macro[0].u_coef_ram/u_macro/A_DIN[9]

The same path is the worst at typical (+0.064 ns) and slow (+0.118 ns).

5. Congestion
=============

``make congestion`` routed the global-route database of run 09 again. The
router's summary and the map are shown below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          131478         66078           50.26%             0 /  0 /  0
    Metal3          228621        122589           53.62%             0 /  0 /  0
    Metal4          324521         35779           11.03%             0 /  0 /  0
    Metal5          389233         50854           13.07%             0 /  0 /  0

Of the 28,344 grid cells inside the L and outside the macros, 895 are over
80% and 231 over 90% (run 05: 820 and 191), and none overflows. Detailed
routing ended with 0 violations in 1,203 s.

.. image:: 09_congestion.png

The routed layout of run 09 is ``09_layout.png``.

6. Sign-off
===========

Run 09's ``make signoff`` ended with exit status 0. Its sign-off run printed::

    PASS  slack        39 of 39 items passed, 74 s
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own final checks printed::

    ungated_flops: PASS: 6 ungated flip-flops, limit 100
    power_ratio: PASS: short-only 19.8%, idle 12.2% of full load
    reset_xsim: PASS: control outputs known for 100 cycles after reset
    scan_shift: PASS: 8 chains, 5022 flip-flops, 1288 shift cycles
    em_check: PASS: 457232 segments within the DC current limits
    clock_skew: slow PASS: skew 0.253 ns within the limit 0.400 ns
    clock_skew: typical PASS: skew 0.167 ns within the limit 0.250 ns
    clock_skew: fast PASS: skew 0.111 ns within the limit 0.170 ns

Run 08's sign-off run (``--record``) ended ``SIGNOFF PASS bru: 29 passed``.
Neither run was made from a clean checkout. The release run (run 10) is.
The port-register offsets of run 08 were not measured, because the script
reported them only from run 09 on.
