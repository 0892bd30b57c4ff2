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
Setup slack, bank / selector                  +1.27 / +5.37 ps    +6.63 / +8.48 ps
Hold slack, bank / selector                   +0.87 / +9.22 ps    +8.89 / +9.68 ps
Die area, bank / selector                     26,613 / 7,190 um2  26,520 / 7,151 um2
Placed cells, bank / selector                 63,904 / 33,992     64,382 / 33,039
Static drop, bank / selector (worst rail)     0.46% / 0.25%       0.41% / 0.31%
Power, bank / selector (TT)                   135.6 / 8.75 mW     135.3 / 9.04 mW
Mutants own bench, bank (all, control)        24 / 18             24 / 18
Mutants own bench, selector (all, control)    26 / 16             26 / 16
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

- The top's sign-off, flat timing, the target checks and the hand-off
  views of r22 had not ended when this record was written.
- The run renews the record, so it is not the plain release run of the
  release procedure (a clean `make signoff` without SIGNOFF_RECORD),
  which has not been run.
- Bank mutant 91 of this run (the reset term taken out of the clear of
  the order hold) survives. The drain's idle state, which every reset of
  at least 6 cycles reaches, clears the same registers, so no port shows
  it; it has no proof yet. Survivors 2, 11, 16 and 23 stay as in run r20.
