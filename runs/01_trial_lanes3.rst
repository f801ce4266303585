.. ============================================================================
.. 01_trial_lanes3.rst  First trial: full RTL at LANES = 3 to placement
.. ============================================================================

=====================================
Run 01: first trial at ``LANES`` = 3
=====================================

The first run took the full RTL with three FIR lanes through synthesis, the
L-shaped floorplan at 53% starting utilization, scan replacement, the grid,
timing-driven global placement with repair and detailed placement (``make
ci-flow`` from a clean build, 8 threads, 7 min 29 s). Its purpose was the
sizing decision of specification section 13.

Cell counts
===========

The synthesized counts by unit are listed below, without synthesis buffers
(``scripts/synth_report.py``). The plan's estimates are given beside them.

===========================  ========  ========
Unit                         Cells     Plan
===========================  ========  ========
``u_long_comp`` (3 lanes)    19,634    11,000
``u_blend`` + ``u_out``      7,757     5,900
``u_stats``                  6,786     6,000
``u_solver``                 5,072     2,500
Parser, sequencer, regs      2,705     2,000
``u_short_comp``             1,335     500
Total                        43,455    27,900
===========================  ========  ========

By class the netlist held 6,068 flip-flops, 190 clock gates, 4,050 inverters,
33,120 other logic cells and 2,567 synthesis buffers (46,022 cells with them).
The outline derived at 53% was 1,884 x 1,256 um with a notch of
753.6 x 565.2 um.

After detailed placement the block held 49,309 standard cells and 4 macros,
including 5,136 repair and port buffers and 749 shared tie cells. A lane cost
5,728 synthesized and about 6,500 placed cells against the plan's 3,600.

Timing and congestion
=====================

The flow's own lines after global placement and repair were::

    slow  setup WNS  -0.129 ns  TNS    -2.395 ns   hold WNS  -0.538 ns  TNS   -31.698 ns
    fast  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.230 ns  TNS   -13.312 ns

After detailed placement the worst setup slack was -0.195 ns (TNS -3.72 ns).
Every failing endpoint was ``u_stats/scaled[*]``, reached from the
configuration register ``stats_shift`` through about 45 logic levels (shift,
round and saturate in one cycle). The hold misses were all at SRAM input pins,
as the plan expected before the clock tree (review R9). A global route of the
placed design reported no overflow at 24% usage.

The repair step strung 116 single-fanout buffers along side paths. Removing
them and repairing again by resizing alone took the detailed-placement slack
from -0.78 ns to -0.20 ns, so ``flow/place.tcl`` now does that after each
repair.

Decision
========

The placed counts estimated from 6,500 cells a lane are shown below.

===========  =============  ====================
``LANES``    Placed cells   Distance from 31,000
===========  =============  ====================
2            about 42,800   11,800
3            49,309         18,309
4            about 55,800   24,800
===========  =============  ====================

``LANES`` was set to 2, the value nearest 31,000, as the specification's
sizing rule requires. The matched filter is then 56 taps (an 11.2 us pulse).
The floorplan of section 9 is kept, since a second coefficient RAM is needed
only at 4 (review R10). The ``stats_shift`` path was handed to an RTL fix.

Not run
=======

No clock tree, routing or sign-off timing was run on this database. Power was
estimated on it with placement parasitics only (see run 02).
