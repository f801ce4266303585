.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

=========================
Plateau-BRU Design Review
=========================

1. Findings
===========

The plan was worked through concrete cases against the requirements, and a
second pass did the same after the first fixes. Every finding below came with
a failing case, and the plan was changed for every finding but R10 and D5.
Findings R1 to R10 are from the first pass and S1 to S5 from the second. P1
is the status word loss that release 1.0 lists among its limitations, and
release 1.1 reports it with STATUS_LOST. Findings marked D are from the
review of the three-lane derivative ``bru_l3``, those marked F from a
reading of the RTL of release 1.2 against the interface specification, fixed
in release 1.3 by a metal-only patch at both levels, and those marked L from
the review of the four-lane derivative ``bru_l4``. The last column names the
testbench run (``+test=`` plusarg), or the flow run or script, that covers
the finding.

The findings are listed in the following table.

====  ==============================================  ========  ========================================  ========================================
ID    Failing case                                    Severity  Fix, or reason for none                   Covered by
====  ==============================================  ========  ========================================  ========================================
R1    A coefficient write after long sample 100 of    high      The input is never held for               test=coefficients
      339 held s_axis_tready_o low until compression            configuration. A coefficient beat in a
      ended, but the rest of the sweep queued behind            long sweep is accepted, discarded and
      it, so compression never ended.                           flagged, and a read gets an error word.
R2    A write of the window or range_mode during the  high      The output stage latches the PRI's        test=settings
      long sweep of PRI n changed the bins of PRI n             range_mode, n_bins, window, out_shift, G
      still being sent after PRI n+1 started.                   and w and keeps them to its status word.
R3    At n_bins = 64 with window [32, 63] and one     high      Rule ov_end <= n_bins - 33, reads on a    test=window
      noise gate, the next short sweep wrote bin b              fixed schedule into a FIFO that drops
      about 28 cycles before it was read. A stall of            and counts bins, and output of n_bins
      30 slots at 256 bins did the same.                        bins only.
R4    Widening the window from [100, 131] to          high      The first merged PRI after reset or       test=statistics, test=window (widened
      [32, 223], or reset then a short-only PRI then            after a change of any setting that moves  window)
      a merged PRI, smoothed gates against entries              the statistics writes every gate
      never written.                                            directly.
R5    About 500 flip-flops on free-running clocks     high      Each group has its own clock gate opened  Power runs on test=idle and
      (capture, input, short compressor, output,                only for a read, beat, sample or word,    test=short_only (scripts/power_runs.py,
      sequencer) put idle power near 35% of full                and the slot counter stops between        scripts/power_ratio.py), ungated
      load.                                                     sweeps.                                   flip-flop count
                                                                                                          (scripts/ungated_flops.py)
R6    P in 20 bits lost noise-level gates so that ΣP  medium    stats_shift before smoothing, a range     test=solver (G = ±2.5, zero and
      could be 0, G = 2.5 wrapped to -1.5, a                    check that saturates each part of G,      noise-level short bins), test=protocol
      noise-free input gave w = 0/0, and a sweep                SP_ZERO keeps G and w, w = 0xFFFF on a    (noise-free PRI, no noise gates)
      without noise gates divided by zero.                      zero denominator, and NOISE_MISS keeps
                                                                the noise power.
R7    After a reset in mid-packet the parser took     medium    A header is marked by tuser[0], and data  test=reset (reset in mid-packet and
      the next data beat as a header and made a                 beats before a header are dropped with    mid-sweep), test=protocol (beat before
      random write.                                             CFG_DROP.                                 any header)
R8    The die was taken as the core area over 0.82    medium    Core area 1.23·H^2 - 5·m·H + 4·m^2, with  Floorplan check in CI
      without the 15 um margin, leaving the core 56%            53% taken from the synthesized netlist    (scripts/check_floorplan.py, utilization
      utilized, and 53% was counted after placement.            before buffers and tree.                  over the L), die size in the sign-off
                                                                                                          report
R9    Fanout buffers for scan_en_i, reset and         low       An allowance of 15 to 20% of the area,    Cell usage by class in runs 01 and 02
      enables (about 2,000) and SRAM input hold                 and SRAM clock pins tapped about 0.5 ns   (runs/), hold on the SRAM pins at both
      (about 300 delay cells) exceeded the buffer               early.                                    corners in the clock-tree run
      allowance.
R10   At LANES = 4 a second 784 um coefficient RAM    low       None needed: the sizing rule set LANES    Sizing record of run 01
      fits beside the first in neither arm.                     to 2. If 4 were chosen, the floorplan     (runs/01_trial_lanes3.rst)
                                                                would be redrawn before placement.
S1    Short bins had no defined range alignment with  high      Short bin g is the boxcar output after    test=solver (point targets at B = 4),
      long bins, so with a 4-sample boxcar a point              sample g + B - 1, and a short sweep has   test=workload
      target moved by three bins and the solved gain            n_bins + B - 1 samples.
      came out a quarter.
S2    A truncating smoothing step kept the stored     medium    The smoothing step rounds half up.        test=statistics (weak clutter at
      values 7.5 units low at smooth_k = 4 and                                                            smooth_k = 4)
      turned the gain on weak clutter.
S3    Reducing n_bins between PRIs let a short sweep  high      The first beat of a short sweep waits     test=boundary (256 then 64 bins)
      overwrite bins not yet read and held a merged             while a PRI is queued unstarted or a
      PRI's output far beyond 320 cycles.                       larger PRI is being sent.
S4    A four-slot stall across a PRI boundary lost a  medium    A FIFO of four bins plus the status       test=boundary (stall and long reply),
      bin or put the status word out of order, and a            word, in order, with replies held         test=settings (long reply)
      long reply could fill the FIFO.                           outside it.
S5    A new long_shift or bank reached the long       medium    Both are taken at PRI start and applied   test=coefficients (bank and long_shift
      compressor before the previous PRI's last long            from that PRI's own long sweep.           change)
      bin was done.
P1    A detector stall from before PRI n to after     medium    Status word bit 18, STATUS_LOST, is set   test=lost (one and two status words
      the status word of PRI n + 1 lost that status             by the loss and carried and cleared by    lost, flag cleared in the next status
      word, and the detector saw only a gap in the              the next status word that enters the      word and by reset, four-slot stalls at
      sequence field, which an abandoned PRI also               FIFO. One status word is due at a time,   every phase of the slot),
      makes.                                                    so a loss and an entry never share a      tests/test_bench_lost.py
                                                                cycle.
D1    bru_l3 had no bench. The case generator took    high      bru_l3 has its own cases in               The bench at bru_l3
      LANES_DEFAULT (2) and wrote one folder, and               tests/cases/bru_l3, written with its      (signoff/bru_l3.toml) and at bru with
      every bench instantiated bru. Regenerated in              lane count. The testbench, the checkers   the figures of run 15, make
      place, the cases failed every merged run of               and the reset and scan-shift benches      cases-current (both folders), make
      bru (a 128-bin long sweep has 211 samples, not            take the DUT and the case folder from     checkers LEVEL=bru_l3,
      183), and the same bench measured the two-lane            defines, and their defaults give the      tests/test_bench_l3.py
      block.                                                    bench of bru exactly.                     (runs/16_bru_l3_bench.rst)
D2    The flow settings held the 1.1 outline, the     high      The derivative has its own settings       make signoff on a fresh clone, run 19:
      stages named bru and read one build folder,               file, design description, configuration   the ECO DEF of bru equals run 15's
      and the ECO read the settings, so letting the             and build folder, which no bru stage      (SHA-256 in runs/19_release_1_2.rst)
      flow choose a design edited files that every              reads, under a LEVEL variable of the
      bru stage reads, and nothing showed that the              Makefile. Shared stage scripts name
      DEF of run 15 still came out.                             their files by the level.
D3    The spare clusters were placed only by the ECO  high      bru_l3 runs the full flow, and its last   make level-signoff LEVEL=bru_l3, runs 18
      stage, and the views, scan, electromigration              stage (flow/spares.tcl) places the spare  and 19; spare clusters in
      and sign-off read the ECO database, so bru_l3             clusters by the same lattice rule         runs/18_bru_l3_spares.png
      through the same targets would rebuild the                (flow/spare_cells.tcl) on the routed
      two-lane base.                                            layout. Its views, power runs and checks
                                                                read that database, and its
                                                                configuration has no frozen table.
D4    At 84 taps each long sweep is 784 cycles        medium    Release 1.2 left out the smoothed PRI on  test=statistics at bru_l3,
      longer, so test=statistics (five long sweeps              the widened window at bru_l3. Release     tests/test_gen_cases.py
      at 96 bins) reached about 46,300 cycles, over             1.3 keeps it, with 24 short noise gates
      the generator's budget of 46,000, and had no              in the strong clutter sweep instead of
      case.                                                     40. The block specification (section 15)
                                                                lists each run's length at both lane
                                                                counts.
D5    With cells = 62,000 the sign-off's size bar is  low       Not adopted. The ceiling stays at         The record of the first synthesis of
      93,000 cells, so it cannot fail on a                      62,000, twice the estimate, because       bru_l3 (runs/17_bru_l3_sizing.rst):
      duplicated lane. At 31,000 the bar would be               synthesis settings alone move the count   43,207 synthesized and 48,604 placed
      46,500 against about 45,800 synthesized cells.            by half, and the bench and the equiv and
                                                                rtl proofs guard the function.            cells against the plan's 31,000
F1    A coefficient read header accepted in cycle h   high      coef_busy also holds in the cycle that    test=coefficients at both levels (fails
      and a long sweep with no noise gates starting             accepts the long beat (long_seen joins    on the 1.2 parser: long compressor
      in h + 1: the fetch in h + 1 lost to the                  it), so that fetch is refused and its     assertion, reply without TLAST, later
      lanes' read of tap 0, the reply ended one word            word is 0x8000_0001. Patched in the       reads dropped); make check-gate on the
      short without TLAST, and every later read                 metal layers of both levels with two      patched and released layouts
      header was dropped with READ_DROP until reset.            spare gates.                              (runs/20 to 23)
F2    A coefficient read across a bank-swapping PRI   medium    The bank of a read is latched at its      test=boundary at both levels (fails on
      start took word 0 from the old inactive bank              header, as the model has it, and the      the 1.2 parser: 27 words from the new
      and words 1 to 27 from the new one, where the             interface specification (section 8)       bank); make check-gate (runs/20 to 23)
      model took all from the old one.                          says so. Patched with a spare flip-flop
                                                                and two spare multiplexers.
F3    The documents said that a dropped sample beat   low       Documents corrected to the RTL:           Documents only, the RTL is unchanged.
      takes no slot, but the parser waits for phase             interface specification, section 3.3,     test=protocol (a sample outside a
      0 with it and starts a frame of 28 cycles.                and block specification, section 4.2.     sweep) and test=coefficients (a
                                                                                                          dropped long sweep) pass; no check
                                                                                                          measures the slot itself
L1    At LANES = 4 an extra register stage for the    medium    The fourth input joins the existing add   test=workload at bru_l4, every bin
      fourth lane-sum input would make LONG_LAT 37              stage, so LONG_LAT stays 36 and every     against the model; the checker assertion
      and move the delay RAM's write to phase 9,                phase of the slot schedule is as          that the delay RAM never sees a read
      where the output stage's first read                       released (block specification, section    request and a write in one cycle, at all
      (READ_FIRST, a constant 9) lies for 11 of the             17.1).                                    three lane counts (make checkers)
      28 start phases: the blend would take stale
      long bins in about 4 of 10 merged PRIs.
L2    The flow cuts rows inside each 20 um halo, so   low       The second RAM's A_DIN[63:20] are tied    Congestion map of the global route over
      a 40 um channel between the stacked                       low in the RTL at LANES = 4, as its mask  the channel and the inner corner, and
      coefficient RAMs holds no row for ties, hold              is, and the channel is at least 60 um     placed timing of lane 3's coefficient
      buffers or capture flip-flops, and the                    wide with rows between the halos. The     capture, in the trial placement's record
      replicated write data gave the second RAM                 second RAM is mirrored, so that its       (runs/24); equiv and the bench on the
      about 90 live nets.                                       A_DOUT[19:0] sit at the channel's open    tied-off RTL
                                                                end.
L3    A cell ceiling of 111,600 (twice a corrected    low       69,200, twice the estimate at four lanes  The sign-off's size check of bru_l4;
      estimate of 55,800) would pass a netlist                  from the requirements' figures (31,000    block specification, section 17.2
      nearly twice the prediction of about 60,300               at three lanes and 3,600 a lane). The
      placed cells.                                             first synthesis is reported beside that
                                                                estimate and the prediction.
L4    A fallback that put the second RAM under the    low       The stacked arrangement has no fallback   The trial placement's record (runs/24):
      notch does not fit: the right arm's core is               inside the outline. A failure of placed   macro places, channel width and
      about 799 um wide, against 804.5 um for the               timing or congestion is fixed at its      congestion map
      macro and one halo.                                       cause within it (channel width, the
                                                                second RAM's orientation and place, the
                                                                capture registers' place).
====  ==============================================  ========  ========================================  ========================================
