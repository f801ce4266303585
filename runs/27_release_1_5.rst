.. ============================================================================
.. 27_release_1_5.rst  Release 1.5: every level by the full flow
.. ============================================================================

==============================================================================
Run 27: release 1.5, every level laid out again from the mended RTL
==============================================================================

Release 1.4 had two faults in its RTL and two budgets that were weaker than
the requirements:

* A sweep start after a sweep that reached its count without ``tlast``, or
  one that cut a long sweep that no PRI waits for, was decided only once the
  parser had gone back to ``SWEEP_IDLE``. It took its slot a cycle late, or
  a frame of 28 cycles late while the slot counter ran.
* ``rst_ni`` cleared every register asynchronously, so the coefficient RAM's
  ``A_MEN``, ``A_ADDR``, ``A_BM`` and ``A_WEN`` moved between clock edges
  when it fell during a coefficient write or a long sweep.
* ``m_axis_tready_i`` was timed at 2.9 ns, as if it came from the adjacent
  down-converter. It comes from the detector across the die, and the locked
  limits now give it 3.6 ns.
* The clock-skew check used 0.40, 0.25 and 0.17 ns, not the derived 0.37,
  0.23 and 0.16 ns.

The parser now decides a start in every state that does not pad, and the
reset synchronizer has a second output, asserted and released only at a
rising edge of ``clk_i``, that resets every register except those behind
``s_axis_tready_o`` and ``m_axis_tvalid_o`` and closes the SRAM enables
(commit 6108e53). The new bench cases and the pin checker of
``tb/checkers/bru_pin_check.sv`` fail on the RTL of release 1.4 and pass on
the mended RTL; their failure lines on the old RTL are in the messages of
commits dc0fd22 and 406e58a. A metal-only change of the released layouts was
not tried: the reset change alone moves every register but two to another
reset net. Every level was therefore laid out again by the full flow, at 4, 5
and 6 threads for ``bru``, ``bru_l3`` and ``bru_l4``.

1. First layouts
================

The first route of each level was taken through the timing ECO
(``make repair``), the spare clusters and a sign-off run. Three things
failed and were mended in the ECO stage, which then ran again on the same
routed databases:

=============  ===========================================  ==============================================
Level          Miss on the routed layout                    Mend in ``flow/repair.tcl``
=============  ===========================================  ==============================================
``bru``        Hold -0.010 ns at the fast corner on the     Slower buffers on hold paths still short at
               coefficient RAM's ``A_DIN[11]``, which the   the fast corner, while setup through the
               stage did not repair                         buffer keeps 0.40 ns (commit ec77559)
``bru_l3``     Slew 0.80 ns at the delay RAM's              Driver of a net over its slew or capacitance
               ``A_DIN[21]``, from a ``buf_1`` 320 um away  limit one size up, or one ``sg13g2_buf_8``
``bru_l4``     Slew 0.86 and 0.68 ns at the statistics      after a flip-flop, which keeps its size
               RAM's ``A_DIN[31]`` and ``[32]``, 341 fF on  (commit 9e0e78b)
               ``u_parser/beat_data[16]``
=============  ===========================================  ==============================================

The first form of the slew repair put three buffers in series after
``beat_data[16]`` at ``bru_l4``, since the flip-flop's net kept its
extracted wire and read over the limit in each round. It was stopped, and
the stage now passes over a flip-flop that it has buffered. Every level's
first sign-off also failed ``record``, whose row in ``runs/signoff.csv`` held
the figures of the release 1.4 layouts.

2. Layouts
==========

The stage times of the final build are listed below in seconds. Synthesis to
detailed route ran once. The ECO and spare stages ran again after the
changes of section 1, and a stage whose inputs came out the same was not
run again (``bru``'s spare stage).

==================  ========  ==========  ==========
Stage               ``bru``   ``bru_l3``  ``bru_l4``
==================  ========  ==========  ==========
Synthesis           40        44          53
Global placement    211       234         273
Clock tree          108       133         431
Global route        369       355         847
Detailed route      2,718     2,731       3,345
Timing ECO          914       866         1,822
Spare clusters      945       1,023       1,054
Sign-off run        1,539     1,652       1,741
==================  ========  ==========  ==========

The timing ECO changed the cells below, read on each level's routed
layout extracted at the sign-off's RC corners.

==========  ==========================================================  ===============================
Level       Changes                                                     After the stage (slow / fast)
==========  ==========================================================  ===============================
``bru``     ``u_solver/_6318_`` to ``nor2_2`` for setup; four buffers   setup +0.238 ns, hold +0.010 ns
            before the coefficient RAM's ``A_DIN[2]``, ``[5]``,
            ``[6]`` and ``[11]`` one step slower for hold
``bru_l3``  ``u_delay_ram/place14087`` to ``buf_2`` for slew            setup +0.282 ns, hold +0.030 ns
``bru_l4``  One ``buf_8`` after each of ``u_stats/new_xq[9]``,          setup +0.063 ns, hold +0.010 ns
            ``new_xq[10]`` and ``u_parser/beat_data[16]``, and lane
            3's RAM address buffer ``place12684`` to ``buf_8``
==========  ==========================================================  ===============================

The final DEFs (``build/LEVEL/spares/LEVEL.def``) have these SHA-256 sums:

==========  ================================================================
Level       SHA-256
==========  ================================================================
``bru``     9fce6cc0d460cc2243dd6c0913369997b6e7dd09500326f0e09e5db34886ae44
``bru_l3``  fc545b42822c2714bf4cf5ffbe5392b52922d7d6e119475355817c74a709209e
``bru_l4``  6bbf412bd5ce548dd86e6b0204e6358b086e4ae421e258f006f9331a363a4a95
==========  ================================================================

.. image:: 27_bru_layout.png

.. image:: 27_bru_l3_layout.png

.. image:: 27_bru_l4_layout.png

3. Sign-off
===========

``make level-signoff`` ran each level's sign-off with ``--record``, which
wrote the level's row of ``runs/signoff.csv``::

    SIGNOFF PASS bru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bru_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bru_l4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===============  ===============  ===============
Figure (sign-off report)               ``bru``          ``bru_l3``       ``bru_l4``
=====================================  ===============  ===============  ===============
Setup slack, func, slow                +0.254 ns        +0.283 ns        +0.053 ns
Hold slack, func, fast                 +0.015 ns        +0.041 ns        +0.015 ns
Setup slack, shift, slow               +33.112 ns       +33.141 ns       +32.911 ns
Hold slack, shift, fast                +0.079 ns        +0.066 ns        +0.059 ns
Worst setup from ``m_axis_tready_i``   +0.254 ns        +0.394 ns        +0.396 ns
Power, workload                        16.27 mW         23.12 mW         34.49 mW
Static IR drop                         0.072%           0.066%           0.077%
DRC markers, router violations         0, 0             0, 0             0, 0
Mutants, all / control                 27 of 30,        28 of 30,        28 of 30,
                                       18 of 20         18 of 20         18 of 20
Line / branch coverage                 100% / 99.8%     100% / 99.8%     100% / 99.8%
Synthesized cells                      38,994           45,728           52,243
Placed cells                           44,552           52,407           60,691
Timed / excepted endpoints             22,382 / 1,436   26,703 / 1,456   31,124 / 1,478
=====================================  ===============  ===============  ===============

The worst paths of the clock group in ``func`` mode, from each level's
``timing/func/*/sta.tsv`` under ``build/signoff/LEVEL/``, are listed below.

==========  =====  ==========================================  ==========================================  =========
Level       Kind   Startpoint                                  Endpoint                                    Slack
==========  =====  ==========================================  ==========================================  =========
``bru``     Setup  ``m_axis_tready_i``                         ``u_out/m_axis_tdata_o[22]``                +0.254 ns
``bru``     Hold   ``u_short_comp/bin_o[31]``                  ``u_short_ram`` ``A_DIN[31]``               +0.015 ns
``bru_l3``  Setup  ``u_stats/sum_p_o[2]``                      ``u_solver/u_divider_i_gate`` enable        +0.283 ns
``bru_l3``  Hold   ``u_short_comp/bin_o[31]``                  ``u_short_ram`` ``A_DIN[31]``               +0.041 ns
``bru_l4``  Setup  ``u_solver/accumulate``                     ``u_solver/term[27]``                       +0.053 ns
``bru_l4``  Hold   ``u_stats/new_xq[10]``                      ``u_stats_ram`` ``A_DIN[32]``               +0.015 ns
==========  =====  ==========================================  ==========================================  =========

At ``bru`` the four worst setup paths start at ``m_axis_tready_i`` and end
at ``m_axis_tdata_o`` and the port clock gate, so the pin meets its budget
of 3.6 ns unregistered. The worst hold paths of ``bru`` and ``bru_l3`` end
at the short RAM's ``A_DIN[31]``, driven straight from the short
compressor's flip-flop with no buffer between, which the ECO stage cannot
slow down. At ``bru_l4`` the worst hold path runs through the
``sg13g2_buf_8`` that the ECO put after ``new_xq[10]`` for slew.

Then ``signoff run signoff/LEVEL.toml --release`` ran on each level's build
with its own ``--out`` and ended ``SIGNOFF PASS bru: 30 passed``,
``SIGNOFF PASS bru_l3: 30 passed`` and ``SIGNOFF PASS bru_l4: 30 passed``
(frozen, rebuilt, levels and faults not applicable), the record compared
with the rows that the plain runs wrote, in 818, 820 and 641 s.

4. Final checks
===============

Every level, from its ``make level-signoff`` log:

=====================================  ======================  ======================  ======================
Check                                  ``bru``                 ``bru_l3``              ``bru_l4``
=====================================  ======================  ======================  ======================
Views read back                        7 of 7 passed           7 of 7 passed           7 of 7 passed
Ungated flip-flops (limit 100)         7                       7                       8
Short-only / idle power of full load   19.6% / 12.1%           14.2% / 9.4%            11.9% / 8.4%
Reset simulation, 100 cycles           outputs known           outputs known           outputs known
Reset paths into the SRAMs, hold       +2.465 / +0.799 ns      +2.396 / +0.779 ns      +1.639 / +0.590 ns
(slow / fast)
Reset paths with a 5 ns floor          failed, as it must      failed, as it must      failed, as it must
Scan shift, 8 chains                   5,025 flip-flops,       6,077 flip-flops,       7,146 flip-flops,
                                       1,290 cycles            1,552 cycles            1,820 cycles
Electromigration segments in limits    460,719                 541,528                 630,515
Clock skew, slow / typical / fast      0.304 / 0.184 /         0.327 / 0.204 /         0.330 / 0.212 /
(budgets 0.37 / 0.23 / 0.16 ns)        0.112 ns                0.143 ns                0.136 ns
``check-gate``                         2 of 2 runs passed      2 of 2 runs passed      2 of 2 runs passed
=====================================  ======================  ======================  ======================

On the release 1.4 layout ``bru_l4`` read 0.368, 0.234 and 0.164 ns, over
the derived typical and fast budgets. On the new layout the timing ECO added
no clock cell.

5. Not done, and CI
===================

* No clean clone ran ``make signoff`` end to end. Each level's stages ran
  from one working tree, the ECO and spare stages a second time after the
  changes of section 1, and the DEFs above are those that the sign-off
  judged. Run 28 (``28_clean_signoff.rst``) later rebuilt the same DEFs
  from a clean clone.
* Metal density was not checked.
* ``.ci/run`` passed on a fresh clone of commit e989173 with an empty HOME
  in 1,939 s on an otherwise idle machine, against the 20 minutes aimed at.
