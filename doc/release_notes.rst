.. ============================================================================
.. release_notes.rst  Plateau-BRU releases, contents and limitations
.. ============================================================================

===========================
Plateau-BRU Release Notes
===========================

1. Release 1.2
==============

Release 1.2 adds the derivative ``bru_l3``, the block at ``LANES`` = 3 with
an 84-tap long-pulse compressor for a 16.8 us long pulse, as a second hard
block beside ``bru``. ``bru`` stays as released in 1.1. One ``make signoff``
builds both levels, and the routed DEF of ``bru`` is the one of release 1.1
byte for byte (run 19, ``runs/19_release_1_2.rst``).

1.1 Contents of ``bru_l3``
--------------------------

``bru_l3`` has the ports, clock, modes, port budgets, memories, registers
and packets of ``bru``. Its long sweep carries ``n_bins`` + 83 samples, its
identification register reads 3 in the lane field, and coefficient accesses
reach lane 2. Its outline is 1,882.5 by 1,255 um with a notch of 753 by
564.75 um, and its pins, straps, clock insertion, scan chains and IR drop are
given in the interface specification, section 11. Its layout was built by
the full flow from the RTL and holds 31 clusters of spare cells (block
specification, section 16). Its views are those of section 4, built under
``build/bru_l3/`` with the name ``bru_l3``, and its GDS is
``build/bru_l3/spares/bru_l3.gds``. The pin table is
``doc/pin_table_bru_l3.rst``.

1.2 Results of ``bru_l3``
-------------------------

The figures of run 19 against the specification's targets are given in the
README. Setup slack is +0.390 ns and hold slack +0.045 ns in ``func`` mode,
clock skew is 0.355 ns at the slow corner against a budget of 0.40 ns, idle
power is 9.3% and short-only power 14.2% of full load, and the block passes
DRC and LVS with the SRAMs as black boxes.

1.3 Known limitations of ``bru_l3``
-----------------------------------

The limitations of ``bru`` in section 6 hold for ``bru_l3`` as well, with a
hold slack of +0.045 ns at the fast corner on the same coefficient RAM input.
In addition, the limitations below apply.

* The three lanes are stacked in the left arm, not placed side by side under
  their coefficient fields as the floorplan planned
  (``runs/17_bru_l3_sizing.rst``).
* The statistics run of its bench leaves out the smoothed PRI on the widened
  window, which the run of ``bru`` covers (block specification, section 15).
* Its spare cells were never used in a metal-only change.

2. Release 1.1
==============

Release 1.1 is the block ``bru`` of release 1.0 with one functional change:
status word bit 18, ``STATUS_LOST``, flags a status word lost at the output
FIFO (interface specification, sections 4.2 and 6). The change was made as a
functional ECO on the routed database of release 1.0, which ``make`` builds
again from the sources of the 1.0 release commit (800f61b). Every 1.0 cell
stays where it is, and only the patch and the spare cells were placed and
routed. Release 1.1 was built and signed off by run 15
(``runs/13_eco.rst``), one ``make signoff`` on a fresh clone of commit
05382eb followed by ``signoff run signoff/bru.toml --release``.

3. Changes for the chip
=======================

3.1 Function
------------

A status word that finds the output FIFO full is lost, as in release 1.0,
and the next status word that enters the FIFO now carries ``STATUS_LOST``.
A detector can therefore tell a lost status word from an abandoned PRI, which
both leave a gap in the sequence field. Bits [23:19] stay reserved and read
as 0. No port, register, packet or timing rule of the interface changed.

3.2 Layout
----------

The patch adds one register (``u_out/status_lost``) and five gates, and
removes one gate of release 1.0. The register is clocked from a leaf of
the PRI clock gate's tree and is on scan chain 2, ahead of
``u_out/sending_o``, so that chain is one flip-flop longer. The layout also
holds 27 clusters of spare cells, 432 gates and flip-flops with their tie
cells, for later metal-only fixes (block specification, section 14).

3.3 Views
---------

The table below lists each hand-off view and whether it changed from release
1.0, as found by comparing the views of the ECO database with those that the
1.0 Makefile builds from the rebuilt 1.0 database.

=========================  ========  ==============================================================
View                       Changed   Remark
=========================  ========  ==============================================================
GDS                        yes       Patch, spare cells and rerouted nets
LEF abstract               no        Same pins, straps and obstructions. Only the partial Metal2
                                     antenna area of ``clk_i`` changed, 7.608 to 7.704 um^2
Pin table                  no        ``doc/pin_table.rst`` written from either abstract is the same
Liberty, slow and fast     yes       Same pins and arcs. Values moved by up to 0.020 ns (slow) and
                                     0.007 ns (fast)
Netlist                    yes       New register, patch gates and spare cells, chain 2 one longer
SPEF, max and min RC       yes       Every net extracted again
SDC, func and shift        yes       Same budgets. The reference register at the mean clock
                                     arrival is another flip-flop
=========================  ========  ==============================================================

4. Contents
===========

The release consists of the sources in the repository and the views that
``make views`` builds from them. The views are build products and are not
part of the repository. They are listed below.

=========================  ===================================  ==========================================
View                       File under ``build/bru/``            Use
=========================  ===================================  ==========================================
GDS                        ``eco/bru.gds``                      Chip assembly, DRC and LVS
LEF abstract               ``views/bru.lef``                    Chip floorplan, placement and routing
Liberty, slow and fast     ``views/bru_slow.lib``,              Chip timing in ``func`` mode
                           ``views/bru_fast.lib``
Scan-inserted netlist      ``views/bru.v``                      Chip netlist, test pattern generation
SPEF, max and min RC       ``views/bru_max.spef``,              Flat chip timing
                           ``views/bru_min.spef``
SDC, func and shift        ``views/bru_func.sdc``,              Flat chip timing, each file standing alone
                           ``views/bru_shift.sdc``
=========================  ===================================  ==========================================

The documents that go with the views are the block specification
(``doc/specification.rst``), the interface specification with its
integration notes in section 10 (``doc/interface.rst``), the pin table
(``doc/pin_table.rst``) and the design review (``doc/design_review.rst``).

5. Results
==========

The figures of run 15 against the specification's targets are given in the
README. In short, setup slack is +0.347 ns and hold slack +0.031 ns in
``func`` mode, clock skew is 0.248 ns at the slow corner against a budget of
0.40 ns, idle power is 12.2% and short-only power 19.9% of full load, and the
block passes DRC and LVS with the SRAMs as black boxes. The frozen check
kept the ports, pins, pin order, outline, placement and clock tree of the 1.0
layout, apart from the new register, the one removed gate and the spare
cells.

6. Known limitations
====================

The limitations of release 1.1 are listed below.

* ``STATUS_LOST`` does not count losses. The dropped count and the flags of
  a lost status word are not passed on.
* Power at idle and short-only load, and the SRAM share of every power
  figure, rest on the SRAMs' typical view, and no power figure exists at the
  slow or fast corner.
* The fast SRAM view is characterized at -55 C and is used with standard
  cells at -40 C.
* Hold slack at the fast corner is +0.031 ns, on the coefficient RAM's data
  input.
* The Liberty models exist for ``func`` mode only and carry no power.
* Three mutants of the sign-off's default draw survive its bench. The checker
  bench catches them, and nine survivors of other draws pass both benches
  (``runs/07_mutants.rst``).
* No test patterns were generated, and the fault coverage is not known.
* Dynamic IR drop, crosstalk, signal electromigration and metal density were
  not analyzed. The full list is in the interface specification, section
  10.11.

7. Release 1.0
==============

Release 1.0 was built and signed off by run 10 (``runs/10_release.rst``) on
commit fe3b946, and run 11 repeated it on commit 800f61b. To rebuild it, run
``make signoff`` and ``signoff run signoff/bru.toml --release`` on a fresh
clone of commit 800f61b. ``make base`` builds only its routed database,
under ``build/base_1.0/``, from that commit's sources. Its one functional
limitation beyond those above was the silent loss of a status word in a
detector stall longer than a whole PRI.
