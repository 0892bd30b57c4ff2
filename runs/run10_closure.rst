.. ============================================================================
.. run10_closure.rst  Bank input paths, partition views, scan enable, edges
.. ============================================================================

==================================================
Run r10: every level to SIGNOFF PASS on the layout
==================================================

1 What was run
==============

make signoff ran in a fresh clone of commit 1710840. Against run r09 it
adds the bank's port step in the repair stage on the routed database,
partition timing views written with scan_en free, the top's own scan
enable tree, final files replaced only when their content changes, and the
summed drop check reading its inputs by real path. The RTL is that of
commit 2dbcc57, as in r09. The bank and the selector signed off side by
side, then the top. The top failed only on its pending row for the check
of the levels, which no longer had anything to hold, so the row was
removed (commit 5ef029d) and the top's whole sign-off was run again on the
same layouts, with the benches of that commit, and the hand-off views were
built from it. make signoff took 1 h 59 min on 11 cores, of which the top's
sign-off took about 45 minutes. Its last step, the hand-off views, failed
at the top only because the top's second sign-off run, started meanwhile,
had emptied its folder. The views were built again after that run (make
views, 19 minutes): GDS, LEF, Liberty at three corners, netlist, SPEF and
the stand-alone SDC by mode for every level, and at every level each worst
slack of the views' timing lay within 2.5 ps of sign-off's. The top's final
DEF kept the digest that sign-off judged.

2 Results
=========

The figures below are the sign-off command's, at its own extraction.

=============  ========  ===========  ==========  ===============  =============
Level          Verdict   Setup WNS    Hold WNS    IR drop VDD/VSS  Placed cells
=============  ========  ===========  ==========  ===============  =============
shp_bank       PASS      +5.1 ps      +7.2 ps     0.461%/0.477%    60,145
shp_selector   PASS      +8.4 ps      +9.9 ps     0.261%/0.299%    17,836
shp_top        PASS      +37.3 ps     +4.6 ps     1.81%/2.16%      11,490
=============  ========  ===========  ==========  ===============  =============

The placed total is 4 x 60,145 + 17,836 + 11,490 = 269,906 cells, 6.9%
under the 290,000 of the estimate. Scan shift passed through every chain
(bank 12, selector 6, top 59), the four-state check passed on the RTL and
the final netlist of every level, and flat timing across the top and its
partitions passed in both modes at both corners: setup +25.6 ps and hold
+7.0 ps at worst, and +18.1 ps of hold on paths across partition edges at
FF (r09: +26.8, +5.0 and +14.9 ps).

3 Bank input paths
==================

In r09 the bank missed setup by 4.3 ps from ev_data[9] into
u_intake.arrival_data[9]. The layout tool already takes the reference
register's late arrival for input setup, as sign-off does, and read the
path at +0.2 ps. The difference of 4.5 ps came from two causes. Its
extraction gave the port wire 14.19 fF where sign-off's gives 15.54 fF, so
the outside driver took 26.5 ps against 37.3 ps. Its reference register
was chosen when the tree was built, on estimated wires
(u_ctrl.read2_entry[110]), not the one that sign-off picks on the routed
tree (g_wheel[2].u_wheel.bitmap[44]). Its repair saw the path inside its
6 ps margin but had no move, because the input buffer already stood beside
its register at the end of a 69 um wire. On outputs the tool does time the
reference as a capture clock, early for setup and late for hold, and read
cand_finish[19] 5.7 ps short of hold where sign-off had 14.0 ps.

The repair stage (flow/scripts/eco.tcl, enabled by SHP_ECO_PORT_MARGIN in
the bank's settings) now reads the constraints again on the extracted
tree, so that the reference is chosen as sign-off chooses it, gives every
output a plain delay from the clock edge less the reference's late arrival
at SS for setup and its early arrival at FF for hold, and moves the buffer
of every input under 15 ps of setup onto its pin as a BUFx6f. 16 inputs
were moved. The worst slack of each port group, func mode, from sign-off's
timing, is listed below for r09 and for the repaired r09 layout. Run r10
gave the same bank layout, with setup +5.1 ps at vt[38] and hold +7.2 ps.

========================  =====  =======  =======  =========  =========
Group                     Check  r09 SS   r09 FF   after SS   after FF
========================  =====  =======  =======  =========  =========
ev_valid, ev_data         setup  -4.3     +81.6    +7.3       +82.6
ev_valid, ev_data         hold   +19.5    +15.5    +11.7      +10.4
grant_valid               setup  +31.6    +83.8    +28.7      +83.9
grant_valid               hold   +28.3    +30.3    +25.3      +30.3
vt                        setup  +6.7     +74.6    +5.1       +70.5
vt                        hold   +16.6    +17.7    +12.9      +16.6
rst_n                     setup  +24.2    +82.2    +22.0      +82.6
rst_n                     hold   +22.5    +23.3    +19.0      +22.9
scan_in                   setup  +65.3    +172.6   +62.2      +172.6
scan_in                   hold   +28.9    +17.8    +25.9      +22.0
candidate out             setup  +31.4    +95.3    +8.0       +83.5
candidate out             hold   +56.8    +14.0    +77.9      +20.4
responses out             setup  +38.4    +100.9   +13.1      +87.5
responses out             hold   +60.7    +16.4    +90.0      +29.3
statistics out            setup  +47.5    +106.6   +19.2      +92.2
statistics out            hold   +60.7    +16.8    +88.7      +28.9
========================  =====  =======  =======  =========  =========

The port registers stay within 22.5 ps (SS) and 10.8 ps (FF) of the mean
against 41.65 ps. The hold repair spends output setup down to its 6 ps
margin, so the candidate outputs fell from +31.4 to +8.0 ps at SS, and
input hold at FF fell by about 5 ps. The 15 ps margin rests on the one
path's measured difference between the two extractions.

4 The top's views, scan enable and final files
==============================================

The partitions' views are written with scan_en free, one corner a session,
so the clk to scan_out arcs stay in them. Each partition ANDs its chain
ends with scan_en, so the top's func constraints hold the partitions'
scan_out pins at 0 with a written reason, and shift mode times all 54
partition scan_out paths (worst +6.72 ns). The flow-only constant of the
top's views SDC is gone, and the port buffering now buffers scan_out[50]
and [51]. constrained and crossings pass at the top in both modes.

Synthesis had left 117 buffers on scan_en, and the flow's port buffering
skips an input under case analysis. A hook before the placement repair
(flow/scripts/scan_enable_tree.tcl) removes them and builds a tree of an
input buffer, BUFx8 branches of 8 and BUFx4 leaves of at most 16 pins
within 40 um (264 leaves, 40 branches and 8 roots over 2,844 pins). The
worst slew at the top is now 183.5 ps at scan_enable_2_0/A against
320 ps (r09: 322.8 ps on 31 pins).

The summed drop check refused r09 because it compared sign-off's relative
input paths with an absolute one, not because the DEF had changed. It now
compares real paths, and final views, LEFs and GDS are written again only
when their content changes. In r10 the sums are 2.27% on VDD and 2.64% on
VSS with a bank, and 2.07% and 2.46% with the selector, against 3%. Given a
copy of the top's final DEF with one line added, the check refused the
pairing ("did not judge the current" DEF), as it must.

5 Clock spread at the partition edges
=====================================

The target boundary_skew (20.8 ps) is still missed in r10. Three
attempts were made, each from a different cause.

=========================================================  =================  ============
Attempt                                                     Slow / fast (ps)   Run
=========================================================  =================  ============
none (tree builder alone)                                   39.6 / 37.2        r09
1: each view's tree path at its port registers' mean        47.5 / 47.6;       working run,
latency, the top's tree balanced to it                      49.7 / 39.0        r10
2: 1 with the tree builder bounded (-max_skew 10)           42.2 / 27.6        working run
3: 2 with the selector's departure-queue gate moved to an   15.0 / 17.8        working run
earlier tap and 8 ps added to the bank views' latency
=========================================================  =================  ============

The default tree builder trades skew for timing, and near-identical runs
gave 33 to 47 ps. The selector's own port registers spread by 20.1 ps at
SS because 12 flops of u_departure_queue.g_entry[0] stand behind a clock
gate at 221.4 to 221.8 ps, against 201.7 to 213.8 ps for the other 584.
Moving that gate to an earlier tap brought them to 212.0 to 212.8 ps and
the selector's spread to 11.2 ps. Flat timing placed every partition's
port registers 13 to 15 ps after the top's facing registers, and feeding
that offset back into the views overshot, because the tree builder does
not follow it one for one. Attempt 3 met the target at a bank offset of
8 ps, but 6 ps gave 29.1 / 26.3 ps and 10 ps gave 31.8 / 25.1 ps, and the
offset would put into the hand-off views a latency that is not the bank's
own. Its scripts were therefore not taken into the flow. A step inside the
top after its tree is built, which delays the leaves of the top's facing
registers or moves the partitions' clock pins to other taps, is the next
one to try.

The target check adds each partition's own run, whose clock is driven by a
BUFx4, to the arrival at its clock pin, so it counts that driver twice. On
the attempt 3 layout it read each edge 3.0 to 5.5 ps later at SS and 2.1
to 2.3 ps later at FF than flat timing.

6 What failed or was not run
============================

- boundary_skew misses (section 5), and stays in signoff/pending.
- The RTL is that of commit 2dbcc57: the paced advance of V that the
  specification now gives (sections 2.4 to 2.8) is not in it, so the review
  runs r1_paced, e1_round_trip, e2_dep_hold and held_release miss, as
  listed.
- The mutant check passed at every level. Survivors of r10: bank 12, 13,
  17, 18, 91, 94, 96, 101, 102; selector 15, 17, 99; top 6, 7, 8, 92, 94,
  100, 101, 103, 108. The mutant checks were run again at every level with
  the case benches added after commit 1710840 as extra benches (bank
  947 s, selector 422 s, top 1,816 s, two jobs each), and they killed bank
  91, 101 and 102, selector 17 and top 92 and 101; the top's whole sign-off
  run at commit 5ef029d carries them too. With the
  bench of commit 5ef029d the selector's outstanding-table survivors 21
  and 103 appear, because the held-departure case that caught them moved
  into the review run held_release.
- Survivors with no killing test, and what each changes, are listed
  below. None is shown equivalent by a proof; the reasons given are
  arguments from the specification and the RTL.

  ==============  ================================================================
  Survivor        Change, and why no test kills it yet
  ==============  ================================================================
  bank 12, 17     advance_known claim terms: they change only when a current
                  bucket moves, and every bench gives identical departures
  bank 13         a group number bit of the shaping coarse wheel: a walk of a
                  tunnel through all 32 groups does not show it
  bank 18         a carry of the fine distance that acts only when V crosses a
                  2^35 boundary
  bank 94         SF occupancy no longer raises pending; the specification
                  (section 3.8) lists no such cause, so a jump may only come a
                  few cycles earlier, to a bound that is still valid
  bank 96         a drain's head read can be taken while the drained wheel's own
                  head read is displaced in the same cycle: a real fault, which
                  no bench reaches
  selector 15     one bank's scrub wraps counted in its partner's counter: shows
                  only when two paired banks scrub at different rates in one epoch
  selector 21,    the outstanding table's scan: caught before by the
  103             held-departure case now in the review run held_release
  selector 99     the wrong source index of a pair in the jump search: needs two
                  banks of a pair presenting shaping candidates at one jump
  top 6           as bank 18, in bank 0
  top 7           bank 3's intake busy flag: the event queue's activation flag
                  covers the bank's delay unless an activation waits longer
  top 8           rdata_load in any state on response_seen: a bank answers only a
                  register event, once, and the core leaves its wait state only
                  on that answer
  top 94          a weight write on a tunnel being reloaded in bank 1 with a
                  grant right after, not reached
  top 100         a drain starting while a filing targets that wheel: a
                  same-cycle race that no bench reaches
  top 103         a filing commit waits while the candidate path writes any
                  wheel's head: it changes only timing, by one cycle at most
  top 108         drain_cool bit 1: not analysed
  ==============  ================================================================

- The lock check reads N/A in the clean clone, which has no reference lock
  beside it.
