.. ============================================================================
.. runs.rst  Table of implementation runs of the bru block
.. ============================================================================

==========
Runs table
==========

Each row is one run of the flow that decided something. Slack is setup at the
slow corner and hold at the worst corner (ideal clock before the tree), in ns,
from the flow's own report of the stage reached. Overflow is the global-route
overflow, DRC the router's violation count, and area the standard-cell area
(placement buffers included, macros excluded) in um^2. Runs 13 to 15 start
from the routed database of release 1.0 rebuilt from its commit. Their
incremental global route runs without -allow_congestion, which stops on any
overflow. Runs 17 and 18 build the three-lane derivative ``bru_l3`` by the
full flow, and run 19 builds both levels from one clean ``make signoff``.
Runs 21 to 23 patch the released layouts of both levels in the metal
layers, run 23 from one clean ``make signoff``, and their DRC column is the
router's check of the patched layout. Run 24 builds the four-lane
derivative ``bru_l4`` by the full flow, its routes A and C through trial
sign-off runs, whose slack columns are the sign-off's, and run 25 takes
route D through a timing ECO on the routed layout to the sign-off. Run 26
builds all three levels from one clean ``make signoff``, and run 27 lays
every level out again by the full flow from the mended RTL of release 1.5,
and run 28 builds the same three layouts from one clean ``make signoff``. A record of each run stands beside this table. The mutant study
(``07_mutants.rst``), the study of lost status words (``12_status_lost.rst``)
and the benches of ``bru_l3`` (``16_bru_l3_bench.rst``) and of the
coefficient-port faults (``20_coef_port_bench.rst``) ran no flow and have no
row.

===  =========================  =================  ======  ======  ======  ========  ====  =======
Run  Record                     Stage reached      WNS     TNS     Hold    Overflow  DRC   Area
===  =========================  =================  ======  ======  ======  ========  ====  =======
01   ``01_trial_lanes3.rst``    detail placement   -0.195  -3.72   -0.54   0         -     797,122
02   ``02_lanes2_placed.rst``   detail placement   -0.283  -5.53   -0.54   0         -     678,533
03   ``03_first_route.rst``     sign-off           +0.293  0       +0.010  0         0     686,964
04   ``04_signoff.rst``         sign-off           +0.311  0       +0.021  0         0     686,306
05   ``05_clean_signoff.rst``   sign-off           +0.311  0       +0.021  0         0     686,306
06   ``06_final_clean.rst``     sign-off           +0.311  0       +0.021  0         0     686,306
08   ``08_balanced_tree.rst``   sign-off           +0.351  0       +0.002  0         0     689,490
09   ``08_balanced_tree.rst``   sign-off           +0.382  0       +0.030  0         0     694,720
10   ``10_release.rst``         sign-off, release  +0.382  0       +0.030  0         0     694,720
11   ``10_release.rst``         sign-off, release  +0.382  0       +0.030  0         0     694,720
13   ``13_eco.rst``             ECO, sign-off      +0.347  0       +0.031  0         0     703,530
14   ``13_eco.rst``             ECO, sign-off,     +0.347  0       +0.031  0         0     703,530
                                release
15   ``13_eco.rst``             ECO, sign-off,     +0.347  0       +0.031  0         0     703,530
                                release
17   ``17_bru_l3_sizing.rst``   bru_l3, detail     +0.062  0       -0.52   0         -     773,595
                                placement
18   ``18_bru_l3_layout.rst``   bru_l3, sign-off   +0.390  0       +0.045  0         0     837,014
19   ``19_release_1_2.rst``     bru, ECO,          +0.347  0       +0.031  0         0     703,530
                                sign-off, release
19   ``19_release_1_2.rst``     bru_l3, sign-off,  +0.390  0       +0.045  0         0     837,014
                                release
21   ``21_metal_patch.rst``     bru, metal patch,  +0.349  0       +0.031  0         0     703,530
                                partial sign-off
21   ``21_metal_patch.rst``     bru_l3, metal      +0.390  0       +0.045  0         0     837,014
                                patch, partial
                                sign-off
22   ``22_release_1_3.rst``     bru, metal patch,  +0.349  0       +0.031  0         0     703,530
                                sign-off
22   ``22_release_1_3.rst``     bru_l3, metal      +0.390  0       +0.045  0         0     837,014
                                patch, sign-off
23   ``23_release_clean.rst``   bru, metal patch,  +0.349  0       +0.031  0         0     703,530
                                sign-off, release
23   ``23_release_clean.rst``   bru_l3, metal      +0.390  0       +0.045  0         0     837,014
                                patch, sign-off,
                                release
24   ``24_bru_l4_trial.rst``    bru_l4, route A,   -0.051  -0.05   +0.056  0         0     971,210
                                trial sign-off
24   ``24_bru_l4_trial.rst``    bru_l4, route C,   -0.052  -0.05   +0.045  0         0     974,500
                                sign-off without
                                DRC
25   ``25_bru_l4_signoff.rst``  bru_l4, route D,   +0.033  0       +0.050  0         0     980,380
                                timing ECO,
                                sign-off
26   ``26_release_1_4.rst``     bru, metal patch,  +0.349  0       +0.031  0         0     703,530
                                sign-off, release
26   ``26_release_1_4.rst``     bru_l3, metal      +0.390  0       +0.045  0         0     837,014
                                patch, sign-off,
                                release
26   ``26_release_1_4.rst``     bru_l4, sign-off,  +0.033  0       +0.050  0         0     980,380
                                release
27   ``27_release_1_5.rst``     bru, full flow,    +0.254  0       +0.015  0         0     701,518
                                timing ECO,
                                sign-off, release
27   ``27_release_1_5.rst``     bru_l3, full       +0.283  0       +0.041  0         0     835,751
                                flow, timing ECO,
                                sign-off, release
27   ``27_release_1_5.rst``     bru_l4, full       +0.053  0       +0.015  0         0     976,510
                                flow, timing ECO,
                                sign-off, release
28   ``28_clean_signoff.rst``   bru, clean make    +0.254  0       +0.015  0         0     701,518
                                signoff, sign-off
28   ``28_clean_signoff.rst``   bru_l3, clean      +0.283  0       +0.041  0         0     835,751
                                make signoff,
                                sign-off
28   ``28_clean_signoff.rst``   bru_l4, clean      +0.053  0       +0.015  0         0     976,510
                                make signoff,
                                sign-off
===  =========================  =================  ======  ======  ======  ========  ====  =======
