.. ============================================================================
.. 07_mutants.rst  Mutant survivors and the white-box checker bench
.. ============================================================================

=======================================================
Mutant study: survivors and the white-box checker bench
=======================================================

1. Survivors of the default draw
================================

The sign-off's mutant check (``signoff run signoff/bru.toml --only
lock,design,bench,coverage,mutants -j 4``) leaves five survivors in its
default draw. Each was read against the RTL and the specification to find
what it changes and whether a port can show it. Every one of them leaves the
output stream unchanged for any input, so no stimulus at the ports can catch
it. Three change power or pin timing only:

* Survivor 6 starts the short compressor in long slots as well. Its history
  and bin register then load long samples, but a short bin is written only
  for an index of at least B - 1 of a short sweep, whose boxcar holds only
  samples of that sweep.
* Survivor 12 clocks the short sweep RAM on the falling edge. Its pins are
  driven from flip-flops, so the macro sees the same values half a cycle
  early, and its reads (phases 4 and X) are never back to back, so the
  capture register still takes the same word.
* Survivor 29 opens the statistics RAM's capture gate in every cycle except
  the one after a read. The macro holds ``A_DOUT`` until the next read, so
  the capture register takes the same entry one cycle later, before the
  statistics unit uses it.

Survivors 90 and 104 change nothing outside the parser. With the padding
term of ``long_open_o`` inverted, the long compressor's run enable stays
high after a long sweep, where only its settings register reads it, and a
PRI start moves those settings and clears the sweep state on the same edge,
while during padding ``bin_due`` keeps the run enable high. ``in_noise`` is
read only while a sweep is open, and the first slot of every sweep writes
it. In the earlier study of commit 462be66, a temporary digest of every clock
gate enable and every SRAM input pin, taken in each cycle of all 11 runs,
was identical with and without each of these two mutants.

Checkers bound into the design catch all five, but the sign-off refuses a
bench that reaches inside the design. A first attempt placed them in
``tb/bru_tb.sv``, and the design check failed::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 4 places where the bench reaches inside the
            design: tb/bru_tb.sv:887 bind sg13g2_slgcp_1, tb/bru_tb.sv:918 bind
            RM_IHPSG13_1P_64x64_c2_bm_bist, ...

The checkers are therefore kept as a bench of the project's own, which the
sign-off never reads.

2. Checker bench
================

``tb/checkers`` holds checker modules that are bound to the block, to the
SRAM wrappers and to the statistics and blend units. ``make checkers`` runs
``scripts/checker_bench.py``, which builds ``tb/bru_tb.sv`` with the
checkers, the RTL of ``design.json`` and the kit's SRAM models from
``$PDK_ROOT`` in one Verilator build, and runs the 11 bench runs of
``design.json`` from that binary. A failing rule prints ``CHECK FAIL`` with
its name and time, and each run ends with ``CHECK SUMMARY <n> failures``. A
run fails on a ``BENCH FAIL`` or ``CHECK FAIL`` line, a simulator error, or
a missing end line, and the script fails on a missing tool or file. The
target is part of ``make ci``.

The rules are listed in the table below with the section that each is
derived from.

=======================  ==========================================================  ===========================
Check                    Rule                                                        Source
=======================  ==========================================================  ===========================
``sram_clock_edge``      Every SRAM ``A_CLK`` rises and falls only with ``clk_i``    Block Spec. 4.1, 10
``sram_one_access``      ``A_MEN`` high with exactly one of ``A_REN`` and ``A_WEN``  Block Spec. 4.1
``sram_capture_gate``    Capture gate enabled in the cycle after a read, and in no   Block Spec. 4.1, 9
                         other, so the capture register holds between reads
``ram_schedule``         Short sweep, delay and statistics RAMs enabled only at      Block Spec. 4.2
                         their phases (reads at 4 and 9 to 25, writes at 27, 8, 14)
``gate_read_pair``       At phase 4, S[g] and statistics entry g are read together   Block Spec. 4.2
``long_open_span``       ``long_open_o`` high exactly from the start of a claimed    Interface Spec. 3.2, 6
                         long sweep to the end of its PRI's input, padding included
``short_quiet_in_long``  Short compressor never started while a long sweep is open   Block Spec. 3.2, 9
``in_noise_reset``       ``in_noise`` known and set while the reset is asserted      Interface Spec. 3.2, 9
``operands_held``        Statistics and blend multiplier operands change only in     Block Spec. 9
                         the cycles of a gate, noise gate or bin
``datapath_gates_idle``  Statistics and blend datapath gates open only within 8      Block Spec. 4.2, 9
                         cycles of a gate, noise gate or bin
=======================  ==========================================================  ===========================

``tests/test_checkers.py`` builds the checker bench once with the clean RTL,
which must pass every run, and once with each of the ten mutated copies in
``tests/cases/checkers``. Each copy must make exactly its expected check
fail, with no bench failure. The copies of the five default survivors fire
their checks as follows.

==========================  =================================  ====================  =============
Copy                        Survivor                           Check                 Runs failing
==========================  =================================  ====================  =============
``short_start_in_long``     default 6                          short_quiet_in_long   9 of 11
``sram_clock_inverted``     default 12                         sram_clock_edge       11 of 11
``capture_gate_inverted``   default 29                         sram_capture_gate     11 of 11
``long_open_pad_inverted``  default 90                         long_open_span        9 of 11
``in_noise_without_reset``  default 104                        in_noise_reset        11 of 11
==========================  =================================  ====================  =============

The short and delay RAMs share the 256x32 wrapper, so the copy of survivor
12 inverts ``A_CLK`` of both, and the check reports both. The in_noise rule
fails at the power-on reset because Verilator starts every register at 0,
which shows a lost reset whose reset value is 1. Its value during a reset in
mid-sweep is judged as well.

3. Counts per draw
==================

The mutant check was run on the design of commit bc99c6d for the default
draw and seeds 2 to 4, each as ``signoff run signoff/bru.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/mut_<draw>`` (with
``--seed N`` for the seeds). Every run ended ``SIGNOFF PARTIAL`` with the
mutant check passed. The counts are listed below. Mutants that were set
aside or proved equivalent are not in the counts, as in the tool's own
figures.

=======  ===========  ===========  ==========  ===========================  =====
Draw     All          Control      Survivors   Equivalent or set aside      Time
=======  ===========  ===========  ==========  ===========================  =====
default  27 of 30     18 of 20     5           1 equivalent                 175 s
2        29 of 30     20 of 20     1           3 equivalent, 1 set aside    119 s
3        28 of 30     17 of 20     5           2 equivalent                 173 s
4        26 of 30     17 of 20     7           1 equivalent, 2 set aside    173 s
=======  ===========  ===========  ==========  ===========================  =====

These figures do not change with the checker bench, because the sign-off
runs only the bench of ``design.json``, which may not bind into the design.
The checker bench is the project's own answer to these survivors. Seed 4
stays at the bar of 26 of 30 with no margin.

The earlier study of commit 462be66 gave the counts below, before and after
the bench's release check of the test-mode bypass (seed 4, survivor 13).
Draws 5 and 6 were not repeated.

=======  ===========  ===========  ===========  ===========
Draw     All, before  All, after   Control,     Control,
                                   before       after
=======  ===========  ===========  ===========  ===========
default  27 of 30     27 of 30     18 of 20     18 of 20
2        29 of 30     29 of 30     20 of 20     20 of 20
3        28 of 30     28 of 30     17 of 20     17 of 20
4        25 of 30     26 of 30     17 of 20     17 of 20
5        29 of 30     not run      20 of 20     not run
6        27 of 30     not run      16 of 20     not run
=======  ===========  ===========  ===========  ===========

4. Survivors per draw
=====================

Each survivor of the four draws was applied by hand as a mutated copy of its
RTL file and run through the checker bench (``scripts/checker_bench.py
--replace``). A lost reset was copied as the tool describes it, with the
register taking its next value during reset. The outcome is listed below.

=======  ======  ==========================  ===========================================  =======  =====================
Draw     Number  Place                       Change                                       Caught   Check or reason
=======  ======  ==========================  ===========================================  =======  =====================
default  6       ``bru_sequencer.sv:211``    ``~slot_long_i`` stuck at 1 in               yes      short_quiet_in_long
                                             ``short_start_o``
default  12      ``bru_sram_256x32.sv:24``   ``A_CLK`` of the short sweep RAM inverted    yes      sram_clock_edge
default  29      ``bru_sram_256x64.sv:48``   Statistics capture enable inverted           yes      sram_capture_gate
default  90      ``bru_parser.sv:363``       ``sweep_state == SWEEP_PAD`` inverted in     yes      long_open_span
                                             ``long_open_o``
default  104     ``bru_parser.sv:323``       ``in_noise`` never reset                     yes      in_noise_reset
2        18      ``bru_sequencer.sv:338``    ``stats_cs_o`` never reset                   no       5.1
3        10      ``bru_sram_256x64.sv:28``   Statistics RAM ``A_REN`` stuck at 1          yes      sram_one_access
3        28      ``bru_parser.sv:267``       ``take_pad`` stuck at 0 in the sweep end     no       5.2
3        91      ``bru_parser.sv:212``       ``sample_beat`` stuck at 1 for               no       5.2
                                             ``new_sweep``
3        98      ``bru_solver.sv:240``       ``launch`` inverted for ``negative_i``       no       5.3
3        107     ``bru_stats.sv:581``        ``division_start`` stuck at 1 for            no       5.3
                                             ``overflow``
4        0       ``bru_blend.sv:378``        Mix gate enable stuck at 1                   yes      datapath_gates_idle
4        1       ``bru_parser.sv:255``       ``sample_beat`` stuck at 1 in padding        no       5.2
4        6       ``bru_regs.sv:265``         ``coef_bank_o`` never reset                  no       5.1
4        12      ``bru_clock_gate.sv:12``    ``SCE`` of the solver gain gate stuck at 0   no       5.4
4        95      ``bru_sequencer.sv:312``    Extra short RAM read at phase 4              yes      gate_read_pair
4        104     ``bru_parser.sv:363``       ``long_open_o`` padding term stuck at 1      yes      long_open_span
4        107     ``bru_out.sv:234``          ``dropped`` never reset                      no       5.1
=======  ======  ==========================  ===========================================  =======  =====================

The tool names survivor 95 of seed 4 as ``u_out.read_o`` stuck at 1 in the
phase 3 arm of ``short_cs_next``. It was read, as in the earlier study, as a
short sweep RAM read at every phase 4, and the copy
(``tests/cases/checkers/extra_gate_read``) makes that read unconditional.
Survivor 10 of seed 3 is the same change as
``tests/cases/checkers/read_enable_stuck``, and survivor 0 of seed 4 the
same as ``mix_gate_open``.

5. Survivors that nothing catches
=================================

Nine survivors of the four draws pass both benches. None of them changes an
output, a clock gate enable or an SRAM pin in any run.

5.1 Lost resets
---------------

``stats_cs_o`` (seed 2, 18), ``coef_bank_o`` (seed 4, 6) and ``dropped``
(seed 4, 107) reach their reset values at the first clock edge of any reset,
because every clock gate is open while the reset is asserted and their next
values are then 0 (the access flags and the shadow bank are reset, and no
output start or bin drop happens in reset). ``dropped`` is also cleared when
the output stage starts a PRI, before any bin of it can be dropped. A copy
that drops the reset of ``coef_bank_o`` altogether, so that it holds its
value through reset, does fail the bench's reset run (two reply words of
segment 5), but that is not the tool's mutant.

5.2 Parser states without effect
--------------------------------

With ``take_pad`` stuck at 0 (seed 3, 28) a padded sweep ends in SKIP
instead of IDLE. SKIP drops the sample beats without a sweep start that IDLE
also drops, LEN_ERR is already set, and a sweep start leaves both states in
the same way. ``new_sweep`` without a sample beat (seed 3, 91) pulses
without a slot start, so the sweep registers, which load only while a slot
is processed, do not change. The slot tags may take it, but they are read
only with ``tag0_valid`` set, which it is not in that cycle. Consuming the input register in every padding slot (seed 4,
1) takes only an empty register or a configuration beat, which is consumed
anyway.

5.3 Loads of stable values
--------------------------

``negative_i`` of the solver (seed 3, 98) and ``overflow`` of the noise
divider (seed 3, 107) load at every edge of their own clock gate instead of
at its first. Their sources, the statistics sums and the noise sum, are
stable through the solve and the division, so each load writes the same
value, and the gate opens in the same cycles. No rule of the specification
separates the two.

5.4 Test enable of one clock gate
---------------------------------

``SCE`` of the solver's gain gate stuck at 0 (seed 4, 12) matters only while
``scan_en_i`` or the reset holds the gates open. ``scan_en_i`` is 0 in every
bench run, and the registers behind that gate (``gain_i``, ``gain_q``) have
no reset and are written by every solve before the result registers take
them, so a gate closed during reset changes nothing. The earlier study's
note that it shows after a reset with no falling edge does not apply to
registers without a reset. The copy passed all 11 runs of the checker
bench, and no check looks at the test enable of a clock gate.

6. Times and what was not run
=============================

``make checkers`` took 13 to 15 s (Verilator build of about 8 s with 4
jobs, 11 runs of about 4.5 s, test vectors checked first), which is what it
adds to ``make ci``. ``python3 -m pytest -q tests/test_checkers.py
tests/test_bench_release.py`` took 108 s, of which the checker tests take
about 80 s for their 11 builds, two at a time with 3 jobs each.
``make unit-tests`` runs both files in CI as well.

The checker bench runs the RTL only, with Verilator, which starts every
register at 0. It was not run on the synthesized or routed netlists, in a
four-state simulator, or with random starting values. Power and pin timing of
the caught mutants were not measured. Draws 5 and 6 were not rerun on the
current design.
