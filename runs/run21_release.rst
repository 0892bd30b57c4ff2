.. ============================================================================
.. run21_release.rst  Release run of release 1.3
.. ============================================================================

==============================================
Run r21: release 1.3 signed off at every level
==============================================

1 What was run
==============

r21 is `make signoff` from a clean checkout of commit 50db6bb, the
release 1.3 commit, with an empty build folder, without SIGNOFF_RECORD,
with the Makefile's own CPU sets and thread counts, started at 17:55 UTC
and ended with the hand-off views at 21:28 UTC. Commit 50db6bb holds the RTL,
constraints and layout settings of a93015b (run r19), the GDS merge of
35ba049, and the equivalence check's fold of clock gate copies through
buffers (0b9882d). Every final DEF equals those of r19 and r19w byte for
byte (SHA-256), so the layout, the slack and the targets repeat r19's,
and the pictures in runs/pictures/r19 show it.

Every level gives SIGNOFF PASS, each with its record check passing. The
top's LVS check, which failed in r19 on the via cell that the merge drew
with both partitions' metal, passes on the GDS merged from the renamed
copies. Scan shift, the four-state runs and flat timing pass. The target
checks end with the three listed misses (boundary_skew, and the
selector's starting utilization with the floorplan check that reads it),
so `make signoff` reports its targets step as failed and the design is
not signed off.

2 Checks that changed since r19
===============================

The check of the final netlists against the RTL folds each copy of a
clock gate into its gate before the proof. It refused the top's copy of
u_reg_block.g_response[2]'s gate, whose enable passes a hold buffer
(hold3578) that the router's hold repair put there, and the continuous
integration of 31e8e24 failed on it ("cell, enable or test enable
differs"). A copy now folds when its enable, test enable and clock come
from the gate's nets through buffers alone; case gate_copy_buffered.v
must fold and gate_copy_differs.v must still be refused. On r19's
layout the proofs then give EQUIVALENT at every level with the top's 20
copies folded.

3 Results
=========

The figures below are those of r21's sign-off runs and of the checks
that `make signoff` ran after them, beside release 1.2's run r15.

======================================  ==========================  ==========================
Figure                                  r21 (release 1.3)           r15 (release 1.2)
======================================  ==========================  ==========================
Verdict, shp_bank                       SIGNOFF PASS, record 25/25  SIGNOFF PASS, record 25/25
Verdict, shp_selector                   SIGNOFF PASS, record 26/26  SIGNOFF PASS, record 26/26
Verdict, shp_top                        SIGNOFF PASS, record 27/27  SIGNOFF PASS, record 27/27
Setup slack, bank / selector / top      +6.6 / +8.5 / +101.4 ps     +11.0 / +4.7 / +56.5 ps
Hold slack, bank / selector / top       +8.9 / +9.7 / +12.0 ps      +9.8 / +9.7 / +9.0 ps
Flat timing, setup / hold               +19.7 / +8.9 ps             +18.6 / +8.9 ps
Flat hold across partition edges        +24.4 ps                    +21.4 ps
Static drop, top VDD / VSS              2.06% / 1.88%               2.06% / 1.87%
Static drop, bank / selector (VDD)      0.41% / 0.31%               0.40% / 0.36%
Drop summed, worst rail                 2.48%                       2.46%
Power, top with partitions (TT)         552.6 mW                    551.2 mW
Scan shift                              12 / 8 / 61 chains pass     12 / 8 / 61 chains pass
Four-state, RTL and netlist             pass at every level         pass at every level
boundary_skew, slow early / late        31.4 / 21.9 ps              27.3 / 21.1 ps
boundary_skew, fast early / late        20.4 / 19.2 ps              17.2 / 13.1 ps
Port skew, bank / selector (slow)       13.1 / 14.2 ps              19.1 / 19.5 ps
Placed cells                            302,815                     302,588
Mutants own bench, bank (all, ctrl)     24 / 18                     26 / 18
Mutants own bench, selector             26 / 16                     28 / 16
Mutants own bench, top                  27 / 16                     27 / 16
Coverage, top (lines / branches)        99.49% / 98.44%             99.56% / 98.49%
Workload / wide departure interval      2.533 / 2.909 cycles        2.530 / 3.013 cycles
======================================  ==========================  ==========================

The hand-off views built by r21 time every level in a plain session
within 2.5 ps of sign-off's worst slacks over both modes and all three
corners, as make views printed them.

============  =========  =========  =========  =========  ==========
Level         Setup,     Setup,     Hold,      Hold,      Largest
              sign-off   hand-off   sign-off   hand-off   difference
              (ps)       (ps)       (ps)       (ps)       (ps)
============  =========  =========  =========  =========  ==========
shp_bank      6.63       4.72       8.89       8.89       1.91
shp_selector  8.48       6.74       9.68       9.69       1.77
shp_top       101.42     101.42     12.03      11.96      2.14
============  =========  =========  =========  =========  ==========

The sign-off lines of each level are in runs/signoff/r21. The top's
drc check took 5,145 s of its run on 284 of the die's 1,419 windows.

4 What failed or went unchecked
===============================

- The target checks end with 18 passes and 3 listed misses:
  boundary_skew (31.4 ps at the slow corner against 20.8 ps), the
  selector's starting utilization (70.9% against 68% within 2 points)
  and the floorplan check that reads it. `make signoff` therefore ends
  with "signoff failed: targets".
- Mutants by each design's own bench: the bank catches 24 of 30, below
  the bar of 26 that binds in the release mode; with the extra benches
  it catches 26. Run r20 kills control mutant 91 by a new phase of
  bank_edges, after this commit; survivors 2, 11, 16 and 23 stay open
  with the reasons given in the record of run r20.
- Design review C1, C2 and C3 stay open; the review runs
  c1_resumed_drain, c2_drain_order and c3_long_round_trip, added after
  this commit, show each and are listed.
- The bench's design lists took 58 to 65 s a seed within the sign-off
  runs, against the 40 s that the sign-off command notes.
- Not run: the sign-off command's release mode (`--release`), since the
  release carries listed misses.
