.. ============================================================================
.. release.rst  hand-off views, their read-back and the power reports
.. ============================================================================

==============
Release record
==============

1. Hand-off views
=================

The hand-off views are build products of ``make views`` under
``build/bru/views/`` (the GDS under ``build/bru/final/``), and none is
committed. Those of release 1.0 were built by run 10 (``10_release.rst``),
``make signoff`` on a fresh clone of commit fe3b946 with an empty build
folder. The abstract, netlist, Liberty models and SDC files came out byte for
byte as in run 09, and the SPEF files differ from run 09's only in their date
line.

The views are listed below with the script that writes each.

=========================  ===========================  ==========================================
View                       File                         Written by
=========================  ===========================  ==========================================
GDS                        ``final/bru.gds``            KLayout ``def2stream.py`` (Makefile)
LEF abstract               ``views/bru.lef``            ``flow/views.tcl``, ``scripts/abstract_lef.py``
Scan-inserted netlist      ``views/bru.v``              ``flow/views.tcl``
Liberty, slow and fast     ``views/bru_slow.lib``,      ``flow/timing_views.tcl``, func mode
                           ``views/bru_fast.lib``
SDC, func and shift        ``views/bru_func.sdc``,      ``flow/timing_views.tcl`` (``write_sdc``)
                           ``views/bru_shift.sdc``
SPEF, max and min RC       ``views/bru_max.spef``,      ``flow/spef_view.tcl``
                           ``views/bru_min.spef``
=========================  ===========================  ==========================================

Each SDC is written by ``write_sdc`` after the mode's own SDC has been read
on the routed database, so it sources nothing. Its port budgets are the
numbers 2.9 ns and 3.6 ns (0 ns for hold) with the reference pin that
``at_mean_arrival`` chose written out (``u_solver/negative_q$_DFFE_PP_/CLK``
in both modes), which holds at every corner.

The SPEF corners scale the flow's nominal extraction with ``adjust_rc``. The
factors are the median spread of the kit's own OpenRCX max and min rules over
its nominal rules on Metal2 to Metal5, and the table below gives the
resulting medians per net against the nominal SPEF of run 06. The factors
did not change, and the medians were not measured again on run 10.

=======  ==========  ========  ==========  ==========  ================
Corner   Resistance  Ground C  Coupling C  Total C     Sum of net C
=======  ==========  ========  ==========  ==========  ================
Nominal  1           1         1           1           298.3 pF
Max RC   1.170       1.160     1.110       1.144       340.5 pF
Min RC   0.830       0.850     0.890       0.863       258.0 pF
=======  ==========  ========  ==========  ==========  ================

Note that the sign-off timing check extracts its own corners, about 11% from
nominal, so the slack read back in section 2 is not the signed-off figure.

2. Read-back
============

``make views-check`` (``scripts/read_back.py``) reads each view once with
the tool that consumes it, and fails on any warning or error from that tool.
In run 10 it passed every step, as shown below.

======================================  ===============================================
Read-back                               Result
======================================  ===============================================
OpenROAD: tech and cell LEF,            98 pins in both views, block placed and locked,
``bru.lef``, ``bru_slow.lib``           cell in the notch kept, placement check clean
OpenROAD: the same with                 as above
``bru_fast.lib``
Yosys: ``bru.v`` with cell and SRAM     43,895 cells, ``hierarchy -check`` and
Liberty                                 ``check -assert`` clean
OpenSTA: func, max RC, slow Liberty     every loaded net annotated; setup WNS +0.335 ns,
                                        hold WNS +0.129 ns
OpenSTA: func, min RC, fast Liberty     every loaded net annotated; setup WNS +2.713 ns,
                                        hold WNS +0.026 ns
OpenSTA: shift, max RC, slow Liberty    every loaded net annotated; setup WNS +33.193 ns,
                                        hold WNS +0.215 ns
OpenSTA: shift, min RC, fast Liberty    every loaded net annotated; setup WNS +35.571 ns,
                                        hold WNS +0.055 ns
======================================  ===============================================

The test floorplan is the block with 100 um of room on each side, a
flip-flop that drives ``s_axis_tvalid_i`` from the left and one that captures
``m_axis_tvalid_o`` below. The block is placed with ``place_macro`` and the
flip-flops are legalized with ``detailed_placement``. A buffer put in the
middle of the notch stays there, since the abstract gives the L on the
OVERLAP layer. The abstract's pins and the model's pins match one for one
(supply pins VDD and VSS on TopMetal1). With the clock propagated, the paths
through the model read::

    path through block/s_axis_tvalid_i to block/s_axis_tvalid_i, slack 6.063 ns
    path through block/m_axis_tvalid_o to capture/D, slack 3.707 ns

for the slow model, and 6.847 ns and 5.846 ns for the fast one. The models
now carry the extracted wires of their corner's SPEF, so these slacks are
smaller than those of the run 06 models, which had none. In OpenSTA,
212 drivers have no load and so nothing to annotate: the 211 clock-tree load
cells (``clkload*``, output unconnected) and the unread input
``s_axis_tdata_i[30]``. They are counted apart, and every other driver is
annotated.

Each step fails on a faulty copy of a small block (``tests/cases/read_back``,
``tests/test_read_back.py``): an abstract pin that the model lacks, a netlist
cell that the library lacks, an SDC on a port that does not exist, an SDC
that sources a file, and a SPEF with one net left out.

3. Power
========

``make power`` simulates the netlist of ``final/bru.odb`` (written from the
database, with the hierarchy's slashes turned into dots so that the activity
names match) in its gate-level bench for each workload, and reports power in
OpenROAD with parasitics extracted from the same database at nominal RC. In
run 10 it took 185 s at 8 jobs. The totals by group, printed by
``scripts/power_groups.py``, are shown below in mW.

==============  ==========  ==========  ==========
Group           Full load   Short-only  Idle
==============  ==========  ==========  ==========
Sequential      4.020       0.421       0.066
Combinational   3.130       0.121       0.007
Clock           2.540       1.380       1.110
Macro           3.320 (e)   0.439 (e)   0.178 (e)
Pad             0           0           0
Total           13.000 (e)  2.360 (e)   1.360 (e)
==============  ==========  ==========  ==========

Cells and SRAMs are at the typical corner. SRAM power comes from the macros'
typical view, so the figures marked (e) are estimates. ``make check-power``
then gave the ratios of standard-cell power to full load::

    short      short_only       1.923      0.439     2.362      19.8       40   30664         98.3
    idle       idle             1.179      0.178     1.357      12.2       15   24783         98.3
    power_ratio: PASS: short-only 19.8%, idle 12.2% of full load

4. Not read back
================

These parts of the hand-off were not read back or were left unchecked:

- The GDS is read by no consumer here. It is judged by the sign-off's DRC and
  LVS of run 10.
- The abstract's antenna figures and obstructions are read by OpenROAD, but
  no chip-level antenna check or route over the block was run.
- The Liberty models exist for the func mode only, so the shift mode is
  handed off as netlist, SDC and SPEF. The models carry no power.
- The test floorplan times one input and one output of each model. The other
  arcs were read but not timed, and no model arc was compared against the
  flat timing of the netlist.
- The netlist ``views/bru.v`` was not simulated. The power runs simulate the
  netlist written from the same database, with renamed nets.
