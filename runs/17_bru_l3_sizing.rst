.. ============================================================================
.. 17_bru_l3_sizing.rst  bru_l3: first synthesis, outline and placement
.. ============================================================================

===========================================================
Run 17: ``bru_l3`` first synthesis, outline and placement
===========================================================

The derivative ``bru_l3`` is the frozen RTL at ``LANES`` = 3, under the top
``rtl/derived/bru_l3.sv`` that ``scripts/derive_top.py`` writes from
``rtl/bru.sv``. This run synthesized it (``make synth LEVEL=bru_l3``, 7
threads, 49 s), derived its outline (``make outline LEVEL=bru_l3``) and placed
it (``make place LEVEL=bru_l3``, commit 04ae598, about 8 minutes from the
floorplan on).

1. Cell counts
==============

The synthesized counts by unit are listed below without synthesis buffers
(``scripts/synth_report.py``), beside those of ``bru`` from the same commit
and the plan's estimate for three lanes (architecture of the block, section
11, and run 01).

===========================  ========  ========  ========
Unit                         bru_l3    bru       Plan
===========================  ========  ========  ========
``u_long_comp``              19,673    13,528    11,000
``u_blend`` + ``u_out``      7,760     7,837     5,900
``u_stats``                  6,614     6,595     6,000
``u_solver``                 4,954     4,954     2,500
Parser, sequencer, regs      2,712     2,701     2,000
``u_short_comp``             1,335     1,335     500
SRAM wrappers, top level     159       159       -
Total                        43,207    37,109    27,900
===========================  ========  ========  ========

By class the netlist holds 6,075 flip-flops, 191 clock gates, 4,094
inverters, 23 tie cells and 32,820 other logic cells, and 2,553 synthesis
buffers (45,760 cells with them). The third lane costs 6,145 synthesized
cells in ``u_long_comp``, with 1,052 flip-flops and 31 clock gates. The
placed block holds 48,604 cells with its 4,670 repair and port buffers, so
the planned size of ``bru_l3`` is corrected from the plan's 31,000 cells as
placed to about 48,600. The limit's 62,000 stays the ceiling.

2. Outline
==========

The outline follows the rule of the block specification, section 11.1:
scan flip-flops at 63.5 um^2, synthesis buffers left out, 53% over the
L-shaped core, W = 1.5·H and a notch of 0.4·W by 0.45·H. The script
printed::

    flip-flops       6075       385787
    buffers          2553        28941
    logic           37128       347743
    macros              4       242647
    counted                     976177   flip-flops as sg13g2_sdfrbpq_1, buffers left out
    core                       1841843   at 53%
    H = 1254.27 um, chosen 1255 um
    die 1882.50 x 1255.00 um, notch 753.00 x 564.75 um, margin 15 um

The box is 1,882.5 by 1,255 um, 2,362,537.5 um^2, and the starting
utilization over the L-shaped core (1,844,055 um^2) is 52.9%. The outline is
frozen in ``flow/bru_l3/settings.tcl``, and ``signoff/bru_l3.toml`` holds the
box as its die-area goal of 2,362,538 um^2.

3. Placement
============

The macros and pins follow the rules of ``bru``: the coefficient RAM at the
top of the left arm, the statistics RAM at its bottom, the delay RAM under
the notch and the short sweep RAM at the bottom right, inputs on the left
edge with ``clk_i`` at its middle, and outputs between the two bottom RAMs.
After detailed placement the flow reported, at the slow corner with scan
flip-flops, clock gates, 5% OCV and 0.21 ns of setup uncertainty::

    slow  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.515 ns  TNS   -31.216 ns
    fast  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.221 ns  TNS   -13.276 ns

The worst setup path kept +0.062 ns, and every hold miss lay at an SRAM input
pin, as before the clock tree of ``bru``. A global route of the placement
reported no overflow at 23.2% usage. The standard cells cover 773,595 um^2.

.. image:: 17_bru_l3_placed.png

The lanes did not come out side by side under their coefficient fields, as
the floorplan of the specification asks. The placer stacks them, lane 2
under the coefficient RAM and lane 0 lowest, as it did for the two lanes of
``bru``. Four attempts to put them in columns failed:

=====================================================  ==============================================
Attempt                                                Result
=====================================================  ==============================================
Inclusive placement region for each lane               GPL-0307 divergence. Each region counted the
                                                       427,019 um^2 notch as fixed area of its own, so
                                                       its utilization read -44%.
The same, with rows and fixed fill cells in the        The same error, with 407,155 um^2 of fixed
notch instead of its row gap                           fill counted inside each region
Lanes mapped into columns after the first placement,   The lanes moved again. Lanes 1 and 2 ended side
then timing-driven placement from there                by side under the RAM and lane 0 below lane 1.
Lanes mapped into columns and fixed for the            GPL-0305 (NaN step) on the overlapping fixed
timing-driven placement                                cells. Legalizing the lanes alone first ran for
                                                       over 6 minutes without an end and was stopped.
=====================================================  ==============================================

The flow therefore keeps the placer's arrangement, which met setup at
placement. The lane sum sits at the right of the lanes next to the notch's
inner corner, and the wire from it to the delay RAM and the statistics unit
is registered at both ends in the RTL. The congestion map of the global route
at that corner is read in the layout record of ``bru_l3``.
