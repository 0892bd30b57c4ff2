.. ============================================================================
.. run14_release.rst  Release run of release 1.1
.. ============================================================================

==================================================
Run r14: the release run of release 1.1
==================================================

1 What was run
==============

r14 is `make signoff` from a clean checkout of commit 79bd26a, the
release 1.1 commit, with an empty build folder and the Makefile's own CPU
sets and thread counts, started at 17:20 UTC and ended after 6,428 s.
A clean `.ci/run` of the same commit ran beside it at the lowest
scheduling priority (15 of 15 steps in 2,713 s).

2 Against run r13
=================

r14 rebuilt the final DEFs of r13 byte for byte at every level (the same
SHA-256 digests), so every layout figure of r13 holds for release 1.1.
The verdicts and the main figures are compared below.

=============  ==============  ==============  ============  ============
Level          Verdict r13     Verdict r14     Setup, hold   Placed cells
                                               (both runs)   (both runs)
=============  ==============  ==============  ============  ============
shp_bank       SIGNOFF PASS    SIGNOFF PASS    +11.0 /       64,386
                                               +9.8 ps
shp_selector   SIGNOFF PASS    SIGNOFF PASS    +4.7 /        32,926
                                               +9.7 ps
shp_top        SIGNOFF PASS    SIGNOFF PASS    +103.6 /      11,470
                                               +11.1 ps
=============  ==============  ==============  ============  ============

Drop, power, outlines, synthesized cells, scan shift (12, 8 and 61
chains), the four-state runs and flat timing (+18.6 ps setup, +9.7 ps
hold, the same table to the tenth of a picosecond) repeat r13's, and the
own target checks give the same table line for line (runs/signoff/r14).

The commit differs from r13's (75d2339) in the designs' bench lists and
cases of the mutant check (record of run r13, section 6) and in records.
The figures that follow from them differ: the mutant check with the extra benches caught bank 28 of 30 and 17 of
20, selector 29 and 18, and top 27 and 16 (r13: top 15 of 20), and the
designs' own benches alone 86.7% and 70% (bank), 86.7% and 80%
(selector) and 86.7% and 70% (top), where r13's lists gave 73.3% and 70%,
40% and 55%, and 83.3% and 60%. The bank's coverage reads 99.11% of lines
and 98.47% of branches (r13: 98.95% and 98.25%); the selector's and top's
repeat. The bank's own list no longer plays the wide run, so its report
carries no wide interval (3.013 cycles in the selector's and top's).

3 Hand-off views
================

`make signoff` built the hand-off views of every level (GDS, LEF, Liberty
at the three corners, netlist, SPEF and a stand-alone SDC by mode) into
build/views and timed each level from them alone in a plain session. Every
worst setup and hold slack, in both modes and at all three corners, lies
within 1.00 ps of sign-off's, the same comparison as in r13 line for line
(integration notes, section 6).

4 What failed or was not run
============================

- boundary_skew, 65.9 ps slow and 51.8 ps fast against 20.8 ps, as in r13, listed; the own target checks therefore end
  with one miss and `make signoff` exits 2, as for release 1.0.
- dr02_short_frames stays a listed review miss (it is not in the designs'
  lists, so sign-off does not run it).
- The sign-off command's release mode was not run, since the release
  carries listed items.
