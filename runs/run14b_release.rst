.. ============================================================================
.. run14b_release.rst  Release run of release 1.1 at commit ba7c81d
.. ============================================================================

==================================================
Run r14b: release 1.1 rebuilt by its own recipe
==================================================

1 Why release 1.1 was cut again
===============================

Release 1.1 was first cut at commit 79bd26a and signed off by run r14,
which was started with the record renewal (`SIGNOFF_RECORD=--record`), so
each level's record check read N/A. At 79bd26a the record file
runs/signoff.csv still held the bank's wide departure interval (3.013
cycles), which the bank's own bench list had stopped playing when the
lists of the mutant check changed. A plain `make signoff` of 79bd26a, the
README's recipe, therefore fails the bank's record check ("1 recorded
figures were not measured: bench_wide_departure_interval_cycles"), and the
top then fails its check of the levels. The design and the layouts were
not at fault. The record file was renewed from r14 in commit ba7c81d, so
release 1.1 is cut again at ba7c81d, the first commit whose plain recipe
passes every level's record check. 79bd26a is withdrawn as a release.

2 What was run
==============

r14b is `make signoff` from a clean checkout of commit ba7c81d with an
empty build folder, without SIGNOFF_RECORD, with the Makefile's own CPU
sets and thread counts, started at 21:59 UTC and ended after 6,086 s.
Layout experiments of the next release ran beside it on three other
cores.

3 Verdicts and record lines
===========================

Each level's sign-off run, with its record check, is listed below
(runs/signoff/r14b).

=============  ==============  =============================================
Level          Verdict         Record check
=============  ==============  =============================================
shp_bank       SIGNOFF PASS    PASS  record  25 of 25 items passed
shp_selector   SIGNOFF PASS    PASS  record  26 of 26 items passed
shp_top        SIGNOFF PASS    PASS  record  27 of 27 items passed
=============  ==============  =============================================

The checks across the levels gave the following results.

==============  ===========================================================
Check           r14b
==============  ===========================================================
Scan shift      pass, 12, 8 and 61 chains
Four-state      pass, RTL and netlist of every level
Flat timing     pass, setup +18.6 ps, hold +9.7 ps (slow and fast, func)
Own targets     20 pass, boundary_skew misses (65.9 ps slow, 51.8 ps fast
                over the pooled registers, limit 20.8 ps), listed
Hand-off views  every worst slack within 2.5 ps of sign-off's; the view
                checks wrote the same tables as r14's, file for file
==============  ===========================================================

`make signoff` exits 2 on the listed boundary_skew miss, as for releases
1.0 and 1.1 at r14. Under the specification's rule (one `make signoff`
with SIGNOFF PASS at every level and every own check passing), the design
is therefore not signed off while boundary_skew misses, although every
level gives SIGNOFF PASS and flat timing is met.

4 Against run r14
=================

r14b rebuilt the final DEFs of r14 (and r13) byte for byte at every
level (SHA-256 3633f933c823d36e for the bank, 302abc7120b81076 for the
selector and 36f33cecf280e2e1 for the top, first 16 digits). Setup and
hold per level (bank +11.0 / +9.8 ps, selector +4.7 / +9.7 ps, top
+103.6 / +11.1 ps), drop, outlines, cell counts, flat timing, the own
targets table and the view checks repeat r14's line for line. The mutant
and coverage figures repeat r14's, since the bench lists are those of
79bd26a. The only difference in the sign-off reports is the record check,
N/A in r14 and PASS in r14b.

5 What failed or was not run
============================

- boundary_skew misses as in r14 (listed in signoff/pending).
- The sign-off command's release mode (`--release`) was not run, since
  the release carries a listed miss.
