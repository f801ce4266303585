.. ============================================================================
.. 24_bru_l4_trial.rst  bru_l4: first synthesis, outline, placement and route
.. ============================================================================

==============================================================================
Run 24: ``bru_l4`` first synthesis, outline, placement and first routes
==============================================================================

The derivative ``bru_l4`` is the RTL of release 1.3 at ``LANES`` = 4, under
the top ``rtl/derived/bru_l4.sv`` that ``scripts/derive_top.py`` writes from
``rtl/bru.sv``, with the second coefficient RAM's write data [63:20] tied low
(design review, L2). This run synthesized it (``make synth LEVEL=bru_l4``,
7 threads), derived and froze its outline (``make outline LEVEL=bru_l4``),
placed and routed it. Route A ran on the netlist of commit e37d3c2. The
netlist of commit 8831962, whose RTL moves the tie-off into the generate
branch so that Icarus compiles it, was placed once and routed as route C.
Route B, the same placement with the first change to the clock tree, was
stopped in detailed routing once route A's sign-off had shown two more
fixes. Both netlists come from the same function, and the sign-off's
``equiv`` and ``rtl`` checks are the proof for the one that is signed off.

1. Cell counts
==============

The synthesized counts by unit are listed below without synthesis buffers
(``scripts/synth_report.py``), beside those of ``bru_l3`` (run 17).

===========================  ========  ========  ========
Unit                         bru_l4    bru_l3    Change
===========================  ========  ========  ========
``u_long_comp``              26,110    19,673    +6,437
``u_blend`` + ``u_out``      7,700     7,760     -60
``u_stats``                  6,686     6,614     +72
``u_solver``                 4,973     4,954     +19
Parser, sequencer, regs      2,715     2,712     +3
``u_short_comp``             1,335     1,335     0
SRAM wrappers, top level     166       159       +7
Total                        49,685    43,207    +6,478
===========================  ========  ========  ========

By class the netlist holds 7,193 flip-flops, 223 clock gates, 4,682
inverters, 26 tie cells and 37,556 other logic cells, and 2,936 synthesis
buffers (52,621 cells with them). The fourth lane costs 6,437 cells in
``u_long_comp``, with 1,118 flip-flops and 32 clock gates. The estimate at
four lanes from the plan's figures is 34,600 cells, the sign-off ceiling is
69,200, and the sizing of the released levels (7,746 placed cells a lane)
predicts about 52,500 synthesized and 60,300 placed cells. The netlist of
route C holds 49,639 cells without its 2,906 synthesis buffers (52,545 with
them).

2. Outline
==========

The outline follows the rule of the block specification, section 11.1.
The script printed::

    flip-flops       7193       456784
    buffers          2936        31003
    logic           42487       395173
    macros              5       293136
    counted                    1145093   flip-flops as sg13g2_sdfrbpq_1, buffers left out
    core                       2160553   at 53%
    H = 1355.91 um, chosen 1356 um
    die 2034.00 x 1356.00 um, notch 813.60 x 610.20 um, margin 15 um

The box is 2,034 by 1,356 um, 2,758,104 um^2. The outline is frozen in
``flow/bru_l4/settings.tcl``, and ``signoff/bru_l4.toml`` holds the box as a
die-area goal of 2,758,104 um^2.

3. Floorplan and placement
==========================

The two coefficient RAMs are stacked at the top of the left arm, both at the
left core edge. Lane 3's RAM is flush with the top edge and mirrored (MY),
so that its bits [19:0] lie at the right, open end of the channel, and the
first RAM sits under it in R0 with its pins facing down into the lanes. The
floorplan stage printed::

    macro lane3        u_long_comp/g_macro\[1\].u_coef_ram/u_macro MY  at     15.36   1270.08
    macro coefficient  u_long_comp/g_macro\[0\].u_coef_ram/u_macro R0  at     15.36   1145.34
    macro statistics   u_stats_ram/u_macro                      MX  at     15.36     15.12
    macro delay        u_delay_ram/u_macro                      R0  at   1602.24    608.58
    macro short        u_short_ram/u_macro                      MX  at   1602.24     15.12

The channel between the two RAMs is 60.38 um wide, and the 20.38 um between
their halos hold five rows. The first setting, an inset of 124.36 um (one
macro and 60 um), gave 56.6 um once both RAMs were snapped to the rows, so the
inset is 128.14 um, one row more. The other macros, the pins and the grid
follow ``bru_l3``. The floorplan check (``make check-floorplan
LEVEL=bru_l4``) passed on the placed database: 55.2% utilization over the L,
every macro at its edges, 7,145 scan flip-flops on eight chains of 893 or
894. The 48 flip-flops without loads that the floorplan stage swept are the
second RAM's capture flip-flops for bits [63:20] and four others.

The placed netlist of routes B and C holds 55,974 cells (5,496 repair and port
buffers among them), against the prediction of about 60,300 placed cells,
which counted the clock tree and hold buffers as well. The placer stacks the
lanes as at three lanes: lane 3 under the coefficient RAMs, lane 0 lowest,
and the lane sum at their lower right next to the notch's inner corner.

.. image:: 24_bru_l4_placed.png

After detailed placement the flow reported, at the slow corner with scan
flip-flops, clock gates, 5% OCV and 0.21 ns of setup uncertainty, and ideal
clocks::

    slow  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.527 ns  TNS   -35.474 ns
    fast  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.225 ns  TNS   -15.025 ns

The worst paths of the groups that the review asked for were read with
``scripts/trial_paths.tcl`` on that database:

=========================================  ===========  ==========================================
Group (endpoints)                          Worst slack  Worst path
=========================================  ===========  ==========================================
Whole block                                +0.158 ns    Lane sum
Lane 3 coefficient capture (20)            +1.104 ns    ``A_DOUT[17]`` at 5.475 ns to its flip-flop
Lane 3 RAM inputs                          +0.197 ns    ``phase_o[2]`` through parser and sequencer
                                                        to ``A_MEN``, 0.639 ns setup at the pin
Lane 3 multiply-accumulate                 +1.256 ns    ``read_index`` to the window read
Lane sum (``total_i``, ``total_q``, 64)    +0.208 ns    ``long_shift_o[0]`` through the rounding
                                                        constant and the four-input sum to
                                                        ``total_i[31]``
=========================================  ===========  ==========================================

Every hold miss before the tree lay at an SRAM input pin, as at the released
levels.

4. Route A and the clock tree
=============================

Route A ran the flow of ``bru_l3`` on the first netlist: the tree, the
global route, the detailed route and the spare stage. The tree builder moved
the 223 clock gates to their flip-flops' centroids, removed 102 delay
buffers from the root tree and balanced the gated subtrees with 573 cells in
four rounds. The placement estimate then put the flip-flops' clock arrivals
between 2.519 and 2.857 ns (0.338 ns) at the slow corner. The global route
had no overflow, read -1.177 ns before repair and -0.439 ns after it on its
own estimate, and +0.181 ns on the placement estimate. The detailed route
ended with 0 violations after 37 minutes and two antenna rounds. Extracted,
the routed block kept +0.283 ns of setup (``long_shift_o[0]`` to
``total_q[30]``) and +0.068 ns of hold at the fast corner.

The routed tree failed the skew budget (``scripts/clock_skew.tcl`` on the
routed database)::

    clock_skew: slow FAIL: skew 0.457 ns over the limit 0.400 ns; 7145 registers from 2.209 to 2.666 ns

The latest flip-flops are the 28 of lane 3's window word 18, behind three
balance cells (a buffer, a ``dlygate4sd1`` and a buffer, 0.45 ns), where the
word 13 subtree next to it got two (0.23 ns). The balance judged the
subtrees on the placement estimate, which put the flip-flops within
0.339 ns. A global route of the same tree database, read with
``estimate_parasitics -global_routing``, gave 0.463 ns with word 18 latest,
the routed figure to within 0.01 ns. The subtree balance of ``bru_l4``
therefore judges the arrivals on a global route of the whole design, run
again after each round of cells (``clock_balance_estimate`` in
``flow/bru_l4/settings.tcl``). The SRAM taps stay on the placement estimate,
because connecting a tap left the global route's parasitics inconsistent
(EST-0104) and stopped the first try. ``bru`` and ``bru_l3`` keep the
placement estimate.

5. Sign-off of route A
======================

Route A's spare stage placed 31 clusters (992 cells with their ties) and
routed them in 1,240 s, and its GDS was written as the Makefile's rule
writes it. ``signoff run signoff/bru_l4.toml`` then ran on it as a trial,
with the netlist of commit 8831962 as ``files.synth`` (the function of both
netlists is the same, and ``equiv`` and ``rtl`` passed). Two checks failed:

::

    FAIL  slack   38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.051215 ns (at least 0), u_sequencer/phase_o[2]$_DFF_PN0_/Q
          to u_long_comp/g_macro[1].u_coef_ram/u_macro/A_ADDR[0]; 1 of 15055 endpoints miss
    FAIL  clocks  8 of 10 items passed
          fail slew/func/typ_1p20V_25C: 193.82 ps (at most 150), u_long_comp/g_macro[0].u_coef_ram/read_done$_DFF_P_/CLK;
          4 of 7145 pins over

The setup miss is the address of lane 3's RAM, whose clock pin leads the
flip-flops by about 0.5 ns, at the sign-off's maximum RC (1.12 times the
nominal capacitance). The flow's nominal extraction had kept +0.283 ns on its
worst path. The slew miss is the leaf net of the ungated flip-flops, which
one ``sg13g2_buf_8`` at (894, 785) um drove to the read strobes of both
coefficient RAMs, the statistics RAM and the reset synchronizer, over about
1.6 mm of wire. Size, bench, structure, placement, coverage, antenna,
crossings, grid, equiv, parasitics, electrical, corners, exceptions,
constrained, sdc, routing, rtl, macros, power, gatesim, ir, mutants (27 of
30, 18 of 20), lvs, drc (3,230 s, density not checked) and goals passed, and
``record`` stopped because ``runs/signoff.csv`` had no row for ``bru_l4``.
The run took 3,238 s at 7 threads and gave::

    SIGNOFF FAIL bru_l4 (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=52540 die_area_um2=2.7581e+06 cell_area_um2=9.7121e+05 power_mw=34.337
             setup_slack_ns=-0.051215 hold_slack_ns=0.055953 timed_endpoints=31117

The flow of route C therefore splits an ungated leaf net whose flip-flops
spread over more than 300 um, with a buffer beside each flip-flop
(``clock_leaf_span``), and repairs setup after the tree and after global
routing with a margin of 0.15 ns (``route_setup_margin``). ``bru`` and
``bru_l3`` keep neither.

6. Route C
==========

Route C ran the tree, global route, detailed route and spare stage on the
placement of section 3 with the fixes of sections 4 and 5. The tree builder
split the ungated leaf net with 7 buffers, balanced the gated subtrees on a
global route with 553 cells to a target of 2.771 ns, and repaired setup with
the 0.15 ns margin. The global route had no overflow at 27.0% usage (Metal2
51%, Metal3 55%, Metal4 12%, Metal5 15%), and setup read -0.385 ns on its own
estimate after repair (``total_q[28]``, the lane sum) and +0.228 ns on the
placement estimate, against the stage's limit of -0.10 ns. Hold repair
inserted 272 buffers there.

.. image:: 24_bru_l4_congestion.png

The congestion map of that global route (``make congestion LEVEL=bru_l4``)
was read by region with ``scripts/congestion_regions.py``, leaving out the
notch and the macros:

==============================================  ==========  ====  ====  ========
Region (um)                                     Grid cells  Mean  Peak  Over 90%
==============================================  ==========  ====  ====  ========
Channel between the coefficient RAMs,           872         49%   74%   0
x 15.4 to 799.8, y 1,209.7 to 1,270.1
Channel's open end, x 799.8 to 900,             238         60%   90%   0
y 1,145 to 1,270.1
Within 100 um of the inner corner               547         64%   100%  15
(1,220.4, 745.8)
Whole core                                      36,354      62%   100%  269
==============================================  ==========  ====  ====  ========

No grid cell is over 100%. The channel carries the second RAM's address and
controls from its middle to the open end at half the core's mean, and the
inner corner, where the lane sum passes, runs about two points above the
core's mean. The hottest band lies in the left arm between lanes 1 and 0, as
at three lanes.

The subtrees did not stay balanced. A global route of route C's global-route
database, read as in section 4, put the flip-flops between 2.572 and
2.997 ns (0.425 ns), with the means of the 224 clock gates' subtrees spread
over 0.416 ns (lane 3's window words 14 and 13 at the two ends) and no
subtree wider than 0.19 ns inside. Legalization and the repairs after the
balance had moved the subtrees' delays by up to 0.2 ns either way. A trial
balance of that database on its own global route (351 cells in three
rounds, to the latest subtree) and a legalization gave 0.364 ns. The
buffer insertion of that trial stopped with a floating-point exception in
OpenROAD's resizer while the parasitics came from the global route, so the
cells of each round go in on the placement estimate after the round's
shortfalls are read.

The detailed route ended with 0 violations after one antenna round, in
3,171 s beside other runs, and the spare stage placed the 31 clusters (992
cells with their ties) and routed their tie nets in 1,285 s. On the flow's
nominal extraction the spare stage's database kept +0.301 ns of setup at the
slow corner and +0.058 ns of hold at the fast corner. The routed tree, read
with ``scripts/clock_skew.tcl`` at each corner on the detailed route's
database, still missed the skew budget at the slow and typical corners::

    clock_skew: slow FAIL: skew 0.463 ns over the limit 0.400 ns; 7145 registers from 2.202 to 2.664 ns
    clock_skew: typical FAIL: skew 0.277 ns over the limit 0.250 ns; 7145 registers from 1.412 to 1.689 ns
    clock_skew: fast PASS: skew 0.170 ns within the limit 0.170 ns; 7145 registers from 0.961 to 1.131 ns

.. image:: 24_bru_l4_layout.png

7. Route D
==========

Route D runs the flow of route C with the trim in the global-route stage
(``clock_trim`` in ``flow/bru_l4/settings.tcl``, ``flow/clock_balance.tcl``):
after the stage's first global route, the gated subtrees are balanced again
on that route to the latest of them, legalized and routed again, ahead of
the stage's repairs. Its tree stage balanced the subtrees with 563 cells,
and its global-route stage trimmed them with 312 cells to 2.967 ns, then
repaired setup to -0.446 ns on the route's estimate and +0.120 ns on the
placement estimate, and inserted 413 hold buffers. A global route of the
stage's database, read as in section 4, put the flip-flops between 2.677
and 3.033 ns (0.356 ns) at the slow corner, against 0.425 ns for route C.
Route D's detailed route was still running when this record was written,
and nothing after its global route is reported here.

8. Sign-off of route C
======================

Route C's spare-stage database and GDS went through ``signoff run
signoff/bru_l4.toml`` with every check but ``drc`` and ``record`` (about an
hour at this size, which did not fit before this record was written). The
clock slew check passed with the split strobe net, and setup missed by the
same amount on the same path::

    FAIL  slack   38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.051887 ns (at least 0), u_sequencer/phase_o[2]$_DFF_PN0_/Q
          to u_long_comp/g_macro[1].u_coef_ram/u_macro/A_ADDR[2]; 1 of 15055 endpoints miss
    PASS  clocks  10 of 10 items passed
    SIGNOFF FAIL bru_l4 (not signed off): 27 passed; failed: slack; not run: frozen, drc, rebuilt, levels, faults, record
    figures: synth_cells=52540 cell_area_um2=9.745e+05 power_mw=34.468 setup_slack_ns=-0.051887 hold_slack_ns=0.044672

The path's sign-off report shows the cause. The address leaves the lane
access logic through a ``sg13g2_buf_2`` that drives 188 fF and a
``sg13g2_buf_1``, inserted by placement repair, that drives 192 fF with
1.2 ns of slew and 1.18 ns of delay, and the RAM then needs 0.628 ns of
setup after that slew. Its clock pin leads the flip-flops by about 0.5 ns.
The repairs after the tree and after global routing size gates only
(``-skip_buffering``), and the 0.15 ns margin did not change the buffer.
The fix belongs at that net: a stronger driver or a repeater on the address
wire to lane 3's RAM, or a smaller clock lead for that RAM.

9. Not run or not met
=====================

* No ``bru_l4`` layout is signed off. Route A failed slack, clocks and
  record; route C failed slack, and its DRC was not run.
* The routed skew of route C misses the slow and typical budgets. Route D's
  trim predicts 0.356 ns at the slow corner on its global route; its routed
  tree was not read.
* The power ratios, scan shift, electromigration, views, pin table,
  ``check-gate`` on the final netlist and ``--release`` were not run for
  ``bru_l4``.
* Route A's trial sign-off had no row in ``runs/signoff.csv``, so its
  ``record`` check stopped. No ``--record`` run was made.
