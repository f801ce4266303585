.. ============================================================================
.. 25_bru_l4_signoff.rst  bru_l4: route D, timing ECO, spares and sign-off
.. ============================================================================

==============================================================================
Run 25: ``bru_l4`` route D, timing ECO on the routed layout and sign-off
==============================================================================

Run 24 (``runs/24_bru_l4_trial.rst``) left two misses on ``bru_l4``: the
setup of lane 3's RAM address at the sign-off's maximum RC, and the routed
skew of route C at the slow and typical corners. This run routed route D
(the clock trim on the global route), added a timing ECO stage on the routed
layout (``make repair``, ``flow/repair.tcl`` and
``flow/corner_parasitics.tcl``), placed the spare clusters and took the
result through the sign-off. Every stage ran at 7 threads, from the netlist
of commit 8831962 and the placement of run 24, section 3.

1. Route D
==========

Route D's detailed route (``make route LEVEL=bru_l4``, from the global route
of run 24, section 7) ended with 0 violations after two antenna rounds of 4
and 1 diodes, in 4,950 s beside other runs. On the flow's nominal extraction
it kept +0.223 ns of hold at the slow corner and +0.048 ns at the fast
corner, with no setup miss.

The routed tree, read by ``scripts/clock_skew.tcl`` at each corner on the
detailed route's database, met the skew budget of the block specification,
section 10, at all three corners::

    clock_skew: slow PASS: skew 0.362 ns; 7145 registers from 2.320 to 2.682 ns, mean 2.542 ns,
                89 port registers -0.082 to +0.067 ns from the mean, 5 SRAM taps 0.558 to 0.770 ns ahead
    clock_skew: typical PASS: skew 0.232 ns; 7145 registers from 1.471 to 1.704 ns, mean 1.624 ns,
                89 port registers -0.055 to +0.043 ns from the mean, 5 SRAM taps 0.345 to 0.478 ns ahead
    clock_skew: fast PASS: skew 0.164 ns; 7145 registers from 0.992 to 1.157 ns, mean 1.101 ns,
                89 port registers -0.038 to +0.028 ns from the mean, 5 SRAM taps 0.229 to 0.326 ns ahead

(run with a limit of 1 ns; the budgets are 0.40, 0.25 and 0.17 ns). Route C
read 0.463, 0.277 and 0.170 ns, and the global route of route D had
predicted 0.356 ns at the slow corner. The fast corner keeps 6 ps.

2. Timing ECO on the routed layout
==================================

The flow times its stages on the kit's nominal extraction rules, and the
sign-off times the slow corner at maximum RC, the capacitance times 1.12
(its note on ``corners``). On route C that difference was 0.35 ns on lane
3's RAM address, whose wire is long: the flow read +0.301 ns where the
sign-off read -0.052 ns. The stage ``repair`` closes that gap on the routed
layout:

* ``flow/corner_parasitics.tcl`` extracts the routed database in a session
  of its own, scales the capacitance by 1.12 for the slow corner and 0.88
  for the fast corner (``adjust_rc``) and writes one SPEF for each.
* ``flow/repair.tcl`` reads those SPEFs and repairs setup to a margin of
  0.10 ns by resizing cells in place (no buffers, clones, pin swaps or
  removals). A capture flip-flop still short of the margin then gets one
  ``sg13g2_buf_2`` (0.18 ns at the slow corner) in front of its clock pin,
  if the paths that it launches keep the margin on top of that delay and
  its data and scan inputs keep 0.05 ns of hold on top of it. Only resized
  and new cells are legalized, every other cell is locked, the wires of the
  nets that they or a moved clock pin touch are removed, and an incremental
  global route, the detailed router, the antenna rounds and fill follow. Any
  other new cell or change of a cell's pins stops the stage.
* The repaired database is extracted again the same way, and hold below
  0 ns at either corner fails the stage.

On route C the scaled extraction read -0.043 ns at the slow corner where
the sign-off had read -0.052 ns, and +0.034 ns of hold at the fast corner
where the sign-off had read +0.045 ns. The stage resized one buffer
(``place12473``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``) and left +0.123 ns of
setup and +0.034 ns of hold after routing, with a clean detailed route, in
25 minutes.

Route D needed three tries of the stage, each from the same detailed route,
which read -0.121 ns at the slow corner on the scaled extraction (lane 3's
RAM address bits and the lane sum ``total_q[29]``, six endpoints) and
+0.046 ns of hold at the fast corner.

* The first form let the resizer swap the inputs of four gates and margin
  0.05 ns. It compared only the cells' masters, so the swapped pins kept
  their old wires; the re-extracted database read -0.042 ns on the lane
  sum, where the resizer had predicted +0.054 ns. That database was
  discarded.
* The second form rewired the swapped pins' nets and used a margin of
  0.10 ns. The resizer resized 6 cells and swapped 11 and predicted
  +0.113 ns; once routed and extracted, the lane sum read -0.019 ns, and the
  gates on its path had the same delays as before the swaps. The resizer
  had judged the swapped nets without their extracted parasitics. This
  database was discarded too.
* The third form, the committed one, resizes only and then delays the
  clock of the capture flip-flops still short. The lane sum is a ripple of
  ``nand2_2`` and ``nand3_1`` gates, which have no larger size in the kit,
  and its capture registers are clocked 0.36 ns before the sequencer's
  ``long_shift`` register that launches it. Resizing (one ``nor3`` and four
  address buffers to size 2) left ``total_q[29]`` at -0.009 ns; four of the
  lane sum's capture flip-flops (``total_q[29]``, ``[30]``, ``[31]`` and
  ``total_i[30]``) got a ``sg13g2_buf_2`` at their clock pins, with 3.85 ns
  or more of launch slack and 0.24 ns or more of hold. ``total_q[28]``
  (+0.047 ns) kept its clock, since its hold of 0.19 ns is under the
  delay and the reserve. The stage changed 9 cells and routed 18 nets again,
  the detailed route ended with 0 violations, and it took 1,668 s. The
  re-extracted database reads +0.044 ns of setup at the slow corner
  (``total_q[28]``) and +0.048 ns of hold at the fast corner.

Run once with a hold floor of 1.0 ns on route D's detailed route, the
extraction script failed as it must::

    Error: corner_parasitics.tcl, 52 corner_parasitics: hold at slow is 0.224 ns, below 1.0 ns
    exit 1

3. Spare cells
==============

The spare stage (``make spares LEVEL=bru_l4``) placed the 31 clusters of the
lattice, 992 cells with their ties, on the repaired layout with every other
cell locked, routed their tie nets with 0 violations left and filled the
rows, in 1,561 s. The final database holds 48% of the core in cells. The
cluster places are listed in the block specification, section 17.5.

.. image:: 25_bru_l4_layout.png

The congestion map of route D's global route (``make congestion
LEVEL=bru_l4``, below) has no grid cell over 100% and 294 over 90%, against
279 on route C's (run 24, section 6, where the map was read by region).

.. image:: 25_bru_l4_congestion.png

4. Sign-off
===========

``signoff run signoff/bru_l4.toml -j 7 --record`` on the spare stage's
database and GDS, with the synthesized netlist of commit 8831962's RTL, took
3,187 s (DRC 3,174 s) and ended::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=52540 die_area_um2=2.7581e+06 cell_area_um2=9.8038e+05 wire_length_um=2.795e+06
             power_mw=34.587 setup_slack_ns=0.032909 hold_slack_ns=0.050077
    SIGNOFF PASS bru_l4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner is the lane sum,
``u_sequencer/long_shift_o[0]`` to ``u_long_comp/total_q[28]``, at
+0.033 ns (the sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``; an
earlier form of this record named ``total_q[29]``, which the report gives
at +0.074 ns); the ECO stage's own extraction had read +0.044 ns on the same
endpoint, 11 ps apart. Lane 3's RAM address keeps +0.383 ns (``make
worst-paths LEVEL=bru_l4``, run later on this database; see run 26). Hold is
+0.050 ns. Mutants caught 27 of 30 and 18 of 20 (survivors 6, 7, 12, 90 and
102, as at ``bru_l3``), and coverage is 100% of lines and 99.77% of
branches. The DRC note says that density was not checked.

``signoff run signoff/bru_l4.toml -j 7 --release`` on the same database
then ended ``SIGNOFF PASS bru_l4: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` in 1,292 s, ``record`` passed with 21 of 21 items
against the row just written. Its DRC ran without the kit's extra rules (the
sign-off's note: a release of over 10,000 cells), and density was not
checked.

5. Final checks
===============

``make -k views-check final-checks LEVEL=bru_l4`` ran beside the
sign-off and passed every part::

    read_back: PASS: lef, netlist and sta (four reads)
    ungated_flops: PASS: 7 ungated flip-flops, limit 100
    power_ratio: PASS: short-only 11.9%, idle 8.3% of full load
    reset_xsim: PASS: control outputs known for 100 cycles after reset
    scan_shift: PASS: 8 chains, 7145 flip-flops, 1820 shift cycles
    em_check: PASS: 633027 segments within the DC current limits
    clock_skew: slow PASS: skew 0.368 ns within the limit 0.400 ns; 7145 registers from 2.321 to 2.689 ns
    clock_skew: typical PASS: skew 0.234 ns within the limit 0.250 ns; 7145 registers from 1.472 to 1.705 ns
    clock_skew: fast PASS: skew 0.164 ns within the limit 0.170 ns; 7145 registers from 0.992 to 1.156 ns
    gate_cases: PASS: 2 of 2 runs passed in 204 s

The four clock cells of the ECO moved the slow skew from 0.362 to
0.368 ns. The power ratios rest on the SRAMs' typical-only view, as at the
other levels. The static IR drop of the sign-off is 0.94 mV on VDD and
0.91 mV on VSS (0.08%). ``make pin-table LEVEL=bru_l4`` wrote
``doc/pin_table_bru_l4.rst`` from the abstract.

6. Not run or not met
=====================

* No clean ``make signoff`` of all three levels was run, so release 1.4 is
  not made. ``make signoff`` still builds ``bru`` and ``bru_l3`` only. The
  released levels are rebuilt by the sources of commit 006cf75, whose
  settings pin OpenROAD at 8 and 7 threads (``set_thread_count`` in their
  ``flow/load.tcl``), so they cannot run at other counts, and the three
  levels at 8, 7 and 7 threads exceed the 15 cores side by side.
* The fast-corner skew keeps 6 ps of its 0.17 ns budget, and setup keeps
  +0.033 ns, at the lane sum.
* The ECO stage's first two forms were run and discarded on this route;
  only the third is committed.
* The bru_l4 abstract was not compared with another database: there is no
  earlier ``bru_l4`` release.
