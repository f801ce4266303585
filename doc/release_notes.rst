.. ============================================================================
.. release_notes.rst  Plateau-BRU releases, contents and limitations
.. ============================================================================

===========================
Plateau-BRU Release Notes
===========================

1. Release 1.5
==============

Release 1.5 mends two faults of the RTL at every level and tightens two
budgets of the chip interface. ``bru``, ``bru_l3`` and ``bru_l4`` are laid
out again by the full flow from the mended RTL, with the timing ECO on the
routed layout and the spare clusters, and each was signed off by run 27
(``runs/27_release_1_5.rst``). Run 28 (``runs/28_clean_signoff.rst``)
rebuilt the three levels from a clean clone by one ``make signoff``, with
the same DEFs and every level at SIGNOFF PASS. The layouts of releases 1.3 and 1.4 are no
longer used, and the scripts of their ECOs stay in the repository, where
they run at commit c8f7658.

1.1 Changes for software
------------------------

* A sweep start is decided in the cycle in which it reaches the input
  register, also after a sweep that reached its expected count without
  ``tlast`` and when it cuts a long sweep that no PRI waits for. Such a start
  now takes its slot in the next cycle while the slot counter is stopped and
  at the next phase 0 while it runs (interface specification, section 3.3).
  In release 1.4 it took its slot a cycle late, and a frame of 28 cycles late
  while the counter ran. The dropped sweep that a start cuts keeps its
  refusal window of 64 cycles and still ends no PRI.
* A reset asserted during a coefficient write or a long sweep keeps every
  tap already written (interface specification, sections 8 and 9). In
  release 1.4 the coefficient RAM's enable, address, write enable and mask
  moved with the asynchronous assertion of ``rst_ni``, between clock edges,
  so such a reset could corrupt a tap of either bank.
* The registers behind ``s_axis_tready_o`` and ``m_axis_tvalid_o`` still
  clear as ``rst_ni`` falls. Every other register now clears at the first
  rising edge of ``clk_i`` after it, so ``rst_ni`` must be held low for at
  least one clock period with the clock running, and on the return from test
  mode at least one rising edge must come with ``rst_ni`` low after
  ``test_mode_i`` falls (interface specification, sections 9 and 10.4).
* The documents now state the padding slot of a dropped beat, the exact
  input end of a PRI, when ``NOISE_S`` and ``NOISE_L`` change, the output
  FIFO's drop rule, LEN_ERR on a sweep without ``tlast``, the ``range_mode``
  that the window rule follows, when ``s_axis_tready_o`` rises after reset
  and when a bin is read. The block behaved so in release 1.4 as well.

No port, register or packet changed.

1.2 Changes for the chip
------------------------

* ``m_axis_tready_i`` comes from the detector across the die, so its input
  delay is now 0 to 3.6 ns in ``func`` and ``shift``, as the output
  stream's, in place of 2.9 ns. The pin is not registered at the port. The
  SDC views and Liberty models carry the new budget (interface
  specification, section 10.3).
* The clock-skew budgets are the derived 0.37, 0.23 and 0.16 ns at the slow,
  typical and fast corners, in place of 0.40, 0.25 and 0.17 ns (block
  specification, section 10).
* Each level has a new layout inside the same outline. The reset
  synchronizer gains one flip-flop, so each level has one more flip-flop on
  its scan chains. Pins, straps, clock insertion, scan chains and IR drop
  are given in the interface specification, sections 10 to 12, for run 27.

The views of each level are those of section 2.1 and section 7, built under
``build/LEVEL/`` by ``make views``, with the GDS and the scan chain order in
``build/LEVEL/spares/``. The pin tables are written from the abstracts by
``make pin-table``.

1.3 Results
-----------

The figures of run 27 against the specification's targets are given in the
README for each level. In ``func`` mode setup slack is +0.254 ns at ``bru``
(from ``m_axis_tready_i``), +0.283 ns at ``bru_l3`` and +0.053 ns at
``bru_l4`` (in the solver), and hold slack +0.015 ns, +0.041 ns and
+0.015 ns at the fast corner. Clock skew meets the budgets of 0.37, 0.23 and
0.16 ns at every level and corner (``bru``: 0.304, 0.184 and 0.112 ns;
``bru_l3``: 0.327, 0.204 and 0.143 ns; ``bru_l4``: 0.330, 0.212 and 0.136 ns). Idle power is
12.1%, 9.4% and 8.4% of full load, short-only power 19.6%, 14.2% and
11.9%, and every level passes DRC and LVS with the SRAMs as black boxes
and the sign-off's ``--release`` run.

1.4 Known limitations
---------------------

The limitations of earlier releases that concern the function, the bench
and the views (sections 4.3 and 9) still hold, and those of their layouts do
not. In addition, the limitations below apply.

* Hold slack at the fast corner is +0.015 ns at ``bru`` and ``bru_l4``, on
  SRAM data inputs that a flip-flop drives with no buffer between (the short
  RAM's ``A_DIN[31]`` at ``bru``) or through the ``sg13g2_buf_8`` that the
  timing ECO put after a flip-flop for slew (the statistics RAM's
  ``A_DIN[31]`` and ``[32]`` at ``bru_l4``).
* Setup slack at ``bru_l4`` is +0.053 ns, in the solver's term register.
* The registers behind the edge-asserted reset clear one rising edge after
  ``rst_ni`` falls, so the clock must run while it is low, and the
  flip-flop that asserts it can go metastable at that edge.
* ``m_axis_tready_i`` is not registered at the port, and at ``bru`` its path
  to ``m_axis_tdata_o`` is the block's worst setup path.
* Metal density was not checked.

2. Release 1.4
==============

Release 1.4 adds the derivative ``bru_l4``, the block at ``LANES`` = 4 with a
112-tap long-pulse compressor for a 22.4 us long pulse and a second
coefficient RAM, as a third hard block beside ``bru`` and ``bru_l3``. Both
released levels stay as released in 1.3. One ``make signoff`` on a clean
checkout builds and signs off all three levels, and the patched DEFs of
``bru`` and ``bru_l3`` come out byte for byte as in release 1.3 (run 26,
``runs/26_release_1_4.rst``).

2.1 Contents of ``bru_l4``
--------------------------

``bru_l4`` has the ports, clock, modes, port budgets, reset and test
procedure, registers and packets of ``bru``. Its RTL is that of release 1.3,
under the top module ``bru_l4``, with the one change that the design review
asked for (L2: the second coefficient RAM's data inputs above bit 19 tied
low), which changes no function at any lane count. It holds five SRAM macros: the two
coefficient RAMs are stacked at the top of the left arm, the first holding
lanes 0 to 2 and the second lane 3 (block specification, section 17). Its
outline is 2,034 by 1,356 um with a notch of 813.6 by 610.2 um, and its
pins, straps, clock insertion, scan chains and IR drop are given in the
interface specification, section 12. Its layout was built by the full flow
from the RTL, with a timing ECO on the routed layout and 31 clusters of
spare cells (block specification, sections 17.4 and 17.5).

Its views are built under ``build/bru_l4/`` and are listed below. The pin
table is ``doc/pin_table_bru_l4.rst``, written from the abstract by
``make pin-table LEVEL=bru_l4``.

=========================  =========================================  ==========================================
View                       File under ``build/bru_l4/``               Use
=========================  =========================================  ==========================================
GDS                        ``spares/bru_l4.gds``                      Chip assembly, DRC and LVS
LEF abstract               ``views/bru_l4.lef``                       Chip floorplan, placement and routing
Liberty, slow and fast     ``views/bru_l4_slow.lib``,                 Chip timing in ``func`` mode
                           ``views/bru_l4_fast.lib``
Scan-inserted netlist      ``views/bru_l4.v``                         Chip netlist, test pattern generation
SPEF, max and min RC       ``views/bru_l4_max.spef``,                 Flat chip timing
                           ``views/bru_l4_min.spef``
SDC, func and shift        ``views/bru_l4_func.sdc``,                 Flat chip timing, each file standing alone
                           ``views/bru_l4_shift.sdc``
Scan chain order           ``spares/scan_chains.txt``                 Test pattern generation
=========================  =========================================  ==========================================

Each Liberty model is written in a session of its own corner. The views of
``bru`` and ``bru_l3`` are those of section 7 and section 4.1, built again
from their patched layouts by the same make.

2.2 Changes for software
------------------------

At ``bru`` and ``bru_l3`` nothing changed. At ``bru_l4`` the long sweep
carries ``n_bins`` + 111 samples, the identification register reads 4 in its
lane field, every lane field of a coefficient address names a lane, taps 28
to 31 of a lane field have no coefficient, and a read of lane 3 returns the
second RAM's bits [19:0] (interface specification, sections 3.2 and 5.1).

2.3 Results
-----------

The figures of run 26 against the specification's targets are given in the
README for each level. At ``bru_l4`` setup slack in ``func`` mode is
+0.033 ns at the slow corner, on the lane sum, and hold slack +0.050 ns at
the fast corner. Clock skew is 0.368, 0.234 and 0.164 ns at the slow,
typical and fast corners against budgets of 0.40, 0.25 and 0.17 ns. Idle
power is 8.3% and short-only power 11.9% of full load, the static IR drop
0.08%, and the block passes DRC and LVS with the SRAMs as black boxes.
``bru`` and ``bru_l3`` keep the figures of release 1.3, their DEFs byte for
byte, and passed the sign-off, the ``--release`` runs and the final checks
again in run 26.

2.4 Known limitations of ``bru_l4``
-----------------------------------

The limitations of ``bru`` in section 9 and of ``bru_l3`` in section 4.3
hold for ``bru_l4`` as well, with a hold slack of +0.050 ns at the fast
corner. In addition, the limitations below apply.

* Setup slack is +0.033 ns at the slow corner, on the four-input lane sum.
  Its ripple adder has no larger gate sizes in the kit, and its capture
  registers are clocked about 0.36 ns before the sequencer's register that
  launches it. The timing ECO delays the clocks of four of them.
* The fast-corner skew keeps 6 ps of its budget (0.164 of 0.17 ns).
* The flow times its stages at nominal RC. Only the timing ECO after
  detailed routing reads the sign-off's RC corners.
* The four lanes are stacked in the left arm, as at three lanes.
* The bench's ``reset`` run takes 46,079 cycles, about 3,900 under the
  bench's limit of 50,000.
* The spare cells were never used in a metal-only change, and the spare
  flip-flops are on no scan chain.
* The pinned thread counts of the three levels add up to 22 threads on the
  machine's 15 cores, since the released levels' counts are fixed by their
  archived settings, and one clean ``make signoff`` of the three levels
  took 6 h 9 min (run 26).

3. Release 1.3
==============

Release 1.3 fixes two faults of the parser's coefficient port at both levels
(Plateau-BRU Design Review, findings F1 and F2) by a metal-only change on the
released layouts: ``bru`` on its release 1.1 layout and ``bru_l3`` on its
release 1.2 layout. Every cell and every base layer stays as released. Both
levels were built from a clean checkout by one ``make signoff`` in run 23,
which passed the sign-off and the ``--release`` runs at both levels
(``runs/23_release_clean.rst``).

3.1 Changes for software
------------------------

* A coefficient read whose fetch falls in the cycle that accepts the first
  beat of a long sweep with no noise gates now gets the refused word
  0x8000_0001 for that fetch and COEF_REFUSED. In release 1.2 the reply
  ended one word short without TLAST, and every later read header was
  dropped with READ_DROP until reset. The interface specification, section
  7, now says that the refusal starts in that cycle.
* Every word of a coefficient read now comes from the bank that was inactive
  when its header was accepted, also across a PRI start that swaps the banks
  (interface specification, section 8). In release 1.2 word 0 came from the
  old inactive bank and the rest from the new one.
* A dropped sample beat waits for phase 0 and takes a slot of 28 cycles. The
  block always did so, and the interface specification (section 3.3) and the
  block specification (section 4.2) now say so (finding F3).

No port, register, packet or port timing rule changed.

3.2 Changes for the chip
------------------------

The patch uses five spare cells of cluster 13 at each level, two gates for
F1 and a flip-flop with two multiplexers for F2 (block specification, section
14.2). The new flip-flop is clocked from a leaf of the reply engine's gated
clock and is on no scan chain, so the chains, their lengths and their
order are those of the released layouts. No cell was added, removed, resized
or moved, and ports, pins, pin order and outline are unchanged. The masks of
Metal1 to Metal4 and of Via1 to Via3 change, Via4 and above do not
(``runs/21_metal_patch.rst``). Metal4 and Via3 only lose a few shapes of nets
that were routed again below Metal4.

Every view is built again from the patched layout and read back by the
tools that consume it (``make views-check``). The Liberty models,
netlist, SPEF and SDC were not compared with the released ones value by
value. The GDS of each level is now ``build/LEVEL/patch/LEVEL.gds``.

3.3 Results
-----------

The figures of run 23 against the specification's targets are given in the
README for each level. In ``func`` mode setup slack is +0.349 ns at ``bru``
and +0.390 ns at ``bru_l3``, and hold slack +0.031 ns and +0.045 ns, as
released. The worst setup slack through a spare cell is +1.172 ns at the slow
corner and the worst hold slack +0.259 ns at the fast corner. The sign-off's
``frozen`` check kept ports, pins, pin order, outline, placement, base layers
and the layers from Via4 up at both levels.

3.4 Known limitations
---------------------

The limitations of sections 4.3 and 9 hold, except that the statistics run
of ``bru_l3`` covers the smoothed PRI on the widened window again. In
addition, Metal4 and Via3 change at both levels, the patch's Metal2 and
Metal3 routes near the spare cluster moved 23 neighbour nets at ``bru`` and
34 at ``bru_l3``, and the new flip-flop is not scanned.

4. Release 1.2
==============

Release 1.2 adds the derivative ``bru_l3``, the block at ``LANES`` = 3 with
an 84-tap long-pulse compressor for a 16.8 us long pulse, as a second hard
block beside ``bru``. ``bru`` stays as released in 1.1. One ``make signoff``
builds both levels, and the routed DEF of ``bru`` is the one of release 1.1
byte for byte (run 19, ``runs/19_release_1_2.rst``).

4.1 Contents of ``bru_l3``
--------------------------

``bru_l3`` has the ports, clock, modes, port budgets, memories, registers
and packets of ``bru``. Its long sweep carries ``n_bins`` + 83 samples, its
identification register reads 3 in the lane field, and coefficient accesses
reach lane 2. Its outline is 1,882.5 by 1,255 um with a notch of 753 by
564.75 um, and its pins, straps, clock insertion, scan chains and IR drop are
given in the interface specification, section 11. Its layout was built by
the full flow from the RTL and holds 31 clusters of spare cells (block
specification, section 16). Its views are those of section 7, built under
``build/bru_l3/`` with the name ``bru_l3``, and its GDS is
``build/bru_l3/spares/bru_l3.gds``. The pin table is
``doc/pin_table_bru_l3.rst``.

4.2 Results of ``bru_l3``
-------------------------

The figures of run 19 against the specification's targets are given in the
README. Setup slack is +0.390 ns and hold slack +0.045 ns in ``func`` mode,
clock skew is 0.355 ns at the slow corner against a budget of 0.40 ns, idle
power is 9.3% and short-only power 14.2% of full load, and the block passes
DRC and LVS with the SRAMs as black boxes.

4.3 Known limitations of ``bru_l3``
-----------------------------------

The limitations of ``bru`` in section 9 hold for ``bru_l3`` as well, with a
hold slack of +0.045 ns at the fast corner on the same coefficient RAM input.
In addition, the limitations below apply.

* The three lanes are stacked in the left arm, not placed side by side under
  their coefficient fields as the floorplan planned
  (``runs/17_bru_l3_sizing.rst``).
* The statistics run of its bench leaves out the smoothed PRI on the widened
  window, which the run of ``bru`` covers (block specification, section 15).
* Its spare cells were never used in a metal-only change.

5. Release 1.1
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

6. Changes for the chip
=======================

6.1 Function
------------

A status word that finds the output FIFO full is lost, as in release 1.0,
and the next status word that enters the FIFO now carries ``STATUS_LOST``.
A detector can therefore tell a lost status word from an abandoned PRI, which
both leave a gap in the sequence field. Bits [23:19] stay reserved and read
as 0. No port, register, packet or timing rule of the interface changed.

6.2 Layout
----------

The patch adds one register (``u_out/status_lost``) and five gates, and
removes one gate of release 1.0. The register is clocked from a leaf of
the PRI clock gate's tree and is on scan chain 2, ahead of
``u_out/sending_o``, so that chain is one flip-flop longer. The layout also
holds 27 clusters of spare cells, 432 gates and flip-flops with their tie
cells, for later metal-only fixes (block specification, section 14).

6.3 Views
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

7. Contents
===========

The release consists of the sources in the repository and the views that
``make views`` builds from them. The views are build products and are not
part of the repository. They are listed below.

=========================  ===================================  ==========================================
View                       File under ``build/bru/``            Use
=========================  ===================================  ==========================================
GDS                        ``patch/bru.gds``                    Chip assembly, DRC and LVS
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

8. Results
==========

The figures of run 15 against the specification's targets are given in the
README. In short, setup slack is +0.347 ns and hold slack +0.031 ns in
``func`` mode, clock skew is 0.248 ns at the slow corner against a budget of
0.40 ns, idle power is 12.2% and short-only power 19.9% of full load, and the
block passes DRC and LVS with the SRAMs as black boxes. The frozen check
kept the ports, pins, pin order, outline, placement and clock tree of the 1.0
layout, apart from the new register, the one removed gate and the spare
cells.

9. Known limitations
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

10. Release 1.0
===============

Release 1.0 was built and signed off by run 10 (``runs/10_release.rst``) on
commit fe3b946, and run 11 repeated it on commit 800f61b. To rebuild it, run
``make signoff`` and ``signoff run signoff/bru.toml --release`` on a fresh
clone of commit 800f61b. ``make base`` builds only its routed database,
under ``build/base_1.0/``, from that commit's sources. Its one functional
limitation beyond those above was the silent loss of a status word in a
detector stall longer than a whole PRI.
