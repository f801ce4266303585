.. ============================================================================
.. release_notes.rst  Plateau-BRU release 1.0 contents and limitations
.. ============================================================================

===============================
Plateau-BRU Release Notes 1.0
===============================

1. Release
==========

Release 1.0 is the block ``bru`` at ``LANES`` = 2 in IHP SG13G2, 140 MHz in
``func`` mode and 25 MHz in ``shift`` mode, on the frozen L outline of
1,771.5 x 1,181 um. It was built and signed off by run 10
(``runs/10_release.rst``), one ``make signoff`` on a fresh clone of commit
fe3b946 followed by ``signoff run signoff/bru.toml --release``. Commits after
fe3b946 add documents, tests and the checker bench, and change no flow
script, constraint or RTL file. Run 11 repeated the build and both sign-off
runs on commit 800f61b with the same results.

2. Contents
===========

The release consists of the sources in the repository and the views that
``make views`` builds from them. The views are build products and are not
part of the repository. They are listed below.

=========================  ===================================  ==========================================
View                       File under ``build/bru/``            Use
=========================  ===================================  ==========================================
GDS                        ``final/bru.gds``                    Chip assembly, DRC and LVS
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

3. Results
==========

The figures of run 10 against the specification's targets are given in the
README. In short, setup slack is +0.382 ns and hold slack +0.030 ns in
``func`` mode, clock skew is 0.253 ns at the slow corner against a budget of
0.40 ns, idle power is 12.2% and short-only power 19.8% of full load, and the
block passes DRC and LVS with the SRAMs as black boxes.

4. Known limitations
====================

The limitations of release 1.0 are listed below.

* Power at idle and short-only load, and the SRAM share of every power
  figure, rest on the SRAMs' typical view, and no power figure exists at the
  slow or fast corner.
* The fast SRAM view is characterized at -55 C and is used with standard
  cells at -40 C.
* Hold slack at the fast corner is +0.030 ns, on the coefficient RAM's data
  input.
* A status word is lost when a detector stall lasts longer than a whole PRI.
* The Liberty models exist for ``func`` mode only and carry no power.
* Three mutants of the sign-off's default draw survive its bench. The checker
  bench catches them, and nine survivors of other draws pass both benches
  (``runs/07_mutants.rst``).
* No test patterns were generated, and the fault coverage is not known.
* Dynamic IR drop, crosstalk, signal electromigration and metal density were
  not analyzed. The full list is in the interface specification, section
  10.11.
