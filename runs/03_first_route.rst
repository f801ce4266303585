.. ============================================================================
.. 03_first_route.rst  First full pass: tree, routing, GDS and sign-off
.. ============================================================================

===========================================
Run 03: first full pass to GDS and sign-off
===========================================

The RTL with the re-pipelined statistics and solver paths went through every
stage: synthesis, floorplan, scan, grid, placement, clock tree
(``flow/cts.tcl``), global route with antenna repair
(``flow/global_route.tcl``), detailed route and fill
(``flow/detail_route.tcl``), GDS through KLayout, then the whole
``signoff run signoff/bru.toml`` and the project's own power runs on the final
database with extracted parasitics.

Clock tree
==========

Before the tree, the 189 SRAM capture flip-flops were moved beside their
``A_DOUT`` pins, and the four SRAM clock pins were taken off the clock net.
After the tree they were tapped again on root-tree nets whose arrival lies
about 0.5 ns ahead of the flip-flops' mean. The flow's lines after the tree,
before and after repair at both corners, were::

    slow  setup WNS  -0.813 ns  TNS    -3.711 ns   hold WNS  -0.020 ns  TNS    -0.020 ns
    fast  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS  -0.014 ns  TNS    -0.042 ns
    slow  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS   0.000 ns  TNS     0.000 ns
    fast  setup WNS   0.000 ns  TNS     0.000 ns   hold WNS   0.000 ns  TNS     0.000 ns

Routing
=======

Global route had no overflow. Detailed route started at 2,015 violations after
its first pass and ended with ``router violations after the last round: 0``,
with no antenna violation.

Sign-off
========

Every check of the whole run passed except ``record``, which needs a first
``--record`` run. The main figures are listed below.

=======================================  ==============
Figure                                   Value
=======================================  ==============
Setup slack, func, slow                  +0.293 ns
Hold slack, func, fast                   +0.010 ns
Hold slack, func, slow                   +0.087 ns
Setup slack, shift, slow                 +33.151 ns
Clock skew / latency / slew (typical)    0.362 ns / 1.842 ns / 135 ps
Placed cells                             43,262
Standard-cell area                       686,964 um^2
Wire length / vias                       1,958,294 um / 301,118
Router and DRC violations                0 / 0
Power, workload (signoff)                17.33 mW, clock 4.62 mW
Static IR drop                           0.07% (0.81 mV)
=======================================  ==============

Power ratios
============

``scripts/power_runs.py`` on the final database, with extracted parasitics and
the typical SRAM views (so the figures are estimates), gave standard-cell
power of 10.82 mW at full load, 3.08 mW with short-only sweeps (28.4%) and
2.38 mW at idle (21.9%). The idle target of 15% was missed. The idle report
showed the cause::

    Clock                  1.83e-03   4.69e-04   1.18e-06   2.30e-03  90.1%

Per instance, 1.96 mW of it was in ``sg13g2_buf_8`` clock buffers that toggle
at idle, about 16 uW each, and 0.34 mW in the 160 clock gates. All 160 unit and
register-group gates hang on the root net ``clk_i``, so the root tree spans the
whole die. The tree builder also treated the gates as macro sinks and inserted
82 delay buffers on the root (39 with top-level names, 43 inside module
hierarchies) to balance them against the few ungated flip-flops. Measured per
instance on the idle activity, they drew 1.03 mW and the other root-tree
buffers 0.86 mW.

Fix that followed
=================

The delay buffers are removed after the tree (``flow/cts.tcl``), since the
flip-flops' arrival spread from 5% to 95% was about the same without them, and
hold repair takes the few flip-flops that then clock early (run 04).
