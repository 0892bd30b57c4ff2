.. ============================================================================
.. run02_spine_and_wheels.rst  Selector shape and bank wiring
.. ============================================================================

==================================
Run r02: selector shape and wheels
==================================

1 What was run
==============

Every level was taken through clock tree synthesis and global route, with
the clock tree and its timing repair at both corners and the constraints
sourced again once the tree was built. The selector and top were run at
three spine widths, and the bank on two netlists: the first synthesis
(7,882 flops) and the pipelined RTL with one-hot wheel requests (9,879
flops, run without the scan stitch because eight chains could not hold its
flops).

2 Selector
==========

The first selector was a strip 35.6 um wide and 117 um tall. Its overflow
lay only in the vertical layers, because most of its nets run from the
north banks' pins down its length.

==========================  ================  ==========================
Spine, selector outline     Overflow          M3 / M5 usage
==========================  ================  ==========================
40 um, 35.6 x 116.6 um      170,411           155% / 161%
64 um, 59.4 x 69.7 um       36,734            96% / 98%
64 um, with M3/M5 reserve   19,547
76 um, 71.3 x 59.4 um       1,351 to 1,394    72% / 74%
==========================  ================  ==========================

The 76 um spine was kept. The selector then met setup at global route
(+0.4 ps) and missed hold by 6.5 ps, which the repair could not close. The
die stays at 1.30:1, the channel at 11.83 um, and the top's own overflow fell
from 16,622 to between 29 and 192.

3 Bank
======

Nets owned by the four wheels carried 89% of the overflowing nets, and the
wheels hold about 70% of the bank's cells. The macro channels and the
L-shaped logic region were not the hot spot. Fences around each wheel raised
demand by 46%, so they were dropped. The routing reserve on the vertical
layers took the overflow of the first netlist from 216,000 to 106,000.

=============================================  ========  =========  =========
Bank netlist                                   Overflow  WNS (ps)   Placed
=============================================  ========  =========  =========
first synthesis, 62%                           117,431   -261       78,408
pipelined RTL with one-hot requests, no scan   102       -5         62,425
BUCKETS = 512, first RTL                       14,732    n/a        47,679
=============================================  ========  =========  =========

The wiring was fixed in the RTL: the one-hot update requests and group
selects of the wheels, the registered filing probe and the pipelined
advance. With that bank, four banks, the selector (17,876) and the top
(14,596) come to 282,172 placed cells, so BUCKETS stays at 1,024.

4 Scan
======

The stitch now removes the tie that the RTL puts on each scan_out, drives
each scan_out through an AND with scan_en, never ends a chain on a
synchronizer's first stage, and stops when a chain would pass 1,024 flops.
It stopped on the pipelined bank with eight chains, so the bank has twelve.

5 Not checked
=============

No level was routed in detail, and no figure here uses extracted
parasitics.
