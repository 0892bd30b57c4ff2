.. ============================================================================
.. run06_clocks_and_budgets.rst  Memory clocks, views and hold budgets
.. ============================================================================

==========================================
Run r06: memory clocks, views, hold budget
==========================================

1 Memory clocks behind clock gates
==================================

The equivalence check of the sign-off command on the first routed bank
failed on 9 of 1,724 memory inputs, the clock pins of three table and
three head macros (10 pins of 20 when traced in the layout). The script
that joins the memories' clock pins to the register tree after the tree is
built took the leaf nearest each macro's corner, and half of those leaves
were behind clock gates, so those memories would have been clocked only
while an unrelated enable was on. The script now takes only leaves that
carry the root clock ungated and in its own sense, measures from the clock
pin, and drives each pin through a buffer of its own from the net one level
above that leaf. The next check passed on all memory inputs.

2 Memory clock latency and the partitions' views
================================================

Hung directly on a leaf, a table's clock pin, 80 um or more from the
nearest rows, was clocked 200 ps after the bank's registers (445 ps at the
slow corner against about 240), and the registers on the leaves that also
drove the memories came 60 to 100 ps later than the rest. The bank's
timing view gave 412 ps as its clock tree path, its latest pin, and the
top balanced its tree to that, which left the selector's input registers
140 ps after the bank's output registers and 48 ps short of hold on the
unbuffered nets across the gaps. The buffered connection brought the
memories to 382 ps and the registers together at 220 to 280 ps, and the
hold buffers of the bank fell from 9,921 to 5,833. The views now carry the
mean register latency of their corner as the clock tree path (bank 248.5 ps
slow and 140.2 ps fast, selector 181.3 ps and 99.2 ps), since the port
budgets count from that point, and the top then met hold with 6.9 ps to
spare and setup with 89.7 ps at its own final report.

3 Hold at the partition ports
=============================

With minimum port delays of 0 ps, the selector missed hold by up to 13 ps
at its candidate and credit inputs, every one of them with 14 ps or more of
setup in hand. Its port registers are on plain branches of the tree and
its mean latency is set by registers behind clock gates, so a port
register clocked 45 ps before the mean at the slow corner was 18 to 25 ps
after it at the fast one. Every partition output is now held for 25 ps
after the mean clock arrival and every partition input counts on that
(section 10.5 of the specification). The selector then met setup and hold
with 2.2 ps and 1.2 ps to spare.

=============  ===========  ==========  =========================
Selector       Setup WNS    Hold WNS    Note
=============  ===========  ==========  =========================
minimum 0 ps   -1.7 ps      -6.0 ps     after the routed repair
minimum 25 ps  +2.2 ps      +1.2 ps     after the routed repair
=============  ===========  ==========  =========================
