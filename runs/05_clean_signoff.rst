.. ============================================================================
.. 05_clean_signoff.rst  make signoff from a clean checkout
.. ============================================================================

==================================================
Run 05: the whole build and sign-off from scratch
==================================================

Runs 03 and 04 were built stage by stage in one build folder. This run is a
single ``make signoff`` on a fresh clone of commit 69295c8, with an empty
build folder, an empty ``HOME`` and 8 threads. It built the block from RTL to
GDS and the hand-off views, ran the whole ``signoff run signoff/bru.toml`` and
the project's own final checks. The make exited with status 0 after 3,087 s.

Stages
======

The times are the elapsed times in the make log. Setup and hold are the
flow's ``report_corner_slack`` lines at the slow and fast corners (0.000 for
met). The placement and tree lines are before repair.

==================  ========  ===============================  =========================
Stage               Time      Setup WNS, slow (ns)             Hold WNS, slow / fast (ns)
==================  ========  ===============================  =========================
Synthesis           36 s      -                                -
Floorplan to grid   5 s       -                                -
Global placement    172 s     0.000 (ideal clock)              -0.490 / -0.210
Detail placement    25 s      0.000 (ideal clock)              -0.518 / -0.222
Clock tree          58 s      -0.647, then met                 -0.616 / -0.331, then met
Global route        201 s     -0.240, then met (+0.270 on      met
                              the placement estimate)
Detailed route      972 s     met                              met
GDS                 7 s       -                                -
Views               76 s      -                                -
Sign-off            1,133 s   +0.311                           +0.087 / +0.021
Own checks          401 s     -                                -
==================  ========  ===============================  =========================

Global route had no overflow, and detailed routing ended with ``router
violations after the last round: 0``.

The synthesized netlist and the routed DEF of this run are byte for byte those
of run 04 (same SHA-256), so the flow repeats exactly at 8 threads and the
layout picture is ``04_signoff_layout.png``. The GDS differs only in its
header's time stamps.

Sign-off
========

The run ended with::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's main figures with ``runs/signoff.csv`` and found
them within 2%. The main figures are listed below.

======================================  ==============
Figure                                  Value
======================================  ==============
Setup slack, func, slow                 +0.311 ns
Hold slack, func, fast                  +0.021 ns
Recovery slack, func, slow              +2.565 ns
Timed endpoints / excepted endpoints    22,364 / 1,428
Standard-cell area                      686,306 um^2
Wire length                             1,954,771 um
Power, workload (signoff, typical)      15.99 mW
Checks                                  30 passed
======================================  ==============

Worst setup path
----------------

Func mode, slow corner (``timing/func/slow_1p08V_125C/setup.rpt`` of the
sign-off run, path group ``clk``). The path runs from the sequencer's phase
register through the parser's slot decision to the coefficient RAM's read
capture flip-flop, which is clocked on the register tree, about 0.5 ns ahead
of the gated flip-flops::

    Startpoint: u_sequencer/phase_o[0]$_DFF_PN0_ (clock arrival 1.730 ns)
      ...  u_parser/_1092_/Y (sg13g2_nand3_1)       4.572
      ...  u_sequencer/_0772_/Y (sg13g2_inv_1)      5.796
      ...  u_long_comp/_2634_/Y (sg13g2_nor2_2)     6.277
    Endpoint: u_long_comp/g_macro[0].u_coef_ram/read_done$_DFF_P_/D
                                        7.1190   data arrival time
                                        7.9705   clock arrival at the capture flip-flop
                                       -0.2100   clock uncertainty
                                       -0.3301   library setup time
                                        0.3114   slack (MET)

Worst hold path
---------------

Func mode, fast corner (``timing/func/fast_1p32V_m40C/hold.rpt``). The
parser's beat register drives the coefficient RAM's data input, whose hold
time (0.356 ns) is longer than the flip-flop's clock to output; the RAM's
clock pin is tapped early on the tree, which leaves the path met::

    Startpoint: u_parser/beat_data[9]$_DFF_P_ (clock arrival 0.678 ns)
    Endpoint: u_long_comp/g_macro[0].u_coef_ram/u_macro/A_DIN[9]
                                        0.9360   data arrival time
                                        0.5344   clock arrival at A_CLK
                                        0.3561   library hold time
                                        0.0214   slack (MET)

The next hold paths have +0.096 ns and more.

Congestion
==========

``scripts/congestion_map.tcl`` (``make congestion``, written after this run)
routed run 05's global-route database again with the flow's layers and
adjustments and saved the router's heat map. The router's summary::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          131478         65677           49.95%             0 /  0 /  0
    Metal3          228621        122577           53.62%             0 /  0 /  0
    Metal4          324521         34731           10.70%             0 /  0 /  0
    Metal5          389233         49829           12.80%             0 /  0 /  0
    Total          1073853        272814           25.41%             0 /  0 /  0

Of the 28,344 grid cells of 7.2 um inside the L and outside the macros, 820
are over 80% and 191 over 90%, and none overflows.

.. image:: 05_clean_congestion.png

The macros and the notch read 100% since they have no capacity. The densest
areas are the lanes in the upper left arm and the lane sum's path toward the
right arm. Metal2 and Metal3 carry most of the demand; Metal4 and Metal5 are
lightly used, which leaves room for later repair.

Stricter antenna probe
======================

The sign-off antenna check reads the cells' and SRAMs' LEF figures, and the
kit's antenna deck counts any diffusion on a net as protection. As a probe,
``scripts/antenna_strict.py`` (``make antenna-strict``, written after this
run) ran a copy of the kit's deck in which only a diode protects a net on
this run's GDS, in 561 s. It found two nets over the cumulative ratio of 200,
each at two gate polygons::

    Gate polygon                                            Worst cumulative ratio  Rules
    (1342.615,517.19;1342.615,518.175;1342.745,518.175;...)                  202.8  Ant.b_Metal3 to Ant.b_TopMetal2
    (266.74,1066.55;266.74,1067.29;266.87,1067.29;...)                       201.8  Ant.b_Metal4 to Ant.b_TopMetal2

The first pair lies inside the delay RAM's layout, on the net of one of its
inputs; the second is the gate of the coefficient RAM's capture flip-flop
``rdata_o[22]``, on the RAM's data output net. Both nets have a driver's
diffusion on them, which the kit's deck counts as protection and the probe
does not, and both are within 1.4% of the limit. The probe did not trace at
which metal each driver joins its net. The nets are left as they are and
listed as a weakness.

The probe has since been removed from the project, because it judged a
check that sign-off makes with a changed copy of a kit file. Antennas are
judged by the sign-off antenna check and the kit's DRC deck, and the
router's ratio margin of 20% stays as the design's own margin.

Own checks
==========

All passed: 6 ungated flip-flops (limit 100), power ratios of 19.2%
short-only and 11.9% idle against full load (limits 40% and 15%; estimates,
since the SRAMs have a typical view only), the four-state reset simulation,
a scan shift through eight chains of 627 and 628 flip-flops (5,022 in all),
and electromigration over 451,425 grid segments, the highest use being 19.7%
of the limit on the VDD Metal1 rails.
