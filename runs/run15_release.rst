.. ============================================================================
.. run15_release.rst  Release run of release 1.2, the designed top tree
.. ============================================================================

====================================================
Run r15: the top's clock tree designed for the edges
====================================================

1 What was run
==============

r15 is `make signoff` from a clean checkout of commit 79ef4ea, the
release 1.2 commit, with an empty build folder, without SIGNOFF_RECORD,
with the Makefile's own CPU sets and thread counts, started at 00:34 UTC
and ended after 6,743 s. The top's record had been renewed before it
(commit 79ef4ea) by a sign-off run of the top's figure groups with --record on a layout built from the
same files in a working folder, whose final DEF r15 rebuilt byte for byte.
The RTL is that of release 1.1; the designs' bench lists gained the cases
of run r17. A clean `.ci/run` of the same commit ran beside it at the
lowest priority (section 8).

2 The top's clock tree
======================

The top's tree is built by flow/scripts/clock_edges.tcl, sourced before
the tree step, and finished in the step's repair hook. It finds its sinks
by query and places each against the partition registers it meets.

- Partition side. Each partition view now comes with a table of its port
  register latencies (flow/scripts/abstract.tcl): for every data port,
  the late and early arrival range of the registers behind it at the
  view's corner, with no driver on the clock port. At the top, a
  partition register stands at the arrival at the partition's clock pin,
  plus the view's clock tree path at that pin's slew less the path at no
  slew, plus its own latency from the table. In working run full1 this
  model placed the bank's rst_n registers within 2 ps of flat timing.
- Registers at the edges. Every top register that a partition data pin
  reaches or is reached from (688 on clk) has a window: from the latest
  partition register that it meets less 20.8 ps to the earliest plus
  20.8 ps. Each asks for the middle of its window over the view's tree
  path as skew (set_clock_latency with the tree builder's
  -latency_as_skew), plus a bias of 8 ps, since the builder moves the
  whole tree with the latencies it builds.
- Clock cells. The partitions' trees are RVT buffers on long wires and
  lose 0.57 of their delay from SS to FF. The top's RVT tree of r13, with
  small loaded cells and clock gates, lost 0.50, so its registers fell
  out of step at the fast corner whatever was done at the slow one; built
  of LVT cells it loses 0.55 (working runs e0 and e1).
- Clock gates at the edges. 21 gates take their enable from a bank or the
  selector (statistics counters, responses, the low departure counters).
  A gate's clock pin is a capture end and must lie in its window, and its
  registers, which are at the same edge, in theirs, so the delay from the
  gate to its registers must stay under the window's width. Gates with
  more than 8 such registers are copied in two, each copy placed among
  its half, and every edge gate is sized to ICGx4 in SLVT; the buffers
  that the tree put behind them are taken out, and after the tree each
  gate gets BUFx2 delay cells ahead of its clock pin until gate and
  registers sit in the middle of what both windows allow.
- The partitions' clock pins stay where the tree builder balanced them
  against their views, which keeps the paths between partitions within
  their limit. Delaying each pin to its own registers (a working run)
  put the bank's vt registers 40.8 ps after the selector's.

3 How this differs from the four earlier attempts
=================================================

The earlier attempts (runs/run10_closure.rst section 5,
runs/run11_release.rst section 4) aimed the whole set of the top's
registers, or each partition's clock pin, at one figure per partition:
the builder bounded to a skew, the views' latency as the balance point,
and delays inserted after the tree. They measured the pooled spread, in
which a bank's port registers already used 19 ps of the 20.8, and they
worked at one corner, with an RVT tree that loses less of its delay at
FF than the partitions' trees, so a fix at one corner broke the other.

This tree differs in four ways. It targets each top register's own
window, built from the partition registers behind the very pins that it
meets, which is what the per-path measure of run r14c judges and what
the specification's section 10.7 now derives. It takes the partitions'
latencies per port from their own timed layouts, with the slew at each
clock pin, rather than one mean latency per view. Its cells scale across
corners as the partitions' trees do, so a register placed at the slow
corner stays placed at the fast one. And it treats the clock gates at
the edges as capture ends, which the earlier measure left out; their
registers move with them, so each gate is copied, sized and delayed with
its registers as one group. It should hold on every layout of these
partitions because every figure it aims with is read from the layout at
hand, in the same session, by query; what it cannot foresee is the
change between the estimated and the extracted tree, which in the
working runs moved the registers 5 to 10 ps against the partitions.

4 Working runs
==============

Each step was judged at the tree step of the top on the partitions of
r13, with the arrivals estimated on placement wires against the windows,
and the promising ones were routed and timed flat on the flow's own
extraction. The routed figures are the per-path measure of run r14c
(capture early and capture late, the larger over all pairs).

=====  ==========================================================  ===============  ===============
Run    Top tree                                                    Slow (ps)        Fast (ps)
=====  ==========================================================  ===============  ===============
r14c   release 1.1: RVT tree, no latencies                         95.1 / 55.7      66.8 / 47.4
full1  LVT, latencies for every edge register, gates upsized and   54.4 / 35.7      23.7 / 19.2
       delayed, partition pins delayed one by one
full2  as full1, gates copied above 8 registers, SLVT gates        52.4 / 40.8      19.1 / 22.4
full3  as full2, partition pins left as balanced, bias 30 ps       46.1 / 52.5      27.9 / 28.3
full4  as full3, bias 5 ps                                         29.2 / 27.7      17.5 / 20.6
full5  as full3, bias 8 ps (release 1.2)                           26.0 / 23.6      15.2 / 15.6
full6  as full4, gates copied until each drives 8 or fewer         31.9 / 25.2      14.2 / 17.8
full7  as full5, gates copied until each drives 8 or fewer         33.5 / 30.7      16.9 / 18.1
full8  full5 again on the files of the release commit              26.0 / 23.6      15.2 / 15.6
=====  ==========================================================  ===============  ===============

What the runs showed:

- An RVT tree cannot hold the fast corner: with the registers placed at
  the slow corner, the top's RVT branch loses 0.50 of its delay at FF and
  the partitions' 0.57, so the top fell 20 to 30 ps early at FF (trees
  e0, e1 and e2 built of RVT, LVT and SLVT cells, at the tree step). LVT
  came closest.
- Trial trees do not converge: the tree builder rebuilt with the same
  latencies moved the registers at the edges by 13 and then 33 ps (trees
  e5 to e7), so the latencies are set once, from the table, with a bias.
  The bias moves the whole tree by steps (5 ps gave the edge registers
  -9 ps from the middle of their windows, 8 ps +15 ps, 11 and 15 ps over
  +30 ps at the tree step), which is why the bias was chosen on routed
  runs.
- Delaying each partition's clock pin to its own registers (full2) broke
  the paths between partitions: the bank's vt registers fell 40.8 ps
  after the selector's. The pins are now left where the tree balanced
  them against their views.
- A gate at an edge and its registers must sit in the same 41.6 ps. The
  response gates drove 32 registers at 49 ps behind them until copied.
  Copying the gates further (full6, full7) did not help, since the
  estimate of a small gate's delay after routing moved more.
- Between the tree step and the routed layout, the partitions' pins and
  the edge registers moved 15 to 22 ps earlier together, and the edge
  registers 5 to 10 ps against the pins. This is what is left at the slow
  corner.

5 Arrivals at every edge, before and after
==========================================

The table below gives, for each partition edge and direction, the late
clock arrival of the top's registers and clock gates at that edge, in
the chip's time, on release 1.1's layout (run r14c) and on r15's, the
arrivals of the partition registers at the other end in r15 (for the
pairs between two partitions these include the other partition's), and
the worst pair of each edge, capture less launch (early: the capture
clock is earlier). All come from the flat timing's register pairs on the
sign-off extraction.

==========  ====  ======  =================  =================  =================  =============  =============
Edge        Dir   Corner  Top registers      Top registers      Partition          Worst pair     Worst pair
                          r14c (ps)          r15 (ps)           registers r15      r14c (ps)      r15 (ps)
==========  ====  ======  =================  =================  =================  =============  =============
u_bank0     in    slow    401.6 to 417.9     420.1 to 443.0     412.1 to 432.6     39.6 late      17.5 early
u_bank0     out   slow    351.5 to 433.2     392.3 to 424.9     409.1 to 421.1     92.7 early     26.8 early
u_bank1     in    slow    400.9 to 415.1     412.4 to 433.8     412.1 to 430.6     47.6 late      16.3 early
u_bank1     out   slow    349.1 to 433.6     392.9 to 436.2     407.8 to 419.1     95.1 early     24.5 early
u_bank2     in    slow    400.0 to 416.8     420.1 to 441.9     410.7 to 432.2     55.7 late      19.5 early
u_bank2     out   slow    352.1 to 434.2     391.8 to 440.8     410.0 to 420.8     91.8 early     27.3 early
u_bank3     in    slow    402.1 to 415.5     411.6 to 432.6     407.6 to 430.3     41.8 late      16.1 early
u_bank3     out   slow    348.9 to 443.9     391.8 to 435.3     407.5 to 418.8     94.7 early     25.4 early
u_selector  in    slow    400.8 to 416.6     406.9 to 425.5     407.5 to 420.7     46.1 late      23.0 early
u_selector  out   slow    357.8 to 429.4     414.9 to 439.7     407.6 to 426.8     79.7 early     20.6 late
u_bank0     in    fast    217.7 to 226.6     243.0 to 256.5     239.4 to 255.6     40.2 late      10.6 late
u_bank0     out   fast    191.3 to 232.7     230.5 to 249.5     239.8 to 248.6     62.7 early     14.5 early
u_bank1     in    fast    215.2 to 220.4     240.5 to 258.0     239.4 to 257.7     46.6 late      12.8 late
u_bank1     out   fast    187.3 to 231.1     230.5 to 256.2     239.4 to 249.3     66.8 early     17.1 early
u_bank2     in    fast    217.2 to 224.5     243.0 to 255.9     239.4 to 255.2     46.5 late      10.2 late
u_bank2     out   fast    192.0 to 233.5     230.1 to 258.8     239.8 to 248.3     61.7 early     15.0 early
u_bank3     in    fast    211.2 to 220.7     240.3 to 258.1     239.4 to 257.4     47.4 late      12.5 late
u_bank3     out   fast    187.1 to 248.7     230.1 to 256.2     240.0 to 249.0     66.4 early     17.2 early
u_selector  in    fast    215.9 to 225.8     237.5 to 249.6     239.4 to 248.9     41.1 late      9.8 early
u_selector  out   fast    193.9 to 230.6     241.8 to 253.8     239.4 to 253.5     62.9 early     13.1 late
==========  ====  ======  =================  =================  =================  =============  =============

The partitions' registers moved about 25 ps earlier with their clock
pins, their layouts being unchanged. At the slow corner the earliest of
the top's registers and gates at each edge moved 6 to 20 ps later on the
edges into a partition and 40 to 57 ps later on the edges out of one,
where the spread of the top's ends fell from 72 to 95 ps to 25 to 49 ps; the clock gates,
which stood 47 to 95 ps before their windows, now sit within 7 ps of
them. At the slow corner 25 of the pairs are still over 20.8 ps: 21 from
a bank output into a top clock gate (the worst, u_bank2's
stat_drop_rq_idle into the copy of u_reg_block.g_counter[8]'s gate, at
27.3 ps), 3 from a bank output into a top register and 1 from a top
register into the selector. None is over at the fast corner. The top's
tree reaches the banks' clock pins at 145.9 to 146.6 ps and the
selector's at 175.7 ps at the slow corner (r14c: 168.5 to 170.2 and 204.9
ps), since the LVT trunk is faster, and the partitions' registers moved
with their pins; the tree's insertion at the top's port registers is 402
ps on the mean (393 to 440 ps).


6 Sign-off against release 1.1
==============================

Each level's verdict and record check (runs/signoff/r15) and the main
figures beside release 1.1's release run r14b are listed below.

=============  ============================  ==================  ==================
Level          Verdict and record, r15       Setup / hold r15    Setup / hold r14b
=============  ============================  ==================  ==================
shp_bank       SIGNOFF PASS, record 25 of    +11.0 / +9.8 ps     +11.0 / +9.8 ps
               25 items passed
shp_selector   SIGNOFF PASS, record 26 of    +4.7 / +9.7 ps      +4.7 / +9.7 ps
               26 items passed
shp_top        SIGNOFF PASS, record 27 of    +56.5 / +9.0 ps     +103.6 / +11.1 ps
               27 items passed
=============  ============================  ==================  ==================

The bank's and the selector's final DEFs are those of r14b byte for byte
(SHA-256 3633f933c823d36e and 302abc7120b81076, first 16 digits), so
their drop, outline, cells, port skew and global route repeat it. The
top's DEF is new (26e9de8150c52394) and equals the working run full8's.
The other figures follow.

==========================  ===================================  ===================================
Figure                      r15                                  r14b
==========================  ===================================  ===================================
Flat timing, setup / hold   +18.6 / +8.9 ps (+21.4 ps across     +18.6 / +9.7 ps (+15.4 ps across
                            the edges)                           the edges)
Top drop, VDD / VSS         2.06% / 1.87%                        2.06% / 1.87%
Top placed cells            12,118, SLVT 4.3%                    11,470, SLVT 2.7%
Top power (sign-off)        551.2 mW                             550.7 mW
Top global route overflow   1 track on 1 edge                    0
Router faults               0 at every level                     0 at every level
boundary_skew, per path     27.3 / 21.1 ps slow, 17.2 / 13.1     95.1 / 55.7 ps slow, 66.8 / 47.4
(early / late)              ps fast                              ps fast (r14c)
Pooled spread               37.3 ps slow, 21.9 ps fast           65.9 ps slow, 51.8 ps fast
Top port registers, spread  47.0 ps slow, 16.8 ps fast           20.9 ps slow, 8.1 ps fast
Mutants, with extra         bank 28 / 18, selector 29 / 18,      28 / 17, 29 / 18, 27 / 16
benches                     top 27 / 16
Mutants, own bench          bank 26 / 18, selector 28 / 16,      26 / 14, 26 / 16, 26 / 14
                            top 27 / 16
==========================  ===================================  ===================================

Reasons for the figures that fell back: the top's setup slack pays for
the latency built into the registers at the edges (up to 43 ps) and the
delays ahead of the edge gates, on paths from them to the top's other
registers; the worst hold, +8.9 ps flat and +9.0 ps at the top alone, is
now the register port's input reg_wdata[1] into
u_reg_frontend.held_wdata[1] at the fast corner, whose reg_clk tree is
also built of the LVT cells, and above the repair's 5 ps margin; 648 more cells are the
tree's LVT buffers, 20 gate copies and 50 delay buffers; the top's port
registers spread more because 32 of the 105 on clk also meet a
partition and take their latency; and the top's global route leaves one
track over the adjusted capacity at x 171.6, y 166.4 um, beside the west
mouth of the channel, where the new clock nets of the banks' pins pass
(GRT-9010 names it within the raw capacity, and detailed routing finished
without a fault). The hand-off views built by r15 time every level within 2.5 ps of
sign-off: the largest difference is 0.86 ps in the bank, 1.00 ps in the
selector and 1.71 ps at the top (its fast hold, 8.98 ps at sign-off and
7.27 ps on the views; r13: 0.59 ps).

7 Picture of the top's tree
===========================

runs/pictures/r15/shp_top_clock.png draws the top's final clock network
over its floorplan from r15's final DEF and its register pairs
(flow/scripts/clock_picture.py): 293 tree buffers, 50 of them the delay
cells ahead of the gates, 85 clock gates, 41 of them enabled across an
edge, and the 688 top registers at the edges coloured by the partition
they face, with the crowded junction north of the selector drawn again
at a larger scale. The final layouts are in runs/pictures/r15.

8 What failed or was not run
============================

- boundary_skew misses at the slow corner (27.3 ps against 20.8 ps) and
  stays listed in signoff/pending with this fifth attempt.
- The clean `.ci/run` of the release commit, beside r15, passed 14 of 15
  steps in 3,413 s: the equivalence proof of the top's final netlist gave
  no answer, since it found no partner for the 20 gate copies. The proof
  now folds each copy into its gate after checking that both have the
  same cell, enable, test enable and clock source (commit de910a7, with
  two cases, one of which must be refused), and then proves the netlist
  equal to the RTL. The sign-off command's own equivalence check passed
  on r15. A clean `.ci/run` with an empty HOME of commit b49eecd,
  which adds the folding and its cases to the release commit, passed all
  15 steps in 2,370 s, the top's final netlist proved equal to the RTL
  with its 20 copies folded.
- The sign-off command's release mode was not run, since the release
  carries a listed miss.
- The tree's estimate at the tree step is 5 to 10 ps off the routed tree;
  no correction on the routed database was tried.
