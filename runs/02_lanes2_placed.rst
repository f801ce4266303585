.. ============================================================================
.. 02_lanes2_placed.rst  Second trial: LANES = 2 on its own outline
.. ============================================================================

=========================================
Run 02: ``LANES`` = 2 to detail placement
=========================================

After the sizing decision of run 01 the RTL was synthesized at ``LANES`` = 2,
the outline was derived again at 53% (``make outline``) and fixed in
``flow/settings.tcl``, and the flow ran to detailed placement (``make place``,
8 threads, 4 min 11 s for the stages after synthesis).

Sizes
=====

Synthesis gave 37,320 cells without synthesis buffers (39,534 with them):
5,016 flip-flops, 159 clock gates, 3,575 inverters and 28,544 other cells. The
outline script printed::

    counted                     862729   flip-flops as sg13g2_sdfrbpq_1, buffers left out
    core                       1627791   at 53%
    H = 1180.97 um, chosen 1181 um
    die 1771.50 x 1181.00 um, notch 708.60 x 531.45 um, margin 15 um

After detailed placement the block holds 42,303 standard cells and 4 macros.
The floorplan check read a utilization of 55.5% over the L-shaped core, eight
scan chains of 627 flip-flops, every macro in its place and orientation and
no shape in the notch.

Timing and congestion
=====================

The flow's lines after global placement with repair, and after detailed
placement, were::

    slow  setup WNS  -0.199 ns  TNS    -3.869 ns   hold WNS  -0.542 ns  TNS   -30.981 ns
    fast  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.231 ns  TNS   -13.151 ns
    slow  setup WNS  -0.283 ns  TNS    -5.525 ns   hold WNS  -0.540 ns  TNS   -31.183 ns
    fast  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.231 ns  TNS   -13.237 ns

The failing endpoints are again ``u_stats/scaled[*]`` from ``stats_shift``.
The worst slack is 4.0% of the period, inside the 5% that the specification
allows before routing, but the path is fixed in the RTL before the clock tree
is built. Hold misses lie at the SRAM inputs, which the clock-tree stage
handles. A global route of the placed design reported::

    Metal2          131478         64573           49.11%             0 /  0 /  0
    Metal3          228621        115175           50.38%             0 /  0 /  0
    Total          1073853        245783           22.89%             0 /  0 /  0

``signoff run --early`` on this database passed lock, constrained (19 items),
exceptions and sdc (20 items).

Not run
=======

No clock tree, routing or extraction was run on this database.
