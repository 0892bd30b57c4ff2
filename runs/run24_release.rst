.. ============================================================================
.. run24_release.rst  Layout and sign-off of release 1.5
.. ============================================================================

==============================================
Run r24: release 1.5 laid out and signed off
==============================================

1 What was run
==============

Release 1.5 changes the RTL of the banks (commits 04cf12d and 293736c),
so every level was synthesized and laid out again in the build folder of
main, with the settings of the layout targets that release 1.4 missed:
the selector's cells at the plan's 68% of its core (ca6b211, within the
7,400 um2 that the limits now allow), the bank's clock tree bounded to
16 ps of skew with clusters of 12 sinks (beaa614), and the last repair's
rule for inputs near hold given its limit in ps (210a2bc). The runs were:

- the whole flow on 04cf12d, then on 293736c, each followed by OpenSTA on
  the flow's extraction at the final stage, flat timing on the flow's
  results (`make flat-timing FLAT_TIMING_SOURCE=flow`) and the target
  scripts that need no sign-off output (`make targets-skew-LEVEL`,
  `targets-floorplan-LEVEL`, `targets-layout-shp_selector`).
- three top layouts that set the bias of the registers at the partition
  edges (7120064), and one that brings the gate delays within 5 ps of
  their aim (71c3dfe), each judged by the same flat timing.
- `make signoff SIGNOFF_RECORD=--record` on 7120064. The selector gave
  SIGNOFF PASS. The bank failed its goals check on its outline, 26,706
  um2 against 26,700, and the run was stopped before the top's.
- four bank layouts that bring the outline within the limit and keep the
  inputs' setup (28a0039, 5c2f244), and the sign-off command with
  `--record` on the bank of 5c2f244 (CPUs 0 to 14, 12 jobs). On the bank
  of 28a0039 the sign-off command read one input 0.9 ps short of setup
  and that run was stopped.
- the top laid out again on the bank's views of 5c2f244, and its
  sign-off run after the bank's.

2 Results
=========

The bank's layouts, by OpenSTA on the flow's extraction at the slow
corner, with the sign-off command's reading where it ran:

===========================================  =========  =======  ===========  ====================
Bank settings                                Die (um2)  Setup    Hold         Sign-off
===========================================  =========  =======  ===========  ====================
head channel 7.8 um, input hold limit 16 ps  26,706     +6.7 ps  +8.2 ps      setup +3.1 ps (vt[17]); goals fail
head channel 7.2 um, repair setup margin 6   26,613     +0.2 ps  +5.8 ps      not run
repair setup margin 10, port margin 25       26,613     +2.4 ps  +2.6 ps      not run
input hold limit 8 ps                        26,613     +5.8 ps  +2.6 ps      setup -0.87 ps (ev_data[37])
input hold limit 4 ps, port margin 40        26,613     +7.4 ps  +6.0 ps      SIGNOFF PASS, setup +1.5, hold +5.2 ps
===========================================  =========  =======  ===========  ====================

The inputs limit the bank. Their budgets are referred to a deep register
clocked about 400 ps after the clock pin, while the port registers stand
on the tree's first leaves at about 340 ps, so each input keeps some 60
ps less of the period than the budget gives, and sign-off read inputs 3.6
to 6.7 ps shorter of setup than OpenSTA on the flow's extraction. The
buffer of ev_data[37] stood beside its register behind 34 ps of wire
from the pin. With the port margin at 40 ps the last repair moves 77
input buffers onto their pins.

Boundary skew per crossing path by flat timing on the flow's results, at
the slow corner:

========================================================  ========  =======  ======================
Top layout                                                 Early    Late     Without clock gates
========================================================  ========  =======  ======================
bank tree bounded, edge bias 8 ps (bank of 04cf12d)       41.2 ps   40.5 ps  41.2 / 40.5 ps
partition pins delayed to their registers (not kept)      52.1 ps   32.8 ps  30.4 / 32.8 ps
one buffer at each late partition pin (not kept)          57.2 ps   49.0 ps  41.4 / 49.0 ps
bank edge bias -27 ps                                     35.3 ps   35.8 ps  35.3 / 35.8 ps
bank edge bias -10 ps, selector -4 ps (bank of 293736c)   27.1 ps   20.2 ps  17.6 / 20.2 ps
the same on the bank of 28a0039                           37.1 ps   23.6 ps  24.2 / 23.6 ps
gate delays within 5 ps of their aim                      28.0 ps   24.1 ps  24.6 / 24.1 ps
the same on the bank of 5c2f244                           27.1 ps   31.4 ps  21.3 / 31.4 ps
========================================================  ========  =======  ======================

The tree builder lands the top's registers at the bank edges as a whole
late or early against the banks' port registers, by about twice any
change of the latency that they ask for, and a buffer ahead of a
partition's clock pin routed at nearly twice its estimated delay. The
remaining worst pairs run from a bank's responses and statistics into the
top's clock gates of those registers (24 to 27 ps early) and into the
registers behind the gates (up to 31.4 ps late), which stand about 50 ps
apart once routed.

Sign-off figures of the partitions (run r24):

====================================  ===================  ===================
Figure                                shp_bank             shp_selector
====================================  ===================  ===================
Verdict                               SIGNOFF PASS         SIGNOFF PASS
Setup / hold slack                    +1.5 / +5.2 ps       +13.2 / +6.7 ps
Die area                              26,613 um2           7,385 um2
Synthesized / placed cells            53,662 / 64,782      27,462 / 33,018
Port skew, slow / fast (flow)         12.6 / 9.3 ps        16.5 / 8.8 ps
Starting utilization (flow)           61.7%                69.6%
Mutants, all / control                26 / 18 (own 24/18)  28 / 18 (own 26 / 16)
Coverage, lines / branches            99.2% / 98.6%        100% / 100%
Workload / wide interval (bench)      2.646 cycles         2.646 / 2.911 cycles
Power (TT) / static drop              135.9 mW / 0.35%     8.6 mW / 0.31%
====================================  ===================  ===================

The bank's survivors are 2, 11, 16 and 23 over all modules, as in
release 1.4, and 92 and 97 among the control mutants. 92 is the reset
term of the order hold's clear, which tests/proofs/order_bound_reset
covers; 97 is argued in the record of run r25. The bank's bench lists
took 69 s and the selector's 67 s of simulation. The sign-off lines are
in runs/signoff/r24.

Scan shift (make scan-shift) passes on the final netlists of every level
of this layout, 12, 8 and 61 chains, and the four-state runs (make
four-state) pass on the RTL and the final netlist of every level, 400
cycles after reset.

The bank's hand-off views (make -f flow/flow.mk flow-views-shp_bank)
time it in a plain session within 2.01 ps of its sign-off run, over both
modes and all three corners:

=======  =======  ======  ==========  ==========  ==========
Mode     Corner   Check   Sign-off    Views       Difference
=======  =======  ======  ==========  ==========  ==========
func     slow     setup   1.49 ps     0.15 ps     -1.34 ps
func     slow     hold    5.24 ps     3.82 ps     -1.42 ps
func     typical  hold    6.36 ps     4.36 ps     -2.01 ps
func     fast     hold    6.86 ps     5.55 ps     -1.31 ps
=======  =======  ======  ==========  ==========  ==========

The throughput runs (make bench-throughput-runs, seed 1) give 3.000
cycles a departure at line rate with CREDIT at most 1,166 bytes, and
2.985, 2.973 and 2.974 cycles beyond it; at seeds 2 and 4 the second
phase beyond line rate reads 3.009 cycles.

3 What failed or went unchecked
===============================

- The bank's first sign-off run failed its goals check (outline 26,706
  um2), and a later one read ev_data[37] 0.9 ps short of setup; both
  were stopped and the bank laid out again.
- Boundary skew misses at the slow corner, and its late side is worse
  than the 27.3 ps of release 1.2.
- The top's sign-off run, started at 22:43 UTC after the bank's passed,
  had not ended when this record was written, so flat timing, the target
  checks and the top's hand-off views on sign-off's results were not run.
  Its figures above come from the flow's own results.
- Continuous integration on commit 0e6902d passed 16 of 17 steps; its
  top mutant check was stopped by hand while the release runs were being
  stopped, so mutant-checks failed, and it was not run again.
