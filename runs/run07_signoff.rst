.. ============================================================================
.. run07_signoff.rst  First whole sign-off of every level
.. ============================================================================

===================================
Run r07: whole sign-off, all levels
===================================

1 What was run
==============

The layouts that commit c4d2fe8 builds were taken through the whole
sign-off command at every level, the partitions first, each with --record
(runs/signoff.csv). The check lines of each run stand in runs/signoff/.
The scan shift simulation passed through all 59 chains of the top's final
netlist (47,559 flops) and through the partitions' chains, and the
four-state check passed on the RTL and final netlist of every level.

2 Results
=========

The figures below are the sign-off command's, at its own extraction.

=============  ========  ===========  ==========  ========  =============  ======
Level          Verdict   Setup WNS    Hold WNS    IR drop   Placed cells   DRC
=============  ========  ===========  ==========  ========  =============  ======
shp_bank       FAIL      +6.7 ps      +9.2 ps     0.614%    61,196         0
shp_selector   PASS      +8.4 ps      +9.9 ps     0.299%    17,836         0
shp_top        FAIL      +38.4 ps     +8.0 ps     17.09%    11,296         0
=============  ========  ===========  ==========  ========  =============  ======

The bank passed 26 checks and failed only its static drop, VDD 0.614%
against its 0.6% share, at the cells between the head and table macros near
(56.5, 61.3) um. Before the memories got M5 straps of their own the drop
was 1.29% at the head macros. The selector passed every check.

The top failed four checks. Its static drop is 17% on both rails, worst
inside a bank, so its M8 and M9 grid does not yet carry the partitions'
current to their M6 pins, which was not analysed further in this run. The
partitions' scan_out pins have no clocked arc in their timing views, so the
top reads its 54 scan_out ports as unconstrained and as crossings from an
asynchronous source. The reset synchronizer's first stage for the selector
feeds the selector's rst_n pin directly, which the crossing check refuses.
67 pins of the event queues' scan enable and buffer nets are up to 7.3 ps
over the 320 ps slew limit, and two scan_out ports meet a partition pin
with no buffer. The levels check stays open while the bank fails.

3 Not checked
=============

The target checks (make targets) ran on these layouts afterwards and missed
10 of 21 items, each listed in signoff/pending; their causes were not
analysed in this run.

4 Flat timing
=============

Flat timing across the top and its partitions, on these runs' final
netlists and extracted parasitics, passed in both modes at both corners
(runs/signoff/flat_timing.txt): setup +25.5 ps and hold +8.0 ps at worst,
and +13.9 ps of hold on the paths that cross a partition edge at the fast
corner. The top's own timing read +38.4 ps and +8.0 ps.
