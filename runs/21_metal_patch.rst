.. ============================================================================
.. 21_metal_patch.rst  Metal-only patch of F1 and F2 at both levels
.. ============================================================================

==========================================
Metal-only patch of the coefficient port
==========================================

1. Released layouts
===================

The patch starts from the released routed databases, built again by ``make``
from the sources of the release 1.2 commit (006cf75) under
``build/base_1.2/``: the 1.1 ECO database of ``bru`` (whose base is built in
turn from the 1.0 commit 800f61b) and the spares database of ``bru_l3``. The
stage checks each released DEF against ``eco/released.sha256`` before it
starts. Both rebuilt DEFs equal those of runs 15 and 18::

    74055ab81a1cbae82d0451d502c91bef6baf307de977b7933d84be91b5776329  bru/eco/bru.def
    760f88b7c7b7f30a9e59296f030b7a8420a2d813ad91bee6475cdd408f091aba  bru_l3/spares/bru_l3.def

2. Patch
========

The patch of each level is written by hand in ``eco/LEVEL.tcl``. No tool
computes it. The net functions were found by random simulation of the
released netlist against the RTL's expressions and are proved by the
sign-off's ``equiv`` and ``rtl`` checks. Both levels use spare cluster 13,
the one nearest the centroid of the parser's cells (``bru``: cluster at
796.3, 495.2 um, parser centroid 696.3, 507.8; ``bru_l3``: 811.7, 491.4 and
889.9, 470.7).

F1 makes ``coef_open`` read as ``coef_open | long_seen`` wherever the refusal
window reads it. The layout has ``~long_seen`` on a net of its own, and the
inverter of ``coef_open`` feeds only the window's gates, whose next state of
``coef_open`` is unchanged by the substitution. F2 adds ``read_bank``, loaded
with ``~coef_bank_i`` by ``read_start``, and a multiplexer that gives the long
compressor ``~coef_bank_i`` for writes and ``read_bank`` for reads.

==================  ==========================================  ==========================================
Spare cell          ``bru``                                     ``bru_l3``
==================  ==========================================  ==========================================
``inv_a``           A = ``u_parser/_0690_`` (~long_seen)        A = ``u_parser/_0706_`` (~long_seen)
``nor2_a``          ``coef_open``, long_seen; Y to the          ``coef_open``, long_seen; Y to the
                    loads of ``u_parser/_0612_``                loads of ``u_parser/_0617_``
``mux2_a``          S = ``u_parser/_0303_`` (read_start),       S = ``u_parser/_0330_`` (read_start),
                    A0 = ``read_bank``,                         A0 = ``read_bank``,
                    A1 = ``coef_access_bank``                   A1 = ``coef_access_bank``
``flop``            D = ``mux2_a``, CLK = reply clock           D = ``mux2_a``, CLK = reply clock
                    leaf ``clknet_3_5__leaf``,                  leaf ``clknet_3_6__leaf``,
                    RESET_B = reset leaf ``net9867``            RESET_B = reset leaf ``net11849``
``mux2_b``          S = ``coef_we``, A0 = ``read_bank``,        S = ``coef_we``, A0 = ``read_bank``,
                    A1 = ``coef_access_bank``; X to             A1 = ``coef_access_bank``; X to
                    ``u_long_comp/_3405_`` A1                   ``u_long_comp/_4096_`` A1
==================  ==========================================  ==========================================

The flip-flop's clock is the nearest leaf of the reply engine's gated clock,
the clock of ``read_bank`` in the RTL (84.5 um away at ``bru``, 21.5 um at
``bru_l3``), and its reset is the nearest leaf of the block reset ``rst_n``.
Its ``SCE`` and ``SCD`` stay on their tie cell, so it joins no scan chain and
the chains are those of the released layouts. The full list of pins joined
is ``build/LEVEL/patch/joins.txt``.

3. Routing
==========

``flow/eco_connect.tcl`` joins the pins on the released database. A net that
lost a pin (the window's old inverter output, ``coef_access_bank``, the tie
nets of the five spares) and each new net are routed whole. A net that only
gained a pin keeps its wire and gets a branch from its nearest old pin.
``flow/eco_route.py`` reads the joined DEF in a scratch session, turns every
other wire near the patch into fixed shapes and routes only the patch's nets
on Metal2 and Metal3. In the first runs the router could not reach the
spare pins under the wires of ``u_out`` at ``bru`` and of ``u_parser`` at
``bru_l3`` (6 and 2 violations), so it releases the held nets in each
violation, and those within 3 um of it that have no wire above Metal3, and
routes them again. ``bru`` needed four rounds, and in the last one
``u_out/_0627_``, which has a Metal4 wire, had to be released too. The
released nets are given in ``eco/LEVEL.release``, so that one round routes
them. ``scripts/eco_splice.py`` splices the new wiring into the joined DEF,
and ``flow/eco_wires.py`` writes it into the joined database, so that every
other object stays the released one's.

The Python API of the database does not decode a wire's patches, so they are
read from the DEF. A first version read the patched DEF into a new database,
which the extraction timed 0.35 ns differently from the released database
(hold -0.259 ns at the slow corner on the released layout itself), so the
final database is the released one with its patched nets rewired.

==========================================  ==========  ==========
Figure                                      ``bru``     ``bru_l3``
==========================================  ==========  ==========
Nets routed (patch, released neighbours)    18 + 23     18 + 34
Router violations, last round               0           0
Design-rule markers (``drt::check_drc``)    0           0
Cells added, removed, resized, moved        0           0
Nets rerouted (sign-off ``frozen``)         39          46
==========================================  ==========  ==========

4. Layers
=========

``scripts/layer_changes.py`` compares every wire, via, patch and cell of the
released and the patched databases. A via counts on its cut layer and on the
metal layers of its enclosures.

==========  ==============================  ==============================
Layer       ``bru``, shapes out / in        ``bru_l3``, shapes out / in
==========  ==============================  ==============================
Cells       0 / 0                           0 / 0
Metal1      38 / 38                         37 / 35
Via1        38 / 38                         37 / 35
Metal2      287 / 400                       348 / 527
Via2        106 / 151                       120 / 216
Metal3      195 / 277                       204 / 377
Via3        7 / 0                           4 / 0
Metal4      11 / 0                          6 / 0
Via4 up     0 / 0                           0 / 0
==========  ==============================  ==============================

The masks that change are Metal1 to Metal4 and Via1 to Via3. No shape was
added on Via3 or Metal4. What left them are the old wires of nets routed
again below Metal4: at ``bru`` the tie nets of ``spare_13_mux2_b`` and
``spare_13_nor2_a`` and ``u_out/_0627_``, at ``bru_l3`` the tie nets of
``spare_13_flop`` and ``spare_13_nor2_a``. Keeping Metal4 would need the
routed tie nets and the neighbour to keep their Metal4 pieces, which the
stage does not do. Metal1 changes only at pin access of the spare pins.

5. Timing
=========

The stage extracts the patched database and times it in ``func`` mode. Worst
slack in ns through the spare cells:

======================  =================  =================
Path                    ``bru``            ``bru_l3``
======================  =================  =================
Setup, slow, F1 gates   +1.172             +1.492
Setup, slow, F2         +2.986             +2.477
Hold, fast, F1 gates    +0.368             +0.411
Hold, fast, F2          +0.259             +0.274
Worst setup, slow       +0.349 (sign-off)  +0.390 (sign-off)
Worst hold, fast        +0.031 (sign-off)  +0.045 (sign-off)
======================  =================  =================

The F1 gates end at the coefficient RAM's control pins, and the F2 cells at
its address and at ``read_bank``. The block's worst paths are the released
ones. ``signoff run --only frozen,equiv,rtl,routing,antenna,placement,slack,
record`` passed at both levels on commit 9d19b26 with the patched layouts.

.. image:: 21_bru_patch.png

.. image:: 21_bru_l3_patch.png
