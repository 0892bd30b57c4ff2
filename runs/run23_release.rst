.. ============================================================================
.. run23_release.rst  Release run of release 1.4
.. ============================================================================

=========================================
Run r23: the release run of release 1.4
=========================================

1 What was run
==============

r23 is `make signoff` from a clean checkout of commit ee76eb5 with an
empty build folder, without SIGNOFF_RECORD, with the Makefile's own CPU
sets and thread counts, started at 10:19 UTC. Commit ee76eb5 holds the
RTL, constraints and layout settings of release 1.4 (run r22, commit
208ecde) and the bench lists of shp_bank and shp_top back at twelve runs,
setaside_order being the last phase of bank_edges and race_phases; with
thirteen runs the sign-off design check had failed in continuous
integration. Every final DEF equals r22's byte for byte (SHA-256), so the
layout, the slack and the targets repeat r22's, and the pictures in
runs/pictures/r22 show it.

The partitions give SIGNOFF PASS, each with its record check passing.
The top's run, started after them as `make signoff` orders it, passes 29
checks, levels among them, and fails its record check on one figure:
power_mw, recorded at 10.98 mW, reads 553.3 mW. Run r22 had recorded the
top's power from a run that found no run of the bank's own, and so
counted the top's cells alone; its static drop at the top (1.86% on VDD,
0.60% on VSS) was read the same way. The sign-off command's power check
alone then renewed that figure (`--only power --record`, commit
703dab3), and the top's whole run was repeated as r23b from a checkout
of 703dab3 on r23's build folder, with its own output folder, once the
partitions' runs of r23 had passed:

r23b, 13:43 to 15:20 UTC on CPUs 0-5 and 10-14 with 8 jobs, gives
SIGNOFF PASS at shp_top: 30 checks pass, levels (both partitions' runs
of r23 say PASS) and the record check (27 of 27) among them, with the
same slack, drop and power as r23's top run; its drc check took 5,832 s.
Its checkout differs from ee76eb5 in the record, the reasons written in
signoff/pending, the survivor proof of bank mutant 91, the layout flow's
digest of its settings and scripts, and the README. The run read r23's
synthesis, layouts and partition runs as they stood; nothing was built
again.

2 Results
=========

The figures below are those of r23's sign-off runs and of the checks
that `make signoff` ran after them, beside run r22.

============================================  ==================  ==================
Figure                                        r23 (release 1.4)   r22 (release 1.4)
============================================  ==================  ==================
Verdict, shp_bank                             SIGNOFF PASS        SIGNOFF PASS
Verdict, shp_selector                         SIGNOFF PASS        SIGNOFF PASS
Verdict, shp_top                              PASS in r23b (b)    FAIL on levels
Setup slack, bank / selector                  +1.27 / +5.37 ps    the same
Hold slack, bank / selector                   +0.87 / +9.22 ps    the same
Setup / hold slack, top                       +94.2 / +9.2 ps     the same
Flat timing, setup / hold                     +32.7 / +9.2 ps     the same
Flat hold across partition edges              +17.5 ps            the same
boundary_skew, slow early / late              40.8 / 51.4 ps      the same
Port skew, bank / selector (slow)             23.3 / 13.4 ps      the same
Static drop, top VDD / VSS                    2.17% / 1.84%       1.86% / 0.60% (a)
Static drop summed, worst rail                2.63% (VDD, bank)   2.32% (a)
Static drop, bank / selector (worst rail)     0.46% / 0.25%       the same
Power, top with partitions (TT)               553.3 mW            10.98 mW (a)
Power, bank / selector (TT)                   135.6 / 8.75 mW     the same
Placed cells, all levels                      301,981             the same
Mutants own bench, bank (all, control)        24 / 19             24 / 18
Mutants own bench, selector (all, control)    26 / 16             the same
Mutants own bench, top (all, control)         27 / 16             27 / 15
Coverage own bench, top (lines / branches)    99.4% / 98.4%       the same
Targets: pass / miss                          17 / 4              the same
Workload / wide departure interval            2.682 / 2.928       the same
============================================  ==================  ==================

(a) the top's cells alone, read by r22's top run without the partitions'
runs.
(b) r23's own top run: 29 passed, record failed on power_mw.

Scan shift passes on the final netlists of every level (12, 8 and 61
chains), and the four-state runs pass on the RTL and the final netlist
of every level, 400 cycles after reset. The top's drc check took 5,985 s
of r23's top run (9,911 s in r22, where the partitions' runs were beside
it). The sign-off command counts bank mutant 91 (the reset term of the
order bound's clear) as proved equivalent by its own check; the project's
proof tests/proofs/order_bound_reset shows the same at the bank
controller's ports. The bank's control draw thus catches 19 of the 20
that are not equivalent. Top mutant 108 (the order bound's clear on an idle
drain inverted), which survived r22's top list, is caught by race_phases,
whose last phase is setaside_order; the top's control survivors are 91,
103, 104 and 107, with the reasons given in the record of run r17.

The hand-off views built by r23 (make views, 13:37 to 14:26 UTC) time
every level in a plain session within 2.5 ps of sign-off's worst slacks
over both modes and all three corners, as make views printed them, with
the same figures as r22's views. The bank's slow-corner hold reads -0.01
ps in the views against +0.87 ps at sign-off.

============  =========  =========  =========  =========  ==========
Level         Setup,     Setup,     Hold,      Hold,      Largest
              sign-off   hand-off   sign-off   hand-off   difference
              (ps)       (ps)       (ps)       (ps)       (ps)
============  =========  =========  =========  =========  ==========
shp_bank      1.27       0.73       0.87       -0.01      1.26
shp_selector  5.37       5.18       9.22       9.61       1.26
shp_top       94.20      95.80      9.25       9.25       1.60
============  =========  =========  =========  =========  ==========

The sign-off lines of each level are in runs/signoff/r23.

3 What failed or went unchecked
===============================

- The top's run of r23 failed its record check on power_mw, as said in
  section 1.
- The target checks end with 17 passes and 4 misses, as in r22:
  boundary_skew (51.4 ps at the slow corner against 20.8 ps), the bank's
  port skew (23.3 ps against 20.8 ps; four input registers on two late
  branches of the tree, signoff/pending), and the selector's starting
  utilization (71.6% against 68% within 2 points) with the floorplan
  check that reads it. `make signoff` therefore ends with "signoff failed:
  shp_top targets".
- The bench's design lists took 71.6 s (bank) and 52.2 s (selector) of
  simulation in the sign-off runs, against the 40 s that the sign-off
  command notes.
- Not run: the sign-off command's release mode (`--release`), since the
  release carries listed misses.
