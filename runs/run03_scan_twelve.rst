.. ============================================================================
.. run03_scan_twelve.rst  Pipelined bank with twelve scan chains
.. ============================================================================

======================================
Run r03: pipelined bank, twelve chains
======================================

1 What was run
==============

The RTL at the commit that gave each bank twelve scan chains was
synthesized at every level and taken through clock tree and global route
by the continuous-integration flow target, at 8 threads for the bank and
4 for the selector and top. The top was built on the partitions' views of
that run and rebuilt once after its func-mode scan inputs got a zero input
delay in place of a false path.

2 Results
=========

The table gives the figures of the stage reports at global route.

=============  =========  ========  ========  =========  =============
Level          Setup WNS  TNS       Hold WNS  Overflow   Placed cells
=============  =========  ========  ========  =========  =============
shp_bank       -60.8 ps   -4.59 ns  +0.1 ps   63,906     71,461
shp_selector   +0.4 ps    0         -6.5 ps   1,394      17,876
shp_top        +27.8 ps   0         +10.0 ps  178        13,555
=============  =========  ========  ========  =========  =============

Four banks, the selector and the top come to 317,275 placed cells. That is
9% over the planned 290,000; at 512 buckets the bank placed at 47,679 cells
(run r02), which would give about 222,000, so BUCKETS stays at 1,024.

The floorplan check passed at every level: bank utilization at start
0.616, selector 0.683, die 411.91 x 315.36 um (1.306:1), channel 11.83 um,
two table pairs facing across their pin channel. The scan shift check
passed on the placed bank (12 chains) and selector (6 chains), and the
four-state reset check passed on the RTL and synthesized netlist of every
level.

3 What failed and why
=====================

The bank's overflow rose from 102 in the r02 trial to 63,906 once its flops
were swapped to scan flops and stitched, and its worst setup path fell to
-60.8 ps against the 42 ps that the placement target allows. The overflow
again lies in the wheels. The first func-mode top run had 59 unconstrained
endpoints, because a false path from scan_in removes their constraint, so
scan_in now has a zero input delay in func mode.

Run r04 repeated r03 from a clean checkout after scan_in got a 100 ps func
budget and the partitions a typical view. The bank and selector gave the
same figures; the top gave +20.8 ps setup, +9.9 ps hold, 1,284 tracks of
overflow and 14,277 placed cells. Two clean runs gave identical figures.

4 Not checked
=============

No level was routed in detail. Hold at the fast corner was judged only as
the flow's two-corner repair reports it. The top's picture shows its
blocks and keep-out, not its own cells.
