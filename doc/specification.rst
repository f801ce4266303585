.. ============================================================================
.. specification.rst  Plateau-BRU block specification and floorplan
.. ============================================================================

===============================
Plateau-BRU Block Specification
===============================

1. Design
=========

Plateau-BRU is the dual-pulse blind-range recovery unit of a marine radar
receiver. In each pulse repetition interval (PRI) the radar transmits a short
CW pulse and then a long NLFM pulse. The block receives both sweeps as 14-bit
complex samples at 5 MS/s, compresses them, estimates the complex gain of the
long sweep against the short one over an overlap window of range bins, and
returns one merged sweep of 16-bit I/Q bins. The gain-corrected short sweep
fills the blind range, a noise-weighted mix of both sweeps covers the overlap
window, and the long sweep serves the range beyond it.

The block is one hard macro in IHP SG13G2, implemented flat as the level
``bru`` with one clock (``clk`` on ``clk_i``) at 140 MHz. Each input sample
owns a slot of 28 clock cycles, and all units are scheduled against that slot,
so the block takes one sample and sends one merged bin every 28 cycles. The
parameter ``LANES`` sets the matched filter to 28·\ ``LANES`` taps. The plan
named 3, and 2 to 4 are accepted. The sizing rule of section 13 set it to 2
(56 taps, an 11.2 us pulse).

Ports, stream rules, registers, packets and the status word are given in the
Plateau-BRU Interface Specification.

The block consists of the six units below. Cell counts are those of the
synthesized netlist of run 27 at ``LANES`` = 2, without synthesis buffers,
before scan, clock tree and repair.

=================================  ====================================  ======  ==================================================
Unit                               Modules                               Cells   Function
=================================  ====================================  ======  ==================================================
Packet parser and sweep sequencer  ``bru_parser``, ``bru_sequencer``,    2,691   Input register, beat decode, slot counter, PRI
                                   ``bru_regs``                                  state, shadow registers, clock enables
Short-pulse compressor             ``bru_short_comp``                    1,335   Complex boxcar of 1 to 4 samples
Long-pulse compressor              ``bru_long_comp``, ``bru_fir_lane``   13,488  ``LANES`` FIR lanes of 28 taps, lane sum
Overlap statistics                 ``bru_stats``                         6,610   Cross-product and short power per gate, smoothing,
                                                                                 sums, noise power
Gain solver                        ``bru_solver``                        4,886   Complex gain and blend weight
Blend and output                   ``bru_blend``, ``bru_out``            7,614   Gain correction, weighted mix, output FIFO
=================================  ====================================  ======  ==================================================

SRAMs, clock gates and the reset synchronizer are instantiated through
wrappers (``bru_sram_64x64``, ``bru_sram_256x64``, ``bru_sram_256x32``,
``bru_clock_gate`` on ``sg13g2_slgcp_1``, ``bru_reset_sync``).

2. Number formats
=================

All arithmetic is two's complement unless a value is marked unsigned, and
``>>>`` is an arithmetic right shift. Scaling uses the three operators below.
Complex values are scaled and saturated per part, and a stored complex word is
``{Q[15:0], I[15:0]}``.

==============  ==========================================================
Operator        Definition
==============  ==========================================================
``rnd(v, s)``   ``(v + 2^(s-1)) >>> s`` for s > 0, and v for s = 0
                (round half up)
``sat_n(v)``    v clamped to [-2^(n-1), 2^(n-1) - 1]
``usat_n(v)``   v clamped to [0, 2^n - 1]
==============  ==========================================================

3. Operation
============

3.1 PRI sequence
----------------

A merged PRI (``range_mode`` = 0) is a short sweep followed by a long sweep.
The short sweep is compressed into the short sweep RAM. During the long sweep
each long bin is written into the delay RAM, and each gate of the overlap
window [``ov_start``, ``ov_end``] updates the statistics. When gate ``ov_end``
is done the solver runs. The output stage then reads short bin b and long bin b
for b = 0 to ``n_bins`` - 1, one bin a slot, and sends the blended bins followed
by the PRI's status word.

A short-only PRI (``range_mode`` = 1) is a short sweep alone, for the short
range scales. Each bin is sent with unit gain once it has been written to the
short sweep RAM. Lanes, overlap statistics and solver stay stopped, and only
the noise power of the sweep is measured.

A PRI starts with the first beat of its short sweep, and at that beat the input
side takes the shadow registers (section 5). Each sweep opens with its noise
gates, sampled while the transmitter is blanked, and then carries the signal
samples that its bins need. The sweep framing is given in the interface
specification, section 3.2.

The output stage serves PRIs in the order they started. When it starts a PRI
it latches that PRI's ``range_mode``, ``n_bins``, window, ``out_shift``, G and
w, and keeps them until the status word, so settings taken by a later PRI never
reach a PRI that is being sent. Bin b is read only after it has been written to
every RAM that it needs.

3.2 Short-pulse compressor
--------------------------

The signal samples x[0], x[1], ... of a short sweep pass a complex boxcar of
B = ``short_len`` samples (1 to 4). Short bin g, for g = 0 to ``n_bins`` - 1,
is the boxcar output after sample g + B - 1, so a short sweep carries
``n_bins`` + B - 1 signal samples::

    S[g] = sat_16(rnd(x[g] + x[g+1] + ... + x[g+B-1], short_shift))

The sum of four 14-bit samples fits 16 bits, and ``short_shift`` is 0 to 3.
Bin g is aligned on its first sample, so a point target lands in the same bin
of both sweeps. S[g] is written at address g of the short sweep
RAM.

3.3 Long-pulse compressor
-------------------------

The taps h[k], k = 0 to 28·\ ``LANES`` - 1, have 10-bit signed I and Q parts.
Lane l holds taps 28l to 28l + 27 and a window of the samples x[n-28l] to
x[n-28l-27]. The filter runs at full precision::

    y[n]   = sum over k of h[k]·x[n-k]
    Re     = hI·xI - hQ·xQ
    Im     = hI·xQ + hQ·xI
    L[g]   = sat_16(rnd(y[g + 28·LANES - 1], long_shift))

``long_shift`` is 0 to 31. A long sweep carries ``n_bins`` + 28·\ ``LANES`` - 1
signal samples. Bin 0 uses x[0] to x[28·\ ``LANES`` - 1] only, so the window
contents from before the sweep do not reach a bin. L[g] is written at
address g of the delay RAM.

In cycle k of a slot each lane reads coefficient word ``bank``·32 + k, whose
20-bit field l holds tap 28l + k. Each lane has one complex multiply-accumulate,
radix-4 Booth recoded on the coefficient, with ac - bd formed as a
multiply-subtract in one compressor tree and ad + bc in another (An
Implementation of Low Power MAC using Improvement of Multiply/Subtract
Operation Method and PTL Circuit Design Methodology, section II). Each lane's
accumulators keep 29 bits, which is exact for the 28 taps of a slot, and the
lane sum keeps 32 bits. At the end of the slot the lane
sums are added in a registered tree, shifted, rounded and saturated.

``long_shift`` and the coefficient bank are taken at PRI start but applied
from the start of that PRI's long sweep. The last bins of the previous long
sweep drain with the settings of their PRI.

3.4 Overlap statistics
----------------------

For each gate g of the window of a merged PRI, the statistics unit reads S[g]
and entry g of the statistics RAM and forms the cross-product and short power
on one complex multiplier::

    XI = LI·SI + LQ·SQ           (33 bits)
    XQ = LQ·SI - LI·SQ           (33 bits)
    P  = SI^2 + SQ^2             (32 bits, unsigned)
    vX = sat_22(rnd(X, stats_shift))   per part
    vP = usat_20(rnd(P, stats_shift))

``stats_shift`` is 0 to 15. Each of the three fields is then smoothed across
PRIs with k = ``smooth_k`` (0 to 7)::

    M_new = M + rnd(v - M, k)

The step rounds half up, because a truncated step leaves the stored values
biased low (by 7.5 units at k = 4) and turns the gain on weak clutter. The new
entry is written back as [21:0] XI, [43:22] XQ, [63:44] P, and the sums over
the window of the new entries are kept as ΣX (30 bits signed per part) and ΣP
(28 bits unsigned).

A flag ``fresh`` is set by reset and whenever a PRI start takes a new value of
``ov_start``, ``ov_end``, ``n_bins``, ``short_len``, ``short_shift``,
``long_shift``, ``stats_shift`` or the active coefficient bank, whether the PRI
is merged or short-only. The first merged PRI that runs its gates with
``fresh`` set writes M_new = v at every gate without using the old entry, and
its status word shows STATS_INIT. The flag clears when that PRI has processed
gate ``ov_end``. A PRI abandoned before that leaves it set. No entry is
therefore read before it is written.

3.5 Noise power
---------------

The noise power of a sweep is the mean power of its noise gates, taken from
the raw 14-bit input samples. At most 256 gates count::

    N      = min(floor(sum of (xI^2 + xQ^2) / count), 65535)
    sigmaS = (N_S · noise_gain_s) >> 8      (24 bits)
    sigmaL = (N_L · noise_gain_l) >> 8      (24 bits)

The noise gains are unsigned Q8.8. A sweep without noise gates keeps the
previous N and sets NOISE_MISS. N_S and N_L reset to 0.

3.6 Gain solver
---------------

Once per merged PRI, after gate ``ov_end``, the solver computes the complex
gain G (Q2.14) of long against short and the short-pulse weight w (unsigned
Q0.16). When ΣP = 0 it keeps the previous G and w and sets SP_ZERO. Otherwise::

    G_part = 32767                    if |ΣX_part| >= 2·ΣP and ΣX_part > 0
    G_part = -32768                   if |ΣX_part| >= 2·ΣP and ΣX_part < 0
    G_part = sign · floor(|ΣX_part| · 2^14 / ΣP)     otherwise
    mag    = (GI^2 + GQ^2) >> 14                     (18 bits, unsigned)
    t      = min((mag · sigmaS) >> 14, 2^28 - 1)
    den    = sigmaL + t
    w      = 0xFFFF                                  if den = 0
    w      = min(floor(sigmaL · 2^16 / den), 0xFFFF) otherwise

The range check before each division replaces a quotient that would wrap.
The dividers produce one quotient bit a cycle. G_I and G_Q are divided in
parallel, then the squared magnitude of G and the noise term share one
multiplier, and the weight division follows. The solver is done at most 64 cycles after it starts. G and
w reset to (16384, 0) and 0x8000.

3.7 Blend
---------

For each bin b of a merged PRI, with the settings latched by the output
stage, the blend unit forms S' = G·S[b] on one complex multiplier and selects
by region::

    S'I = GI·SI - GQ·SQ
    S'Q = GI·SQ + GQ·SI
    b < ov_start            out = sat_16(rnd(S', 14 + out_shift))
    ov_start <= b <= ov_end out = sat_16(rnd(w·S' + (65536 - w)·L[b]·2^14,
                                             30 + out_shift))
    b > ov_end              out = sat_16(rnd(L[b], out_shift))

A short-only PRI sends out = sat_16(rnd(S[b], ``out_shift``)), and
``out_shift`` is 0 to 7. The mix is formed at full precision and rounded once.

4. Memories and slot schedule
=============================

4.1 Memories
------------

The four memories are single-port IHP macros, listed below. Each read is
registered in a capture flip-flop at the macro pins with no logic between, and
the capture register has its own clock gate, opened in the cycle after a read.
The wrappers tie ``A_DLY`` to 1, tie the BIST port off and hold ``A_MEN`` low
while ``scan_en_i`` is high.

===============  ===================================  =========  ===================================  ===========================
Memory           Macro                                Words x    Address and contents                 Accesses per slot
                                                      bits
===============  ===================================  =========  ===================================  ===========================
Coefficient RAM  ``RM_IHPSG13_1P_64x64_c2_bm_bist``   64 x 64    bank·32 + k, taps k of every lane    28 reads in a long sweep,
                                                                 in 20-bit fields                     parser access otherwise
Statistics RAM   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  256 x 64   gate g: XI, XQ, P                    1 read, 1 write
Short sweep RAM  ``RM_IHPSG13_1P_256x32_c2_bm_bist``  256 x 32   bin g: S[g]                          1 write, up to 2 reads
Delay RAM        ``RM_IHPSG13_1P_256x32_c2_bm_bist``  256 x 32   bin g: L[g]                          1 write, 1 read
===============  ===================================  =========  ===================================  ===========================

In coefficient word ``bank``·32 + k, bits [20l+9:20l] hold hI and bits
[20l+19:20l+10] hold hQ of tap 28l + k. Words 28 to 31 and 60 to 63 are unused.
With ``LANES`` = 4 lane 3 reads the same address of a second 64 x 64 macro.

4.2 Slot schedule
-----------------

The slot counter ``phase`` counts 0 to 27, one frame of 28 cycles. It leaves 0
only when a slot starts, when a long bin is due in the next frame, or while
the output stage has bins to read, and otherwise stays at 0 with its clock
gated. A slot starts at phase 0. Every sample beat takes one slot, noise
gates and padding included. A dropped beat also waits for phase 0 and takes a
frame of 28 cycles, with no slot event in it. A beat dropped during padding
takes the padding slot rather than a frame of its own. A sample accepted while
the counter is stopped starts a slot in the next cycle, and one accepted while
it runs waits for the next phase 0.

Each SRAM access and unit event has a fixed phase, listed in the table below.
Phases above 27 fall in the next frame.

======  ==============================================================  ==========================
Phase   Event                                                           Unit or memory
======  ==============================================================  ==========================
0       Slot start: sample, or zero for padding, to the short and long  Parser, registers
        compressors. A PRI start takes the shadow set
1       Noise sum cleared on the first beat of a sweep                  Statistics
2       Noise gate added                                                Statistics
3       Noise mean started on the first signal or padding sample        Statistics
4       Read of S[g] and of statistics entry g, for window gate g of    Short RAM, statistics RAM
        the previous long slot
8       Long bin L[g] of the previous long slot written, and gate g     Delay RAM, statistics
        passed to the statistics
14      Statistics entry g written                                      Statistics RAM
16      Sums after the last gate, solver started                        Solver
X       Output read of bin b: S[b], and L[b] for a merged PRI           Short RAM, delay RAM
X + 2   Read words passed to the blend unit                             Blend
X + 10  Blended word into the output FIFO                               Output stage
X + 11  Status word into the output FIFO, after the last bin            Output stage
27      Short bin S[g] written, g = i - B + 1 for signal sample i >= B  Short RAM
        - 1
======  ==============================================================  ==========================

The output stage picks the read phase X when it starts a PRI and keeps it
until the status word. X is the phase at the start plus 2 when that lies in 9
to 25, and 9 otherwise, so X avoids phases 4, 8 and 27. Bin b is read at the
first phase X that comes at least two cycles after the last RAM write that it
needs. A PRI's status word is due once, at phase X + 11 of the frame of its
last bin, and the output stage starts the next PRI only after that, so one
status word is due at a time. All accesses are issued from flip-flops that are
set one cycle earlier.

The accesses of each memory in a frame are listed below.

================  ============================================================
Memory            Accesses in a frame
================  ============================================================
Short sweep RAM   Read at 4 (statistics), read at X (output), write at 27
Delay RAM         Write at 8, read at X (output)
Statistics RAM    Read of entry g at 4, write of entry g at 14
Coefficient RAM   Read of word bank·32 + k at phase k of every long slot
================  ============================================================

The statistics RAM reads entry g before it writes it, and both reads of the
short sweep RAM come before its write. The delay RAM write comes before the
output read, which then returns the new bin when both address the same bin of
one PRI. A write does not overwrite a bin that is still to be read, because the next
PRI's long sweep writes its first bin at least ``n_bins`` + B - 1 +
28·\ ``LANES`` frames after that PRI starts, and at that start the output
stage has at most the new PRI's ``n_bins`` bins of the previous PRI left to
read (section 4.3). The parser uses the coefficient RAM only outside the
refusal window, so it does not meet a lane read.

4.3 RAM order
-------------

The output of a merged PRI starts at most 12 slots after gate ``ov_end``
(320 cycles), so it lags the long sweep by at most ``ov_end`` + 1 + 12 = 236
bins, fewer than the 256 entries of the delay RAM. The rule
``ov_end`` <= ``n_bins`` - 33 leaves at least 32 slots between gate ``ov_end``
and the next PRI's first short bin, more than those 12, so a short RAM entry is
read before the next short sweep overwrites it.

Two cases would still let a short sweep overtake the output stage: a PRI
whose output has not started yet, and a PRI being sent with a larger
``n_bins`` than the new one. A short-only PRI is queued for output at its
start, and a merged PRI when its solver is done. The first beat of a new short
sweep is held in the input register (``s_axis_tready_o`` low) while the output
stage has a PRI queued that it has not started, or is sending a PRI whose
``n_bins`` is larger than the new PRI's. The new PRI's ``n_bins`` is the shadow
value if the shadow set passes the rules, and the working value otherwise. No
data is lost, and the new PRI's output cannot be delayed behind an earlier one
beyond the latency bound.

The RAM reads keep their slot schedule whatever the detector does, and a bin
that finds four bins queued in the output FIFO is dropped and counted. A
status word that finds the FIFO's five places taken is lost, and the next
status word that enters the FIFO carries STATUS_LOST and clears it. Because
one status word is due at a time (section 4.2), a loss and an entry never fall
in the same cycle. The RTL asserts the read-before-write order on every address
of the short sweep and delay RAMs, and that no statistics RAM read returns an
unknown value.

5. Configuration
================

Configuration packets arrive on the input stream between sample beats, and
``s_axis_tready_o`` is never held low for them. Register writes go to shadow
registers. At every PRI start the input side checks the shadow set against the
rules below and takes the whole set if it passes.

* 64 <= ``n_bins`` <= 256.
* When the shadow ``range_mode`` is 0, 32 <= ``ov_start`` <= ``ov_end`` <=
  ``n_bins`` - 33 (223 at 256 bins).

A set that fails is refused as a whole, the previous working set is kept
(its ``range_mode`` included) and the PRI's status word shows CFG_REJECT. The
shadow registers keep the bad values, so every following PRI start is refused
too until they are corrected.

Coefficient writes and reads address the bank that is not active. A write of
``CTRL.coef_bank`` swaps the banks at the next PRI start, and the long
compressor uses the new bank from that PRI's long sweep. The coefficient RAM is
read in each cycle of a long sweep, so coefficient beats that arrive during a
long sweep or its drain are refused (the window is given in the interface
specification). The register map, the packet format and the reply words are
also given there.

6. Errors and special cases
===========================

No fault stops the block, and most are recorded in the status word of the
PRI they belong to. The outcomes are listed in the following table.

===================================  ==========================================================  ============
Condition                            Outcome                                                     Flag
===================================  ==========================================================  ============
Shadow set breaks a rule             Set refused at PRI start, working set kept                  CFG_REJECT
Coefficient beat in a long sweep     Write discarded, read word answered 0x8000_0001             COEF_REFUSED
Configuration data beat while no     Beat dropped                                                CFG_DROP
write packet is open
Read header while a reply is         Header dropped, no reply                                    READ_DROP
pending
Bin finds four bins queued           Bin dropped and counted in status bits [7:0]                (count)
Status word finds five words         Status word lost (a stall past one PRI's status word and    STATUS_LOST
queued                               all bins of the next)                                       (next status
                                                                                                 word)
ΣP = 0                               Previous G and w kept                                       SP_ZERO
Weight denominator 0                 w = 0xFFFF                                                  none
Sweep without noise gates            Previous noise power kept                                   NOISE_MISS
Sweep ends (``tlast``) before its    Padded with zero samples, one a slot. A sweep start waits   LEN_ERR
count                                in the input register until the padding ends, and a beat
                                     without a sweep start is dropped in the next padding slot.
Sweep count reached before           Further sample beats without a sweep start dropped, up to   LEN_ERR
``tlast``                            and including ``tlast`` or up to the next sweep start.
                                     LEN_ERR is set when the last expected sample has no
                                     ``tlast``, whether or not more beats follow, and the beats
                                     dropped after it set no flag.
Sweep start inside an open sweep     Open sweep padded first, then the new sweep starts          LEN_ERR
Sample beat outside any sweep        Beat dropped                                                none
(no sweep start)
Short sweep while a merged PRI       Waiting PRI abandoned, and it sends nothing                 PRI_DROP
waits for its long sweep                                                                         (new PRI)
Long sweep with no PRI waiting       Whole sweep dropped, and never padded                       PRI_DROP
                                                                                                 (next PRI)
===================================  ==========================================================  ============

7. Reset
========

``rst_ni`` is asserted asynchronously and released through a two-stage
synchronizer (``bru_reset_sync``), whose two outputs are listed below.

=================  ========================================  ==============================================
Output             Asserted and released                     Resets
=================  ========================================  ==============================================
``rst_no``         Asserted with ``rst_ni``, released at     The registers behind ``s_axis_tready_o`` and
                   the second rising edge of ``clk_i``       ``m_axis_tvalid_o``, so no port accepts or
                   after ``rst_ni`` rises                    offers a transfer in reset
``rst_edge_no``    At the rising edge after ``rst_no``, in   Every other register. It also opens the clock
                   both directions                           gates and holds the SRAM enables low
=================  ========================================  ==============================================

The internal state is therefore cleared at the first rising edge after
``rst_ni`` falls, so every SRAM pin changes only at a rising edge of
``clk_i`` and a coefficient write or a long sweep's read in progress ends at
that edge as it would without the reset. In test mode (``test_mode_i`` = 1)
both outputs are ``rst_ni``. The testbench places resets 300 ps before and
0.8 ns after a rising edge, in coefficient writes and in a long sweep
(section 15).

A reset returns every control and configuration register, shadow and working,
to its reset value, sets the active coefficient bank to 0, sets G, w and the
noise powers to their reset values, restarts the PRI sequence number at 0,
clears STATUS_LOST and sets ``fresh``. PRIs in progress and words not yet sent
are lost, including an open packet and a pending reply. SRAM contents, the
coefficient taps among them, are not changed, and the statistics RAM is
treated as unwritten. The block has one clock domain, so a reset always covers the whole
block.

8. Throughput and latency
=========================

With samples offered back to back the block accepts one sample every 28
cycles, and it sends one bin every 28 cycles while ``m_axis_tready_i`` is high.

The calibration latency runs from the cycle in which the long sample that
completes gate ``ov_end`` is accepted (signal sample ``ov_end`` +
28·\ ``LANES`` - 1 of the sweep, counted from 0) to the first cycle with
``m_axis_tvalid_o`` high for bin 0. The requirement is 320 cycles. The plan's
budget and the count of the schedule of section 4.2 are compared in the table
below, and the testbench reports the figure as
``FIGURE calibration_latency_cycles``.

==============================================  ======  ========
Step                                            Plan    Schedule
==============================================  ======  ========
Sample waits for phase 0                        2       27
Long compressor, slot start to bin              33      36
Statistics of the last gate, sums               8       8
Solver (gain divisions, noise terms, weight)    46      42
Output start, wait for the read phase X         0       7
Bin 0 read, blend, FIFO and port register       8       12
Total                                           97      132
==============================================  ======  ========

The schedule column holds the counts of the workload run, with samples
offered back to back. Each of the two waits can reach 28 cycles, and the solver
is bounded at 64, which gives a worst case of 176 cycles.

9. Power
========

The idle target (no sweeps) is 15% of full-load standard-cell power and the
short-only target 40%. Full load is small, because half of all flip-flops are
window words that clock once a slot, so each free-running flip-flop counts
against the idle ratio. Clocks are therefore gated at two levels.

* Each lane, the statistics unit, the solver and the blend datapath have a
  unit clock gate driven by the sequencer.
* Each window word, each configuration register group, each SRAM capture
  register, the input register, the short compressor and the output stage
  have their own gate, opened only for a beat, a sample or a word.
* The slot counter stops between sweeps. At idle no more than about 100
  flip-flops see the clock, and the synthesized netlist is checked for
  flip-flops with no gate on their clock.

The complex multipliers of the statistics and blend units work a few cycles in
28. Their operands are registers loaded only in those cycles, so the multiplier
inputs hold still between uses (A Low Power Realization by Eliminating
Glitch-Propagation in an ALU with P/G blocks, section III). SRAMs are enabled
only for an access.

Power is taken from three testbench runs on the final netlist, each under
50,000 cycles, with sweeps shortened through ``n_bins``. The full-load run
(``test=workload``) sends merged PRIs at ``n_bins`` = 128 with the window
[32, 95], the short-only run (``test=short_only``) sends short-only PRIs, and
the idle run (``test=idle``) makes register accesses without sweeps.

10. Clock, reset and test
=========================

The clock enters at the middle of the left edge. Its tree has three parts: a
root tree of ``sg13g2_buf_8`` from ``clk_i`` to the 160 clock gates, a
subtree below each gate, and one branch of its own for the seven flip-flops
without a gate (the three flip-flops of the reset synchronizer and the four
SRAM read flags). Each clock gate is placed at the centroid of its
flip-flops, so its subtree is short and the root tree ends at evenly spread
points. A leaf buffer takes at most eight sinks.

The subtrees are one to four buffers deep. They are balanced below their
gates: a branch that arrives early gets a buffer at its loads and delay
cells in front of it, until the mean arrival of its flip-flops at the slow
corner lies within 0.06 ns of the latest branch. That delay stops with its
gate, so at idle only the root tree and the ungated branch toggle. The root
tree carries no delay buffers, because the tree builder's balancing buffers
there drew about 1 mW at idle in the first routed run and broke the idle
power target.

The skew budget over all flip-flops, latest minus earliest clock arrival, is
listed below for each corner. It is the sum of the balance tolerance on both
sides (0.12 ns), the spread inside a subtree as built (0.10 ns), and the
change from the placement estimate on which the tree is balanced to the
extracted parasitics (0.15 ns), at the slow corner. At the other corners it
scales with the tree's insertion delay, which is 0.64 of the slow figure at
typical and 0.44 at fast, rounded down. The SRAM clock pins are not part of
it.

========  ==========  ===================
Corner    Budget      Share of the period
========  ==========  ===================
Slow      0.37 ns     5.2%
Typical   0.23 ns     3.2%
Fast      0.16 ns     2.2%
========  ==========  ===================

The SRAM clock pins are tapped about 0.5 ns ahead of the flip-flops' mean
arrival, and each SRAM capture flip-flop is placed beside its ``A_DOUT`` pin.
The early tap helps the read path and the macros' input hold, which at the
slow corner is about 0.96 ns on ``A_DIN`` and 0.76 ns on ``A_ADDR`` against
0.26 ns of flip-flop clock-to-output. A tap that is still early on the root
tree gets a buffer at the macro pin and delay cells in front of it.

The block has two modes on the same clock pin, listed below.

=========  ==========  =========  ===============  =================
Mode       Frequency   Period     ``scan_en_i``    ``test_mode_i``
=========  ==========  =========  ===============  =================
``func``   140 MHz     7.142 ns   0                0
``shift``  25 MHz      40 ns      1                1
=========  ==========  =========  ===============  =================

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``) on one of eight
chains of 628 or 629 (run 27), stitched by location after placement, except
the spare flip-flops of section 14. Clock gates take ``scan_en_i``
on their test enable. The scan ports exist in the RTL with ``scan_out_o`` tied
low.

11. Floorplan
=============

11.1 Outline
------------

The die is an L. Its bounding box is W by H with W = 1.5·H, and the upper
right corner, 0.4·W by 0.45·H, is cut out for the waveform generator, so the L
covers 0.82 of the box. The core is the die inset by a margin m = 15 um on
every edge, and its area is::

    A_core = (W - 2m)(H - 2m) - 0.18·W·H = 1.23·H^2 - 5·m·H + 4·m^2

Utilization is standard cells and macros over the L-shaped core. The starting
utilization of 53% is taken from the synthesized netlist with every flip-flop
counted as a scan flip-flop, before placement buffers, clock tree and repair,
which add another 7 to 10 points. H is the positive root of
A_core = area / 0.53.

The table below gives the plan's estimate from its cell mix beside the
figures of the first synthesis at ``LANES`` = 2 (``make outline``, which runs
``scripts/outline.py`` on the synthesized netlist). The outline is fixed from
the synthesized figures and frozen with the RTL (``flow/settings.tcl``).

============================================  ==============  ====================
Item                                          Plan estimate   Synthesized netlist
============================================  ==============  ====================
Scan flip-flops at 63.5 um^2                  304,800 um^2    318,536 um^2 (5,016)
Other logic cells                             242,550 um^2    301,547 um^2 (32,300)
Macros (50,489 + 93,181 + 2 x 49,488 um^2)    242,647 um^2    242,647 um^2
Cells and macros                              790,000 um^2    862,729 um^2
L-shaped core at 53%                          1,490,600 um^2  1,627,791 um^2
H (m = 15 um)                                 1,131 um        1,181 um
Die bounding box W x H                        1,697 x 1,131   1,771.5 x 1,181 um
Notch                                         679 x 509 um    708.6 x 531.45 um
Left arm, core width (0.6·W - 2m)             988 um          1,033 um
Right arm, core height (0.55·H - 2m)          592 um          620 um
============================================  ==============  ====================

Synthesis buffers (2,214 cells) are left out of the area, since placement
removes them and buffers again.

11.2 Placement
--------------

The floorplan follows the data flow from the input on the left edge to the
output on the bottom edge. The places of the macros and units are listed
below, the lanes as the placer stacks them in run 27. In orientation R0 a
macro's pins face down, and in MX they face up.

================================  ==================================================================
Place                             Contents
================================  ==================================================================
Top edge of the left arm          Coefficient RAM, R0, pins down into the lanes
Upper left arm                    Lane 1 under the coefficient RAM and lane 0 below it, as the placer
                                  stacks them, lane sum at their right
Left edge, middle                 Input pins, parser, sequencer, registers, short compressor
Bottom of the left arm            Statistics RAM, MX, flush with the bottom edge, statistics unit
                                  and solver above it
Right arm, under the notch        Delay RAM, R0, flush with the notch edge
Right arm, bottom right           Short sweep RAM, MX, flush with the bottom and right edges, blend
                                  and output stage between the two RAMs
Bottom edge, between the          Output pins
statistics and short sweep RAMs
================================  ==================================================================

The 784 um wide coefficient and statistics RAMs fit the left arm, which is
1,033 um wide inside the core. The two 417 um wide RAMs of the right arm stack
in its 620 um of core height with room for the blend and output stage between
them. Macros have halos of at least 20 um and
channels of at least 40 um.

The sweep input, ``clk_i``, ``rst_ni``, ``test_mode_i``, ``scan_en_i`` and the
scan inputs are on the left edge, and the output stream and scan outputs on
the bottom edge. No pin is on the notch edges, and no cell, wire or power
shape lies in the notch.

11.3 Layers and power grid
--------------------------

Signals are routed on Metal1 to Metal5. The grid has Metal1 rails, Metal5
horizontal straps over the SRAMs, which cross their Metal4 supply pins, and
TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 is left
to the chip.

The plan also drew Metal5 straps over the standard cells. They run parallel to
the Metal1 rails, so they cannot join them, and they blocked the via stacks from
the rails to TopMetal1 (PDN-0179 in the first grid run). They are therefore
drawn over the SRAMs only, and the rails reach TopMetal1 directly. Static IR drop must stay within 3% on VDD and on VSS, and DC
electromigration within the current limits of the technology LEF.

12. Timing budgets
==================

Setup is met at the slow corner (1.08 V, 125 C) with 5% OCV and 210 ps of
setup uncertainty, and hold at the slow and fast corners with 50 ps. The input
delay is 2.9 ns and the output delay 3.6 ns. ``m_axis_tready_i`` comes from the
detector across the die, so its input delay is 3.6 ns, as for the output
stream. The budgets that shape the design are derived in the table below.

========================  ================================================  =================================
Path                      Derivation                                        Consequence
========================  ================================================  =================================
SRAM read                 7.142 - 0.210 - 5.40 = 1.53 ns after the access   Capture flip-flop at the macro
                          time (5.15 ns slow, 5.4 ns derated), less about   pins, no logic between
                          0.2 ns setup, leaves about 1.3 ns for the wire
Input port                7.142 - 0.210 - 2.9 = 4.0 ns                      Registered at the left edge
``m_axis_tready_i``       7.142 - 0.210 - 3.6 = 3.3 ns                      Not registered (see below)
Output port               7.142 - 0.210 - 3.6 = 3.3 ns                      Registered at the bottom edge
Booth MAC                 A 29-bit carry-propagate add takes most of a      Two stages: partial products and
                          clock on its own                                  compressor tree, then add and
                                                                            accumulate
Window read               28:1 multiplexer                                  Registered before the multiplier
Lane sum to RAMs          Long wire past the inner corner                   Registered at both ends
Divider                   One quotient bit a cycle                          Serial, inside the latency budget
========================  ================================================  =================================

``m_axis_tready_i`` is not registered at its pin. In the output stage it
drives ``port_free``, and through it the FIFO pop, the enables of the port and
valid clock gates and ``reply_take_o`` into the parser's reply FIFO, so its
3.3 ns must cover that logic and the setup of those registers and clock gates.
In run 27 its worst path at the slow corner with maximum RC keeps +0.254 ns
at ``bru`` (to ``m_axis_tdata_o``), +0.394 ns at ``bru_l3`` (to the port
clock gate's enable) and +0.396 ns at ``bru_l4`` (to the parser's
``fifo_count``).

The SRAM models at the fast corner are characterized at -55 C, and they are
used with the standard cells at -40 C. Placed timing at the slow corner, with
scan flip-flops, clock gates, OCV and uncertainty, must be within about 5% of
the period before routing is tried. Multicycle paths are avoided.

13. Sizing
==========

The first trial run counts cells after synthesis and after placement
(placement buffers and ties included, tap and fill cells excluded). From the
count per lane, about 3,600 cells, the placed count is estimated for
``LANES`` = 2, 3 and 4, and ``LANES`` takes the value whose placed count is
nearest 31,000. ``LANES`` = 4 adds a second coefficient RAM, which has no room
beside the first in the left arm and does not fit the right arm in either
orientation. If 4 is chosen, the floorplan is redrawn before placement.

The first trial at ``LANES`` = 3 synthesized 43,455 cells (5,728 a lane) and
placed 49,309, so a lane costs about 6,500 placed cells against the plan's
3,600. The placed count is then about 42,800 at 2, 49,300 at 3 and 55,800 at
4, and ``LANES`` is 2. The record of that run gives the figures.
Placement adds fanout buffers, because a net is limited to a fanout of 8,
and clock tree, repair and hold buffers add about 15 to 20% of the cell area.
The cell ceiling of the sign-off limits is 62,000. The sizing of the
three-lane derivative ``bru_l3`` is given in section 16.2, and that of the
four-lane derivative ``bru_l4`` in section 17.2.

14. Spare cells and engineering changes
=======================================

14.1 Spare cells
----------------

The layout holds 27 clusters of spare cells, so that a later fix can be made
in the metal layers alone. The last stage of the flow (``flow/spares.tcl``)
places them on the repaired routed layout with every other cell locked and
routes their tie nets. The clusters lie on a lattice of 8 columns by 6 rows
over the core, 217.6 um by 191.5 um apart in run 27 (its core is 1,740.96 by
1,149.12 um on the placement grid), with the first point half a pitch in from
the core's lower left corner. A lattice point in the notch, off the rows or
within 30 um of a macro (its 20 um halo and 10 um more) gets no cluster.
Legalization places each cell on the nearest free sites, so the cells of a
cluster, tie cells included, span about 37 by 38 um around its point in run
27, and at most 67.2 um in x and 71.8 um in y. The clusters are numbered from
the bottom row up and from left to right within a row, and their flip-flops
are placed as listed below (``build/bru/spares/spares.txt`` of run 27).

=======  ===================  =======  ===================  =======  ===================
Cluster  Flip-flop (x, y) um  Cluster  Flip-flop (x, y) um  Cluster  Flip-flop (x, y) um
=======  ===================  =======  ===================  =======  ===================
00       939.8, 113.4         09       1,649.8, 275.9       18       530.4, 631.3
01       1,212.5, 109.6       10       124.3, 491.4         19       777.1, 684.2
02       140.6, 302.4         11       343.7, 521.6         20       994.6, 695.5
03       341.8, 279.7         12       559.2, 483.8         21       124.3, 861.8
04       564.5, 298.6         13       736.3, 483.8         22       352.8, 877.0
05       775.7, 298.6         14       995.5, 514.1         23       541.9, 865.6
06       994.6, 313.7         15       1,221.6, 483.8       24       800.6, 884.5
07       1,209.1, 310.0       16       125.8, 684.2         25       1,012.8, 861.8
08       1,427.5, 260.8       17       346.6, 699.3         26       994.6, 1,069.7
=======  ===================  =======  ===================  =======  ===================

Each cluster holds the cells below, 432 gates and flip-flops in all, about
1% of the 44,552 standard cells that the layout of run 27 holds without
fill. Every cell is named
``spare_NN_KIND``, where NN is the cluster number and KIND is given in the
table.

===================  ====================  ==================================================
Kind                 Cell                  Use
===================  ====================  ==================================================
inv_a to inv_c       ``sg13g2_inv_1``      Inversion
nand2_a to nand2_c   ``sg13g2_nand2_1``    Two-input logic
nor2_a to nor2_c     ``sg13g2_nor2_1``     Two-input logic
mux2_a, mux2_b       ``sg13g2_mux2_1``     Select
a21oi                ``sg13g2_a21oi_1``    AND-OR-invert
o21ai                ``sg13g2_o21ai_1``    OR-AND-invert
buf_a, buf_b         ``sg13g2_buf_4``      Drive for a long net or a fanout
flop                 ``sg13g2_sdfrbpq_1``  Register, the scan flip-flop of the block
===================  ====================  ==================================================

Every input of a spare cell, the flip-flop's ``CLK``, ``SCE``, ``SCD`` and
``RESET_B`` included, is tied low by a tie cell of its own, an
``sg13g2_tielo`` named ``spare_NN_KIND_tie`` driving the net
``spare_NN_KIND_low``. A change that uses one spare cell then touches no
other spare's net. No output is connected. The spare cells and their tie
cells are marked dont_touch, so that no repair step sizes, moves or removes
them. A spare flip-flop is held in reset and is on no scan chain.

14.2 Metal-only changes
-----------------------

A metal-only fix connects spare cells to the logic in the metal and via
layers, with every cell of the base layers left where it is. It is written
by hand in ``eco/LEVEL.tcl`` as a list of pins and the nets they join, and
the patch stage of the Makefile of commit c8f7658 (``make patch``) applies
it to a released routed database. That stage is not part of the current
build. For each spare
cell used, its inputs are taken off its tie net and joined to the logic's
nets, and its output is joined to the loads that it must drive, each load
naming the net it leaves. A net that loses a pin, and every new net, is
routed again whole. A net that only gains pins keeps its wires and gets a
branch from its nearest old pin. These nets are routed on Metal2 and Metal3
with every other wire near the patch held as fixed shapes, and a held net
that the router cannot pass is released and routed again below Metal4 in a
further round. A spare flip-flop also needs a clock, taken from the nearest
leaf net of the clock tree that its function needs, and ``RESET_B`` joined to
a leaf of the block's reset net. It is left off the scan chains unless the
fix puts it on one, and the scan shift check must then be run with the new
chain.

The layouts of run 27 are built from RTL that already holds the
coefficient-port fixes F1 and F2, so every spare cell is free at every
level, with no pin on a net other than its own tie net.

14.3 Functional changes in the base layers
------------------------------------------

A change that needs new cells, like the ``STATUS_LOST`` flag of release 1.1,
is made on the routed database of the release before it, as the ECO stage
of the Makefile of commit c8f7658 (``make eco``) did for release 1.1. The
new RTL is synthesized with the same settings, and the register, clock gate,
macro and port inputs whose function differs from the old netlist are found
by random simulation, with the registers, clock gates, macros and ports as
named leaves. The cones of those inputs are copied from the new netlist, and
a gate whose function the layout already computes is reused. Gates left
without a load are removed. Only the new cells are placed, with every other
cell locked, and only the nets whose pins changed are routed again. The
``equiv`` check of the sign-off then proves the patched layout against the
new netlist, and ``rtl`` against the RTL.

14.4 Timing ECO
---------------

Every level is closed by a timing ECO on its routed database (``make
repair``, ``flow/repair.tcl``) before its spare cells are placed. The flow's
stages time on the kit's nominal extraction, and the sign-off times the slow
corner at maximum RC and the fast corner at minimum RC (capacitance times
1.12 and 0.88). The ECO extracts the routed layout at those RC corners and
repairs what is left in four steps, listed below. Every other cell stays
locked, and only the nets that the changed cells touch are routed again.

=====================  ==================================================================
Step                   Repair
=====================  ==================================================================
Slew and capacitance   The driver of a net over its limit is made one size larger, a step
                       a round. A flip-flop keeps its size, and its net gets one
                       ``sg13g2_buf_8`` at its output, which takes every load.
Setup, slow corner     Cells are resized in place to a margin of 0.10 ns.
Clock pin              A capture flip-flop still under the margin gets the smallest cell
                       in front of its clock pin that covers the shortfall, where the
                       paths it launches and its hold leave room.
Hold, fast corner      The last buffer ahead of an endpoint under 0.03 ns is swapped for
                       the next slower one, a step a round, while setup through it keeps
                       the margin.
=====================  ==================================================================

What the ECO did in run 27 is listed below, from ``build/LEVEL/repair/resized.txt``
and the ``repair:`` lines of ``build/LEVEL/repair/log.txt``. The slacks are
the worst at the RC corners before the ECO and on the repaired layout
(``build/LEVEL/repair/after_log.txt``).

======================  =======================  =======================  =======================
Item                    ``bru``                  ``bru_l3``               ``bru_l4``
======================  =======================  =======================  =======================
Setup at slow, before   -0.030 ns                +0.280 ns                -0.118 ns
Setup at slow, after    +0.238 ns                +0.282 ns                +0.063 ns
Hold at fast, before    -0.010 ns                +0.030 ns                +0.054 ns
Hold at fast, after     +0.010 ns                +0.030 ns                +0.010 ns
Slew and capacitance    none                     ``sg13g2_buf_1`` to      ``sg13g2_buf_8`` after
                                                 ``buf_2`` at the delay   three flip-flops
                                                 RAM's ``A_DIN[21]``      (``u_stats/new_xq[9]``,
                                                                          ``new_xq[10]``,
                                                                          ``u_parser/beat_data[16]``)
Setup resizing          ``sg13g2_nor2_1`` to     none                     ``sg13g2_buf_2`` to
                        ``nor2_2`` in the                                 ``buf_8`` on lane 3's
                        solver                                            RAM inputs
Clock pin               none                     none                     none
Hold swaps              four buffers on the      none                     none
                        coefficient RAM's
                        ``A_DIN[2]``, ``[5]``,
                        ``[6]`` and ``[11]``
Cells changed           5                        1                        4
Nets routed again       11                       2                        8
======================  =======================  =======================  =======================

At ``bru`` the short sweep RAM's ``A_DIN[31]`` and ``A_DIN[27]`` kept 0.009
and 0.012 ns of hold at the fast corner, under the target, because no buffer
lies on their paths. At ``bru_l4`` three solver flip-flops (``term[25]`` to
``term[27]``) kept +0.074 to +0.096 ns of setup, under the margin, and got no
clock cell.

15. Verification
================

The self-checking testbench offers the stimulus of a run to the block and
compares every output word with the words that the reference model expects
for it. Both files of a run are written by ``tests/gen_cases.py``, which keeps
each run under 46,000 cycles as it estimates them, and the testbench stops a
run at 50,000 cycles. The defines ``DUT`` and ``CASES`` select the level and
its case folder. Without them the testbench runs ``bru`` on
``tests/cases``. ``bru_l3`` is run on ``tests/cases/bru_l3`` and ``bru_l4`` on
``tests/cases/bru_l4``, whose cases are written for 84 and 112 taps.

A long sweep of ``bru_l3`` carries 28 more samples (784 cycles), and the
setup of each run loads 28 more taps. To stay within the budget, the strong
clutter sweep of the statistics run of ``bru_l3`` has 24 short noise gates
instead of 40, and the run keeps the rest of its sequence, the smoothed PRI
on the widened window included. Every run ends with a register read, which
must be answered, so that a reply engine that stops answering fails the run.

At ``bru_l4`` a long sweep is 28 samples longer again, and the statistics,
coefficients and protocol runs would pass the budget (about 49,800, 48,300 and
48,900 cycles as estimated). Their cases are kept, and some of them move to
runs with room. The strong-clutter PRI of the statistics run moves to the lost
run, with 24 short noise gates as at three lanes. The coefficient accesses
after a long sweep that no PRI waits for move to the lost run (sweep ended by
``tlast``) and to the boundary run (sweep cut by the next sweep start). The
short sweeps cut by the next sweep start and the sweep of noise gates alone
move from the protocol run to the reset run, and the workload run waits 2,900
cycles instead of 3,200 before its closing gain read.

Two bench commands judge time at the ports. A hold command gives the number
of cycles for which ``s_axis_tready_o`` stays low after the next beat is
accepted, which fixes the cycle of that beat's slot start (section 4.2). A
placement command makes the next reset fall at a set time from the edge that
accepts a beat, between two clock edges.

The reset run of ``bru`` and ``bru_l3`` ends with sweep starts and with
resets between edges. Two short-only PRIs of 64 bins with ``short_len`` = 1
end at their count without ``tlast``, and the second starts one cycle ahead
of phase 0 while the first is still sent. A long sweep that no PRI waits for
is left open after 20 beats, and a short sweep start cuts it once the slot
counter has stopped. That start opens a merged PRI of 80 bins with
``short_len`` = 2, whose short sweep of one noise gate and 81 signal samples
also ends at its count, and its long sweep starts 35 cycles after the last
short slot. Each of these starts must take its slot in the cycle after its
acceptance, so ``s_axis_tready_o`` is low for one cycle exactly. A reset
0.8 ns after a rising edge then cuts the long sweep while the lanes read the
coefficient RAM. Two packets into the inactive bank are each cut by a reset
in the cycle that writes their last beat sent, 300 ps before the edge that
ends it and 0.8 ns after the edge that starts it. A read of every tap of
that bank must return each tap written before the resets. The protocol run
adds a long sweep that no PRI waits for, left open after 20 beats while the
output stage still sends a merged PRI, and a short-only PRI whose first beat
is accepted one cycle ahead of the phase 0 that ends the last dropped beat's
frame, so its slot starts at that phase 0. At ``bru_l4`` the cases of the
reset run go to the protocol run, and the case of the protocol run goes to
the statistics run with PRIs of 96 bins.

The refused write to an address without a tap goes to lane 3, tap 28 (0x17C)
at four lanes, because lane 4, tap 27 is a register address there. Both
banks are read back whole. Bank 1 is read in the coefficients run after its
lane 3 is rewritten with distinct taps, and bank 0 holds random taps in the
boundary run. The coefficients run of ``bru_l4`` then ends with a merged PRI
of 65 bins whose long sweep carries an impulse of 4096 at sample 64. With
``long_shift`` = 12 the impulse adds tap 84 + k of lane 3 exactly to bin
37 + k, past the window, so every tap of lane 3 is seen in the output.

The runs and their lengths in the testbench at the three lane counts are
listed below. The content is that of two lanes, with the moves above at four.

================  ===============================================  ==============  ==============  ==============
Run               Content                                          Cycles at       Cycles at       Cycles at
                                                                   ``LANES`` = 2   ``LANES`` = 3   ``LANES`` = 4
================  ===============================================  ==============  ==============  ==============
``workload``      Four merged PRIs at 128 bins, the full-load      39,608          42,773          45,638
                  power window
``short_only``    Eight short-only PRIs at 128 bins                30,780          30,809          30,838
``idle``          Register accesses without sweeps                 24,817          24,846          24,875
``reset``         Resets in mid-sweep, in mid-packet and in test   41,955          44,400          46,079
                  mode, with an access after each release,
                  sweep starts after sweeps ended at their count,
                  resets between clock edges
``coefficients``  Coefficient accesses in and after a long sweep,  37,495          39,904          43,806
                  a read header one cycle ahead of a long sweep
                  with no noise gates, bank change, gain on its
                  saturation edge
``settings``      Settings and bank changed while a PRI is sent    34,336          38,864          41,245
``window``        Window at the edge of its rule, widened window,  40,424          42,805          45,186
                  256 bins with a 40-slot stall
``statistics``    Reset, short-only and merged PRIs at             42,244          45,745          43,016
                  ``smooth_k`` = 4, wider window, strong clutter
``solver``        Point targets, gain beyond the Q2.14 range,      34,656          39,389          44,122
                  zero and noise-level short bins, saturation
``boundary``      Stall across a PRI boundary, boxcar lengths,     39,697          40,539          44,599
                  256 bins then 64, a coefficient read across a
                  bank-swapping PRI start
``protocol``      Packet framing faults, sweeps cut short or run   42,279          44,660          45,536
                  over, no noise gates, a start that cuts a
                  dropped sweep
``lost``          Status words lost in detector stalls             27,362          27,391          41,548
================  ===============================================  ==============  ==============  ==============

16. Derivative ``bru_l3``
=========================

16.1 Design
-----------

``bru_l3`` is the block at ``LANES`` = 3, an 84-tap long-pulse compressor for
a 16.8 us long pulse, built beside ``bru`` for a receiver that needs the
longer pulse's energy. Its function, ports, clock, modes, port budgets,
memories and targets are those of ``bru``. Its RTL is the RTL of ``bru``
under the top module ``bru_l3``, which ``scripts/derive_top.py`` writes to
``rtl/derived/bru_l3.sv`` with the module name and the default of ``LANES``
changed. Lane 2 reads bits [59:40] of the coefficient word, so the four
macros serve unchanged. A long sweep carries ``n_bins`` + 83 samples (339 at
256 bins), and the calibration latency of section 8 holds, because the lanes
work in parallel. The identification register reads 3 in its lane field.

The items that differ from ``bru`` are listed below. The cell counts are
those of the synthesized netlists of run 27, without synthesis buffers, and
the chains and clusters those of its layouts.

=======================  ===========================  ===========================
Item                     ``bru``                      ``bru_l3``
=======================  ===========================  ===========================
Taps, long pulse         56, 11.2 us                  84, 16.8 us
Die bounding box         1,771.5 x 1,181 um           1,882.5 x 1,255 um
Notch                    708.6 x 531.45 um            753 x 564.75 um
Synthesized cells        36,793                       43,156
Flip-flops               5,025                        6,077
Clock gates              160                          191
Scan chains              628 to 629                   759 to 760
Spare clusters           27                           31
=======================  ===========================  ===========================

16.2 Sizing and outline
-----------------------

The first synthesis of ``bru_l3`` held 43,207 cells without synthesis
buffers, of which 19,673 in the long-pulse compressor, so the third lane
costs 6,145 synthesized cells. The plan's estimate of 31,000 cells as placed
at three lanes is corrected from it to about 48,600, the count after
placement with repair and port buffers. The sign-off ceiling stays at 62,000.

The outline follows the rule of section 11.1 from the synthesized netlist,
as listed below, and is frozen in ``flow/bru_l3/settings.tcl``.

============================================  ====================
Item                                          Synthesized netlist
============================================  ====================
Scan flip-flops at 63.5 um^2                  385,787 um^2 (6,075)
Other logic cells                             347,743 um^2 (37,128)
Macros                                        242,647 um^2
Cells and macros                              976,177 um^2
L-shaped core at 53%                          1,841,843 um^2
H (m = 15 um)                                 1,255 um
Die bounding box W x H                        1,882.5 x 1,255 um
Notch                                         753 x 564.75 um
Left arm, core width (0.6·W - 2m)             1,099.5 um
Right arm, core height (0.55·H - 2m)          660.25 um
============================================  ====================

The bounding box, 2,362,537.5 um^2, is the die-area goal of the locked
limits of ``bru_l3`` (at most 2,362,538 um^2).

16.3 Floorplan
--------------

The macros, the pins and the grid follow the rules of section 11, so the
macros keep their edges and orientations and the pins their order. The
clock enters at y = 627.48 um on the left edge, with the inputs above it and
the reset and test inputs below at a pitch of 8.4 um, and the outputs are
spread between the statistics RAM and the short sweep RAM on the bottom edge.
The TopMetal1 straps keep their pitch of 75.6 um and their offset, so the
wider die holds more of them.

In run 27 the placer stacks the three lanes in the left arm, lane 2 under
the coefficient RAM and lane 0 lowest, and puts the lane sum at their right,
next to the notch's inner corner. The plan's columns, each lane under its
20-bit coefficient field, could not be held: the placer's regions fail on
the L-shaped core, and lanes placed in columns moved again in the
timing-driven placement. The lane sum is registered at both ends of its wire
to the delay RAM and the statistics unit, as in ``bru``.

16.4 Scan and spare cells
-------------------------

The 6,077 flip-flops of run 27 are on eight chains of 759 or 760 (chains 0,
2 and 5 hold 759), stitched by location after placement.

The spare clusters follow the lattice rule of section 14.1 on the larger
core, 231.5 um by 204.1 um apart, and 31 of the 48 points get a cluster. They
are placed and their tie nets routed by the last stage of the flow
(``flow/spares.tcl``), on the repaired routed layout and before fill, with
every other cell locked. The cells of a cluster, tie cells included, span
about 42 by 38 um around its point in run 27, and at most 68.2 um in x and
90.7 um in y. The flip-flops are placed as listed below
(``build/bru_l3/spares/spares.txt`` of run 27).

=======  ===================  =======  ===================  =======  ===================
Cluster  Flip-flop (x, y) um  Cluster  Flip-flop (x, y) um  Cluster  Flip-flop (x, y) um
=======  ===================  =======  ===================  =======  ===================
00       1,075.7, 128.5       11       365.8, 574.6         22       368.2, 933.7
01       1,291.2, 113.4       12       606.2, 506.5         23       608.6, 929.9
02       150.7, 325.1         13       833.8, 476.3         24       855.8, 926.1
03       349.9, 298.6         14       1,056.0, 582.1       25       1,057.0, 971.5
04       589.4, 347.8         15       1,292.2, 483.8       26       131.0, 1,137.8
05       833.8, 321.3         16       155.0, 737.1         27       365.3, 1,134.0
06       1,052.2, 294.8       17       349.0, 733.3         28       594.2, 1,134.0
07       1,282.6, 332.6       18       607.2, 706.9         29       825.6, 1,137.8
08       1,542.7, 332.6       19       825.6, 710.6         30       1,057.0, 1,137.8
09       1,751.5, 325.1       20       1,054.1, 710.6
10       102.2, 525.4         21       158.9, 945.0
=======  ===================  =======  ===================  =======  ===================

Each cluster holds the cells of section 14.1, so the layout holds 496 spare
gates and flip-flops with their 496 tie cells, none of them used.

17. Derivative ``bru_l4``
=========================

17.1 Design
-----------

``bru_l4`` is the block at ``LANES`` = 4, a 112-tap long-pulse compressor for
a 22.4 us long pulse, the longest that the block accepts. Its function, ports,
clock, modes, port budgets and targets are those of ``bru``. Its RTL is the
RTL of ``bru`` under the top module ``bru_l4``, which
``scripts/derive_top.py`` writes to ``rtl/derived/bru_l4.sv``.

The fourth lane reads a second ``RM_IHPSG13_1P_64x64_c2_bm_bist``. Both
coefficient RAMs take the same address, write enable and clock. The first
holds lanes 0 to 2 in bits [59:0], and the second holds lane 3 in bits
[19:0]. The second RAM's data inputs [63:20] are tied low, as its write mask
is, and its outputs [63:20] are left open, so that only its address,
controls, ``A_DIN[19:0]`` and ``A_DOUT[19:0]`` carry nets. A configuration
access to lane 3 selects the second RAM alone, and a read of lane 3 returns
its bits [19:0]. The read of each RAM is registered at its pins behind its own
capture gate. Outside long sweeps both RAMs are disabled but for a
configuration access.

A long sweep carries ``n_bins`` + 111 samples (367 at 256 bins), within the
9-bit slot index. The fourth lane joins the existing add stage of the lane
sum, so ``LONG_LAT`` stays 36 cycles and every phase of the slot schedule of
section 4.2 is unchanged. An extra register stage would move the delay RAM's
write onto the output stage's first read phase. The full-precision sum of 112
products needs 31 bits, within the 32-bit lane sum, and ``long_shift`` reaches
16 bits of shift. The identification register reads 4 in its lane field.

The items that differ from ``bru`` and ``bru_l3`` are listed below, with the
synthesized netlists of run 27 (cells without synthesis buffers). Every
level is built by the full flow from its RTL.

=======================  ======================  ======================  ======================
Item                     ``bru``                 ``bru_l3``              ``bru_l4``
=======================  ======================  ======================  ======================
Taps, long pulse         56, 11.2 us             84, 16.8 us             112, 22.4 us
Macros                   4                       4                       5
Die bounding box         1,771.5 x 1,181 um      1,882.5 x 1,255 um      2,034 x 1,356 um
Notch                    708.6 x 531.45 um       753 x 564.75 um         813.6 x 610.2 um
Synthesized cells        36,793                  43,156                  49,353
Flip-flops               5,025                   6,077                   7,194
Clock gates              160                     191                     223
=======================  ======================  ======================  ======================

17.2 Sizing and outline
-----------------------

The first synthesis of ``bru_l4`` held 49,685 cells without its 2,936
synthesis buffers (52,621 with them), of which 26,110 in the long-pulse
compressor, so the fourth lane costs 6,437 synthesized cells. The estimate at
four lanes from the plan's figures is 34,600 cells (31,000 at three lanes and
3,600 a lane), and the sign-off ceiling is 69,200, twice that estimate. The
sizing of the two released levels, 7,746 placed cells a lane, predicts about
52,500 synthesized and 60,300 placed cells. The synthesized count with its
buffers matches that prediction.

The outline follows the rule of section 11.1 from the synthesized netlist,
as listed below, and is frozen in ``flow/bru_l4/settings.tcl``.

============================================  ====================
Item                                          Synthesized netlist
============================================  ====================
Scan flip-flops at 63.5 um^2                  456,784 um^2 (7,193)
Other logic cells                             395,173 um^2 (42,487)
Macros (242,647 + 50,489 um^2)                293,136 um^2
Cells and macros                              1,145,093 um^2
L-shaped core at 53%                          2,160,553 um^2
H (m = 15 um)                                 1,356 um
Die bounding box W x H                        2,034 x 1,356 um
Notch                                         813.6 x 610.2 um
Left arm, core width (0.6·W - 2m)             1,190.4 um
Right arm, core height (0.55·H - 2m)          715.8 um
============================================  ====================

The bounding box, 2,758,104 um^2, is the die-area goal of ``bru_l4``
(``signoff/bru_l4.toml``).

17.3 Floorplan
--------------

A second 784.5 um RAM fits neither beside the first in the left arm, whose
core is 1,190.4 um wide, nor in the right arm, whose core is about 799 um wide
against 804.5 um for the macro and one halo. Turning it would break the
Metal5 straps that cross its Metal4 supply pins. The two coefficient RAMs are
therefore stacked at the top of the left arm, against its left core edge, as
listed below (placement grid positions of the lower left corner in run 27).

======================  =========================  ======  ================
RAM                     Instance                   Orient  Place (um)
======================  =========================  ======  ================
Coefficient, lane 3     ``g_macro[1].u_coef_ram``  MY      15.36, 1,270.08
Coefficient, lanes 0-2  ``g_macro[0].u_coef_ram``  R0      15.36, 1,145.34
Statistics              ``u_stats_ram``            MX      15.36, 15.12
Delay                   ``u_delay_ram``            R0      1,602.24, 608.58
Short sweep             ``u_short_ram``            MX      1,602.24, 15.12
======================  =========================  ======  ================

Every pin of the 64x64 RAM is on its bottom edge, with the controls and
address in the middle and bits [19:0] at the end that R0 puts on the left.
Lane 3's RAM is flush with the top edge and mirrored, so that its live bits
sit at the right, open end of the 60.38 um channel between the two RAMs. Five
rows lie in the channel between the two 20 um halos, for the second RAM's tie
cells, hold buffers and capture flip-flops, and the flow puts each capture
flip-flop beside its pin. The first RAM keeps its pins facing down into the
lanes. The other macros, the pins and the power grid follow section 11, with
Metal5 straps over all five RAMs, and the wider die holds more TopMetal1
straps at the same pitch.

In run 27 the placer stacks lanes 3 and 2 in the left arm, lane 3 under the
coefficient RAMs, and puts lanes 1 and 0 below them side by side, lane 0 to
the right and partly under the notch. The four-input lane sum lies at their
right, next to the notch's inner corner at (1,220.4, 745.8) um. The
lane sum is registered at both ends of its wire, as at two and three lanes.
There is no fallback floorplan inside the outline, so placement and routing
problems are fixed within this arrangement.

17.4 Clock tree and timing closure
----------------------------------

The tree follows section 10: clock gates at the centroids of their
flip-flops, each subtree balanced below its gate, SRAM taps about 0.5 ns
ahead. The die is 1.6 mm wide between the four SRAM read strobes, and three
additions bring the tree within the slow-corner skew budget of section 10 on
it, each set in ``flow/bru_l4/settings.tcl``:

* The ungated branch is split into leaf nets that span at most 300 um, so
  that no leaf buffer drives strobes at both ends of the die
  (``clock_leaf_span``).
* The subtrees are balanced on a global route of the placed tree, not on
  the placement estimate, which misjudges the routed arrivals on a die this
  wide (``clock_balance_estimate``).
* After the global-route stage's first route, legalization and the hold
  buffers, the subtrees are balanced once more on that route to the latest
  of them (``clock_trim``, 308 cells in run 27).

The routed tree of run 27 has a skew over all flip-flops of 0.330, 0.212 and
0.136 ns at the slow, typical and fast corners (``make check-clock
LEVEL=bru_l4``), within the budgets of section 10 at every corner.

The flow times its stages on the kit's nominal extraction, and the
sign-off times the slow corner at maximum RC (capacitance times 1.12). The
difference is largest on the long wires of this die, such as lane 3's RAM
inputs, whose wires run from the lane access logic to the top of the left
arm. The repairs after the tree and after global routing keep a setup
margin of 0.15 ns, and the timing ECO of section 14.4 repairs what is left
after detailed routing. In run 27 the worst setup before the ECO was
-0.118 ns, at lane 3's RAM enable (``A_MEN``). The ECO resized one buffer on
lane 3's RAM inputs (``sg13g2_buf_2`` to ``sg13g2_buf_8``), and the repaired
layout reads +0.063 ns at the slow corner on the scaled extraction.

17.5 Scan and spare cells
-------------------------

The synthesized netlist of run 27 holds 7,194 flip-flops. The floorplan
stage removes 48 flip-flops without loads, the second coefficient RAM's
capture flip-flops for bits [63:20] and bits [63:60] of the first, so 7,146
flip-flops lie on the eight chains, 894 each on chains 3 and 7 and 893 on
the others, stitched by location after placement.

The spare clusters follow the lattice rule of section 14.1 on the larger
core, 250.4 um by 220.5 um apart, and 31 of the 48 points get a cluster. They
are placed and their tie nets routed by the last stage of the flow
(``flow/spares.tcl``), on the repaired routed layout and before fill, with
every other cell locked. The cells of a cluster, tie cells included, span
about 37 by 38 um around its point in run 27, and at most 79.2 um in x and
75.6 um in y. The flip-flops are placed as listed below
(``build/bru_l4/spares/spares.txt`` of run 27).

=======  ===================  =======  ===================  =======  ===================
Cluster  Flip-flop (x, y) um  Cluster  Flip-flop (x, y) um  Cluster  Flip-flop (x, y) um
=======  ===================  =======  ===================  =======  ===================
00       898.1, 136.1         11       174.7, 567.0         22       882.2, 774.9
01       1,119.8, 105.8       12       385.0, 567.0         23       1,150.1, 767.3
02       1,388.2, 113.4       13       630.2, 597.2         24       145.4, 990.4
03       140.6, 347.8         14       914.9, 567.0         25       408.5, 1,024.4
04       394.6, 347.8         15       1,129.9, 616.1       26       651.8, 1,013.0
05       644.6, 359.1         16       1,420.8, 578.3       27       878.9, 1,001.7
06       859.2, 370.4         17       1,687.7, 570.8       28       1,157.3, 1,031.9
07       1,145.8, 351.5       18       1,893.6, 567.0       29       891.8, 1,228.5
08       1,395.8, 385.6       19       125.8, 786.2         30       1,142.4, 1,228.5
09       1,642.1, 294.8       20       385.4, 816.5
10       1,901.8, 347.8       21       632.2, 797.6
=======  ===================  =======  ===================  =======  ===================

Each cluster holds the cells of section 14.1, so the layout holds 496 spare
gates and flip-flops with their 496 tie cells, none of them used.
