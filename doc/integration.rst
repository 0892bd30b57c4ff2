.. ============================================================================
.. integration.rst  Notes for chip integration of the shaper
.. ============================================================================

=================================
Lenzburg-SHP Integration Notes
=================================

1 Block
=======

The shaper is one hardened block, shp_top, which contains four copies of
the bank partition shp_bank and one selector partition shp_selector. It
schedules the 4,096 tunnels of one 400G egress pipeline, and the gateway
uses four instances of it. The function is given in the Lenzburg-SHP
Shaper Specification and the ports in the Lenzburg-SHP Shaper Interface.
The block is 420.552 x 321.84 um in run r13. Figures below that come
from a layout name their run. Run r13 is `make signoff` of commit 75d2339
from a clean checkout, and every level gives SIGNOFF PASS on it. Run
r14b, the release run of release 1.1 (commit ba7c81d), and run r14
before it rebuilt r13's final DEFs byte for byte and repeat its timing,
drop and view figures, so the figures of r13 below are those of release
1.1. Run r15, the release run of release 1.2 (commit 79ef4ea), rebuilt
the partitions' final DEFs of r13 byte for byte and lays out the top
with its clock tree designed for the partition edges in the same outline.
Where the top's figures of r15 differ, they are given beside r13's.

The RTL on main since release 1.0 (from commit 7207ef3) adds the paced
advance of virtual time. At the block's edge this changes the scan ports
to 61 chains (section 4) and the outline, with taller selector and bank
outlines. Release 1.0 (commit 6041680) is 414.072 x 317.52 um. Its
figures come from run r10, the layout that commit 1710840 builds, and run
r11, its sign-off run, rebuilt the final DEFs of r10 byte for byte, so
figures of r10's layout hold for release 1.0. Run r07 is the layout that
commit c4d2fe8 builds.

2 Ports
=======

The block's pins are placed by interface as shown below. The external
delays and the time left inside the top are given in the Lenzburg-SHP
Shaper Specification, section 10.5, and the pin positions in section 10.4.

=================  ====================================================  =======  =====
Interface          Ports                                                 Clock    Edge
=================  ====================================================  =======  =====
activation         act_valid, act_ready, act_data[31:0]                  clk      west
requeue            rq_valid, rq_ready, rq_data[31:0]                     clk      west
departure          dep_valid, dep_ready, dep_data[15:0]                  clk      west
egress credit      egr_credit[15:0]                                      clk      east
register port      reg_req, reg_write, reg_addr[15:0], reg_wdata[31:0],  reg_clk  north
                   reg_ack, reg_rdata[31:0]
core clock, reset  clk, rst_n                                                     south
register clock,    reg_clk, reg_rst_n                                             north
reset
scan               scan_en, scan_mode, scan_in[60:0], scan_out[60:0]              south
=================  ====================================================  =======  =====

The queue manager sits next to the west edge. Its round trip from a
departure to the matching requeue sets the highest departure rate, as
given in the Lenzburg-SHP Shaper Interface, section 3.3. The signal pins
are on M4 on the west and east edges and on M5 on the north and south
edges.

3 Clocks and resets
===================

The block has two clocks, which must be treated as asynchronous to each
other. Only two-flop synchronizers and words that a level handshake holds
steady cross between them, and every crossing is bounded to one clk
period in the constraints.

=======  =======  =====================  ========  ==========================
Clock    Edge     func                   shift     Serves
=======  =======  =====================  ========  ==========================
clk      south    0.833 ns (1.2 GHz)     10 ns     core, banks and selector
reg_clk  north    5.0 ns (200 MHz)       10 ns     register port front end
=======  =======  =====================  ========  ==========================

reg_clk may run slower than 200 MHz and may stop while no access is in
progress.

The clock enters at the south end of the spine and runs north to the
partitions and the top's flops. In run r15 the mean arrival at the
top's port registers is 402 ps at the slow corner (393 to 440 ps) and
240 ps at the fast one (r13: 413 and 220 ps). The top's tree is built of
LVT cells and places each of its registers at a partition edge against
the partition registers that it meets; it reaches the banks' clock pins
at 145.9 to 146.6 ps and the selector's at 175.7 ps at the slow corner
(r13: 168.5 to 170.2 and 204.9 ps). The trees, their insertion
delay and their spread are given in the Lenzburg-SHP Shaper
Specification, section 10.7.

Both resets are active low and asynchronous at the pin, and each is
synchronized inside the block. They may be asserted alone or together,
with any overlap, and each must be held for its minimum length while its
clock runs: 8 clk cycles for rst_n and 4 reg_clk cycles for reg_rst_n
(Lenzburg-SHP Shaper Interface, section 7.1). A core reset alone clears
all scheduling state and starts the reset sweep of the tunnel tables, and
the block takes no activation or requeue until the sweep has finished,
within 300 clk cycles after rst_n rises. The register front end is not
reset by it. An access that the core answered at least 3 reg_clk cycles
before entering reset keeps that answer, and one answered later or not at
all can be served again against the state after the reset. A register
port reset alone clears only the front end, and an access that the core
had already taken is completed without acknowledge. The outcome of an access in the first cycle after each
reset is given in the Lenzburg-SHP Shaper Interface, section 7.4.

4 Scan
======

The block has 61 scan chains of SDFH flops, with chain 60 on reg_clk and
the others on clk. Each stage inverts, so a chain with an odd number of
flops returns its input inverted. The chains by level are listed below
(run r13, whose scan shift check shifted all 61 without a wrong bit), and
the mapping of scan_in and scan_out bits to levels is
given in the Lenzburg-SHP Shaper Specification, section 9.

============  ============  =======  ======================
Level         Top bits      Clock    Flops in each chain
============  ============  =======  ======================
u_bank0 to 3  [0] to [47]   clk      896 or 897
u_selector    [48] to [55]  clk      931 or 932
shp_top       [56] to [59]  clk      674
shp_top       [60]          reg_clk  90
============  ============  =======  ======================

In shift mode scan_en and scan_mode are 1 and both clocks run at
100 MHz, so a load of the longest chain takes 9.32 us. The scan ports are
timed in shift mode with 2.5 ns of external delay on each side. Every
scan_out bit is 0 in func mode, and scan_in has a func budget of 100 ps
because the tester holds it steady. scan_en and scan_mode are not timed,
so the tester must change them only while the clocks are stopped.
scan_mode also lets the reset pins act without their synchronizers.

5 Power
=======

The block has one power domain, with the nets VDD and VSS. The
partitions have their power pins on M6. The top carries power on M8 and
M9, and its VDD and VSS pins are its vertical M9 straps, 2.0 um wide,
each net every 6.25 um (67 pins of each net in run r13, 66 in r10). The
feed that the grid is designed and analysed for, and the share of the 3%
static drop between the levels, are given in the Lenzburg-SHP Shaper
Specification, section 10.6. The power and static drop of run r13 are
listed below, from the sign-off reports. Both are taken at the typical
corner (0.70 V) and 1.2 GHz, on the simulated workload of sign-off's
power check.

============  ==========  ============  =============  ============  =====
Level         Power (mW)  Current (mA)  Drop VDD (%)   Drop VSS (%)  Share
============  ==========  ============  =============  ============  =====
shp_bank      135.0       193           0.40           0.43          0.6%
shp_selector  8.9         12.7          0.36           0.41          0.6%
shp_top       550.7       787           2.06           1.87          2.4%
============  ==========  ============  =============  ============  =====

The top's figure includes its four banks and the selector. The 48
memories draw most of it. The top's drop is taken with the block fed at
its 48 pads, as the specification's section 10.6 gives them. With a
partition's own drop added it reaches 2.46% on VDD, within the 3%. In
release 1.0 (run r11) a bank drew 133.0 mW, the selector 4.7 mW and the
block 538.5 mW, and the top's drop read 1.81% on VDD and 2.16% on VSS.

6 Views and timing
==================

The views below are built for shp_top, shp_bank and shp_selector from the
final layouts and the sign-off run by make views, and stand in
build/views/LEVEL.

=========  ==============================================================
View       Content
=========  ==============================================================
GDS        routed layout, with the partitions and macros merged into the
           top
LEF        abstract with pins, obstructions and power pins
Liberty    timing views at the slow, typical and fast corners, each
           written with that corner alone loaded
netlist    routed Verilog netlist
SPEF       parasitics of sign-off's own extraction of the final layout,
           one set for every corner
DEF        final layout
SDC        constraints of func and shift mode, which stand alone
=========  ==============================================================

The project's constraints count every port budget from the mean clock
arrival at the level's registers, and find the register nearest that mean
when they are read. The hand-off SDC is written from them on the final
layout with that register resolved and named as each budget's reference
pin, one register for all three corners, and with every clock
propagated. It names no helper and reads into any timing tool. make views
then times each level in a plain session from these views alone, at every
mode and corner, and fails if a worst setup or hold slack differs from
sign-off's by more than 2.5 ps. Sign-off picks the reference register in
each corner's session and the hand-off file one register for all three.
In run r13 the hand-off file's registers lie within 0.25 ps of the mean
arrival, taken midway between early and late, at every corner (r11: the
registers of both within 0.34 ps). The checks read the early or late
arrival, which differed between the two registers by up to 1.9 ps in
r11. The worst slacks of run r15 (the partitions' equal r13's) over
both modes and all three corners are compared below, as make views
printed them, with r13's top beside. The largest difference
is that of any one mode, corner and check.

============  =========  =========  =========  =========  ===============
Level         Setup,     Setup,     Hold,      Hold,      Largest
              sign-off   hand-off   sign-off   hand-off   difference
              (ps)       (ps)       (ps)       (ps)       (ps)
============  =========  =========  =========  =========  ===============
shp_bank      10.96      11.69      9.80       9.80       0.86
shp_selector  4.71       4.63       9.67       9.67       1.00
shp_top       56.48      56.48      8.98       7.27       1.71
shp_top, r13  103.56     103.14     11.09      11.09      0.59
============  =========  =========  =========  =========  ===============

Release 1.3 (commit 50db6bb, release run r21) lays out the selector with
the pace's line track in a taller outline and keeps the bank's and the
top's. Release 1.4 (run r22) lays out every level again, and its
release run r23 repeats the same final DEFs and views. Their views
compare with sign-off as below. The bank's views of r22 and r23 read its hold at
the slow corner 0.01 ps short, where sign-off reads +0.87 ps.

======================  =========  =========  =========  =========  ==========
Level                   Setup,     Setup,     Hold,      Hold,      Largest
                        sign-off   hand-off   sign-off   hand-off   difference
                        (ps)       (ps)       (ps)       (ps)       (ps)
======================  =========  =========  =========  =========  ==========
shp_bank, r22, r23      1.27       0.73       0.87       -0.01      1.26
shp_selector, r22, r23  5.37       5.18       9.22       9.61       1.26
shp_top, r22, r23       94.20      95.80      9.25       9.25       1.60
shp_bank, r21           6.63       4.72       8.89       8.89       1.91
shp_selector, r21       8.48       6.74       9.68       9.69       1.77
shp_top, r21            101.42     101.42     12.03      11.96      2.14
======================  =========  =========  =========  =========  ==========

In release 1.0 (run r11) the largest difference was 1.43 ps. With the
reference pins left out, so that the budgets count from the clock edge at
the port, the selector's func setup and hold slacks at the slow corner
read -177.0 and -159.2 ps on the views of run r07, which shows what the resolved pins
carry.

A plain session reads the kit's Liberty (and, for shp_top, the
partitions' timing views of the same corner), the netlist, the SPEF and
the SDC, in that order. The kit's sequential Liberty puts a condition on
the clock gates' CLK to GCLK arc that disables it when scan_en is held at
1, so that in shift mode every register behind a clock gate loses its
clock. In the selector of run r07 the worst shift setup slack then read
56.6 ps better than sign-off's. Sign-off reads that arc without the
condition, and so must an integrating team.

A timing view's clock pin carries the mean register latency of its level
at its corner, and its port arcs hold the level's paths from that point.
The chip times the block at the top level with shp_top's views, or flat
with every level's netlist and SPEF under the hand-off SDC of shp_top.
That SDC derates the memories' cells by 10% each way wherever their
Liberty is loaded, as the banks' own constraints do.
The partitions' port budgets (Lenzburg-SHP Shaper Specification,
section 10.5) are already inside the top's timing, and are needed only to
retime one partition alone from its own views.

7 Keep-out
==========

A 30 x 30 um area, centered 35 um north of the center of the block's
outline, is left for the chip's process-voltage monitor. In block
coordinates (run r13) it spans x = 195.276 to 225.276 um and y = 180.920
to 210.920 um (release 1.0, run r10: x = 192.036 to 222.036 um and y =
178.760 to 208.760 um). The block places no cells in it and no wires on
M1 to M7. M8 and M9 are not blocked.

8 Layers
========

The block uses the layers below. The monitor in the keep-out may use M1
to M7 there, and the chip may route over the block on no layer, because
the top's grid takes M8 and M9 everywhere.

=======  ======================================  ==========================
Layer    Partitions                              Top
=======  ======================================  ==========================
M1       cells                                   cells
M2, M3   signals                                 signals
M4       signals, clock, pins                    signals, clock, pins
M5       signals, clock, pins                    signals, clock, pins
M6       signals, clock, power pins              signals, clock
M7       not used                                signals, clock
M8, M9   not used                                power, M9 power pins
=======  ======================================  ==========================

9 Deviations and open items
===========================

The RTL of main is that of release 1.5 (commit 293736c). It builds the
advance rules of the Lenzburg-SHP Shaper Specification, sections 2.4 to
2.8, with the line track, and the order hold behind a set-aside drain of
section 3.3, which keeps one departure in 3 cycles at line rate with 256
backlogged tunnels in each bank. In run r24 both partitions give SIGNOFF
PASS on the layouts of release 1.5. The top is not signed off on them,
and the views of section 6 are those of release 1.4 until it is. The
functional items below stay open, each with its bench run:

- Where every departure needs a jump, the other tunnels get less than
  1/W, and no lowest share is guaranteed (specification, section 2.1,
  and the Lenzburg-SHP Design Review, section 8, case W5, bench run
  e1_every_jump).
- Behind a long drain a tunnel of a later passed bucket is filed some 20
  cycles after V passes its bucket, so V can be up to about two fine
  buckets past it (drain_eligibility).
- Behind a set-aside drain the bank holds later buckets' tunnels against
  an estimate of the unread rest taken from the tunnels read, so a tunnel
  of the rest whose L x W is smaller than every one read can be overtaken
  (specification, section 3.3; setaside_rest_order, where 25 of 30 later
  tunnels leave before the first of the rest).
- Beyond line rate with 16 tunnels in each bank the departure interval
  lies within about 1% of 3 cycles, and some draws exceed it
  (beyond_line_rate at seeds 2 and 4, 3.009 cycles).
- A write of W that reaches a bank 7 cycles after the previous register
  event, after a reset of the register port alone, can meet the previous
  write's table write still pending (design review L2).

dr02_short_frames, the wheels run's DR-02 case with 64-byte frames, was
listed as a miss of release 1.1 because its check came from a model
without the pace track. The near tunnel takes 13 of the first 200
departures, within the 8 to 31 that the specification derives in
section 2.9, and the run passes.

Release 1.0 gives SIGNOFF PASS at every level, but its RTL does not meet
every rule of the specification. Its deviations are listed in the
specification's section 12, with the conditions under which each shows
and the bench run that measures it:

- R1, paced tunnels (bench run r1_paced)
- E1, a long round trip (e1_round_trip)
- E2, departures held at the port (e2_dep_hold)
- the held departure's release (held_release)
- E6, a requeue in the intake against an expiring visit (e6_intake_expiry
  passes; the race is not reachable from the ports)
- the bank's drain head read in its granting cycle: examined, and not a
  deviation (the state that the surviving mutant 96 needs is not reached)
- a jump of V past a tunnel in the shaping coarse wheel
  (bank_jump_bound)

Other open items:

- The clock skew between the launch and capture registers of a path
  across a partition edge reaches 27.1 ps early and 31.4 ps late at the
  slow corner on the layout of release 1.5 (13.4 and 18.3 ps at the fast
  one), by flat timing on the flow's results, against 20.8 ps. The worst
  pairs end at the clock gates of the top's statistics counters and
  responses and at the registers behind them. The block is therefore not
  signed off.
- The final DEF keeps the keep-out's M1 to M7 obstruction, but the LEF
  obstructs M1 to M9 over the whole outline, the keep-out included, so
  the monitor cannot yet be placed from the abstract (r13 as in r10).
- The kit gives the macros' Liberty at the typical corner only, so macro
  timing at the slow and fast corners is an estimate, taken with 10%
  derates each way.
- The bump pitch of 50 um and the pad sites are assumed and must be
  confirmed by the chip.
