.. ============================================================================
.. run22_release.rst  Sign-off run of release 1.4
.. ============================================================================

================================================
Run r22: release 1.4 laid out and signed off again
================================================

1 What was run
==============

Release 1.4 changes the RTL of the banks and the selector (commit
7ce1c9f), so every level was synthesized and laid out again in a fresh
clone with an empty build folder, and signed off with the record renewed,
since the change moves the main figures. The runs were:

- synthesis and the layout flow of every level on commit 7ce1c9f. The
  sign-off command then read the bank's outline at 26,706 um2 and the
  selector's at 7,228.8 um2, over their limits of 26,700 and 7,200 um2,
  and the record of each partition moved (departure interval, synthesized
  cells, power, wire length). Those first runs were stopped.
- the outline settings of commit fc49d9f (the bank's head pin channel at
  7.8 um, the selector's cells at 70% of its core), with the partitions
  restarted from the floorplan by hand, since the flow does not watch a
  level's settings file, and the top laid out again on their views.
  Sign-off read the bank's input ev_data[17] 0.7 ps short of hold at the
  slow corner, where OpenSTA on the flow's extraction read it 1.5 ps over.
  A hold margin of 8 ps in the bank's last repair gave -1.0 ps of hold and
  -0.2 ps of setup in the flow's own timing, and was taken back.
- commit 208ecde, whose last repair gives the cells between an input
  under 4 ps of hold and its register the regular threshold voltage in
  place where the register keeps 15 ps of setup (four cells on the bank),
  with the bank restarted from detailed routing and the top laid out again.
  The selector's layout of fc49d9f is the one that 208ecde gives.
- the sign-off command with `--record` on each level, the partitions side
  by side on CPU sets of their own and the top beside them, then scan
  shift and the four-state runs, and flat timing, the target checks and
  the hand-off views once the top has passed.

The selector's bench gained the drift case of passed_slots (commit
cbceb7f) before its bench and mutant checks ran; the first runs had
shown mutant 97 (pace_first stuck at 0) surviving it.

2 Results
=========

============================================  ==================  ==================
Figure                                        r22 (release 1.4)   r21 (release 1.3)
============================================  ==================  ==================
Verdict, shp_bank                             SIGNOFF PASS        SIGNOFF PASS
Verdict, shp_selector                         SIGNOFF PASS        SIGNOFF PASS
Verdict, shp_top                              FAIL on levels      SIGNOFF PASS
Setup slack, bank / selector                  +1.27 / +5.37 ps    +6.63 / +8.48 ps
Hold slack, bank / selector                   +0.87 / +9.22 ps    +8.89 / +9.68 ps
Setup / hold slack, top                       +94.2 / +9.2 ps     +101.4 / +12.0 ps
Flat timing, setup / hold                     +32.7 / +9.2 ps     +19.7 / +8.9 ps
Flat hold across partition edges              +17.5 ps            +24.4 ps
boundary_skew, slow early / late              40.8 / 51.4 ps      31.4 / 21.9 ps
boundary_skew, fast early / late              25.8 / 18.3 ps      20.4 / 19.2 ps
Port skew, bank / selector (slow)             23.3 / 13.4 ps      13.1 / 14.2 ps
Static drop summed, worst rail                2.32%               2.48%
Die area, bank / selector                     26,613 / 7,190 um2  26,520 / 7,151 um2
Placed cells, bank / selector                 63,904 / 33,992     64,382 / 33,039
Static drop, bank / selector (worst rail)     0.46% / 0.25%       0.41% / 0.31%
Power, bank / selector (TT)                   135.6 / 8.75 mW     135.3 / 9.04 mW
Mutants own bench, bank (all, control)        24 / 18             24 / 18
Mutants own bench, selector (all, control)    26 / 16             26 / 16
Mutants own bench, top (all, control)         27 / 15             27 / 16
Targets: pass / miss                          17 / 4              18 / 3
Workload / wide departure interval            2.682 / 2.928       2.533 / 2.909
============================================  ==================  ==================

Scan shift passes on the final netlists of every level (12, 8 and 61
chains), and the four-state runs pass on the RTL and the final netlist
of every level, 400 cycles after reset.

The bank's worst hold, +0.87 ps, is at input ev_data[4] at the slow
corner. The sign-off lines of each partition are in runs/signoff/r22,
and the pictures of the layouts in runs/pictures/r22.

3 What failed or went unchecked
===============================

- The top's run failed one check, levels: it was started at 05:02 beside
  the bank's run (started 04:57), so that the drc check, which took 9,911
  s of it, could overlap the partitions. Every run empties its folder
  first, and the top's levels check found no run of the bank's own for the
  bank's GDS. The bank's run passed at 06:27 on that same GDS (SHA-256
  5c748f0f...), and the levels check alone, run again at 07:51 with
  `--only levels`, passes both partitions; that run is partial, so the
  top stands unsigned until its whole run is repeated after the
  partitions', as `make signoff` orders them. The other 28 checks of the
  top pass.
- The target checks end with 17 passes and 4 misses: boundary_skew (51.4
  ps at the slow corner), the bank's port skew (23.3 ps, new with this
  layout, listed in signoff/pending and not yet analysed), and the
  selector's starting utilization and floorplan check.
- Top mutant 108 (the order hold's clear on an idle drain inverted)
  survived the top's own list. setaside_order kills it on a copy of the
  RTL with that change (43 fine buckets out of F order) and was added to
  the bank's and the top's lists after this run (commit 1db136a).
- The hand-off views (make views, 08:00 to 08:45 UTC) time every level
  within 2.5 ps of sign-off's worst slacks: largest differences 1.26 ps
  (bank), 1.26 ps (selector) and 1.60 ps (top). The bank's slow-corner
  hold reads -0.01 ps in the views against +0.87 ps at sign-off.
- The run renews the record, so it is not the plain release run of the
  release procedure (a clean `make signoff` without SIGNOFF_RECORD),
  which has not been run.
- Bank mutant 91 of this run (the reset term taken out of the clear of
  the order hold) survives. The drain's idle state, which every reset of
  at least 6 cycles reaches, clears the same registers, so no port shows
  it; it has no proof yet. Survivors 2, 11, 16 and 23 stay as in run r20.
