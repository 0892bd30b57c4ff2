<!-- ======================================================================= -->
<!-- README.md  Lenzburg-SHP shaper implementation                            -->
<!-- ======================================================================= -->

# Lenzburg-SHP WF2Q+ shaper

The shaper schedules the 4,096 tunnels of one 400G egress pipeline of a
VXLAN gateway by WF2Q+. Four bank partitions each keep 1,024 tunnels in a
tunnel table and four two-level timing wheels and present their earliest
eligible finish tag; a selector partition picks the smallest of the four,
advances virtual time and issues the departure. The top holds the
queue-manager interface, the crossbar and event queues, the register port on
its own clock, and the reset distribution. The design is built in ASAP7 for
1.2 GHz at the SS corner, with 48 SRAM macros and BUCKETS = 1,024.

![Final layout of the top of release 1.5 (the layout of commit 5c2f244): banks blue, selector green, top-level cells violet, table and head memories orange and yellow](runs/pictures/r24/shp_top_final.png)

**Status: not signed off.** Main holds release 1.5. Its RTL (commits
04cf12d and 293736c) keeps line rate behind the bank's drain-order hold,
and its layout settings (up to commit 5c2f244) lay every level out again.
In run r24 the sign-off command gives SIGNOFF PASS at shp_selector and
shp_bank on their final layouts. The top has not been signed off on this
layout: its sign-off run had not ended when these figures were written
(record `runs/run24_release.rst`). Scan shift (12, 8 and 61 chains) and
the four-state RTL and netlist runs pass on the final netlists of every
level; flat timing on sign-off's results and the hand-off views of the
top have not been run on this layout. By the flow's own
results, flat timing meets setup and hold, and the boundary skew reads
27.1 ps early and 31.4 ps late at the slow corner against 20.8 ps, which
is worse than the 27.3 ps of release 1.2 on the late side. The open items
are in `signoff/pending` and in the section on what is open below.
Releases 1.4 (commit ee76eb5, run r23), 1.3 (commit 50db6bb, run r21),
1.2 (commit 79ef4ea, run r15), 1.1 (commit ba7c81d, run r14b) and 1.0
(commit 6041680, run r11) stay described below with their rebuild
recipes.

## Release 1.5

| | |
|---|---|
| Release | 1.5 |
| Commit | 5c2f244 (RTL of 293736c, layout settings of ca6b211, beaa614, 210a2bc, 7120064, 28a0039, 71c3dfe and 5c2f244) |
| Runs | r24: the sign-off command with `--record` on each partition, on the layouts of commit 5c2f244 (bank) and 7120064 (selector, whose settings and netlist did not change after it), record `runs/run24_release.rst` |
| Verdicts | SIGNOFF PASS at shp_selector (27 passed) and shp_bank (28 passed), each with its record renewed; shp_top not signed off |
| Hand-off views | the bank's built on this layout, each worst slack within 2.01 ps of sign-off's (tolerance 2.5 ps); the selector's and the top's not |

Release 1.5 mends the throughput that the order hold of release 1.4 cost
where banks hold many backlogged tunnels, keeps the order of release 1.4
behind a set-aside drain, and lays every level out again against the
layout targets that release 1.4 missed.

| Fault | Mend | Cases | Release 1.4 | Release 1.5 |
|---|---|---|---|---|
| The order hold kept each bank's candidate back while a drain was set aside or had read no tunnel, so crowded banks fell behind line rate | the hold applies only to a candidate whose S lies after the set-aside bucket, against an estimate of the unread rest (the least F less S offset read), and ends at the bucket's last read; where it holds the presented candidate while the drain is set aside, the two drains change places once (specification, section 3.3) | line_rate_rounds, beyond_line_rate (make bench-throughput-runs) | 3.280 cycles a departure, CREDIT up to 41,333 bytes; 3.027, 3.038 and 3.021 | 3.000, CREDIT at most 1,166 bytes; 2.985, 2.973 and 2.974 (seed 1) |

The order runs setaside_order, drain_row_order, c2_drain_order and
c1_resumed_drain pass on release 1.5 as on release 1.4. The estimate
of the unread rest can be wrong where the tunnels read first have a
larger L x W than the rest: in setaside_rest_order 25 of 30 later
tunnels leave before the first of the rest, where behind a drain in list
order none does (specification, section 3.3). beyond_line_rate misses at
seeds 2 and 4 (3.009 cycles in its second phase), and over 26 drawn cases
of 14 to 16 tunnels a bank at seed 1 two read 3.005 and 3.012 cycles,
where the RTL of release 1.4 with the hold tied off reads at most 3.001
on the same draws.

The figures below come from run r24's sign-off runs of the partitions
and, where a row says so, from the flow's own results (OpenSTA on the
flow's extraction, and flat timing and target scripts on the flow's
results, not on sign-off's).

| Target | Specification | Release 1.5 | Release 1.4 (r23) | State |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | bank +1.5 ps, selector +13.2 ps (r24); top +66.8 ps and flat +13.1 ps by the flow | +1.3, +5.4, +94.2; flat +32.7 | partitions met, top not signed off |
| Hold at SS and FF | 8 ps uncertainty | bank +5.2 ps, selector +6.7 ps (r24); top +9.5 ps and flat +7.6 ps by the flow | +0.9, +9.2, +9.2; flat +9.2 | partitions met, top not signed off |
| Throughput, banks spread | one departure per 3 cycles | workload 2.646 cycles, wide 2.911 (selector's bench check in r24, seed 1); line_rate_rounds 3.000, beyond_line_rate 2.985 / 2.973 / 2.974 (seed 1) | 2.682, 2.928; 3.280; 3.027 / 3.038 / 3.021 | met at seed 1; beyond_line_rate misses at seeds 2 and 4 |
| Outline | top at most 136,000 um2, bank 26,700, selector 7,400 | bank 26,613 um2, selector 7,385 um2 (r24); top 135,804 um2 by the flow | 26,613, 7,190, 135,805 | met |
| Starting utilization | banks 62%, selector 68%, within 2 points | selector 69.6% by the flow's target script | 71.6% | met |
| Port skew of the partitions | at most 20.8 ps | bank 12.6 ps slow, 9.3 ps fast; selector 16.5 ps, 8.8 ps, by the flow's target script | 23.3, 10.0; 13.4 | met |
| Clock skew at partition edges, per path | at most 20.8 ps | slow capture early 27.1 ps, late 31.4 ps (without clock gates 21.3, 31.4); fast 13.4, 18.3 ps (1,538 pairs), by flat timing on the flow's results | 40.8, 51.4; 25.8, 18.3 | open, listed |
| Bank hand-off views, hold | meet hold | +3.8 ps slow, +4.4 typical, +5.6 fast in the views (sign-off +5.2, +6.4, +6.9); setup +0.15 ps slow in the views against +1.5 at sign-off (make -f flow/flow.mk flow-views-shp_bank) | -0.01 ps at the slow corner | met |
| Mutants, bank | 26 of 30 and 14 of 20 | 26 and 18 with the extra benches, 24 and 18 by its own bench (r24); survivors 2, 11, 16, 23, 92 and 97 | 24 / 19 by its own bench | bank below the bar by its own bench |
| Coverage, bank | 90% of lines and branches | 99.2% and 98.6% (r24) | 99.2 / 98.2 | met |
| Static drop, partitions | 0.6% per rail | bank 0.35%, selector 0.31% (r24) | 0.46%, 0.25% | met |
| Power (TT) | reported | bank 135.9 mW, selector 8.6 mW (r24) | 135.6, 8.7 | reported |
| Mutants, selector | 26 of 30 and 14 of 20 | 28 and 18 with the extra benches, 26 and 16 by its own bench (r24) | 26 / 16 by its own bench | met |
| Coverage, selector | 90% of lines and branches | 100% and 100% (r24) | 100 / 100 | met |

Listed misses (`signoff/pending`):

| Item | Figure | Limit or rule |
|---|---|---|
| boundary_skew | slow capture early 27.1 ps, late 31.4 ps; fast 13.4 ps, 18.3 ps (flow's results) | at most 20.8 ps |

## Release 1.4

| | |
|---|---|
| Release | 1.4 |
| Commit | ee76eb5 (RTL of 7ce1c9f, layout settings of fc49d9f and 208ecde, bench lists of ee76eb5); the top's record of 703dab3 |
| Release run | r23: `make signoff` from a clean checkout of ee76eb5 with an empty build folder and no record renewal, record `runs/run23_release.rst`; r23b: the top's run repeated from a checkout of 703dab3 on r23's build. The final DEFs equal those of run r22 (the sign-off command with `--record` on the layout of 208ecde, record `runs/run22_release.rst`) |
| Verdicts | SIGNOFF PASS at shp_bank (29 passed) and shp_selector (28 passed), record check passing; shp_top in r23 29 passed and record failed on power_mw, in r23b SIGNOFF PASS (30 passed, record 27 of 27; run r23b); scan shift, four-state and flat timing pass; own targets 17 pass, 4 miss (boundary_skew, bank port_skew, selector utilization_start and floorplan_final), so not signed off |
| Hand-off views | built by r23 at every level, each worst slack within 1.60 ps of sign-off's (tolerance 2.5 ps), as in r22; the bank's hold at the slow corner reads -0.01 ps in the views against +0.87 ps at sign-off |

Release 1.4 mends two scheduling faults of release 1.3 at their causes
and is laid out again at every level. Each fault has cases of its own
among the bench's review runs, which fail on the RTL of release 1.3 and
pass on this one.

| Fault | Mend | Cases | Release 1.3 | Release 1.4 |
|---|---|---|---|---|
| Behind a set-aside drain, tunnels of later buckets were granted ahead of the unread rest of the earlier bucket, and a resumed drain could be set aside again before it read a tunnel | a resumed drain reads a tunnel before another set-aside; from the first set-aside until the bucket is drained, the bank shows its candidate only while its F lies less than two fine buckets after the earliest F read from that bucket, and never while the drain is set aside | setaside_order, drain_row_order, c1_resumed_drain, c2_drain_order | a Q 43 fine buckets out of F order with 186 of 200 P waiting; 2 (up to 10) in drain_row_order; six set-asides at one tunnel | every P before any Q; every bank within one fine bucket; one tunnel between set-asides |
| A tunnel that keeps up fell short of 1/W beside a tunnel limited by its round trip once the queue manager answered later than about 60 cycles | while the pace applies, a held F lies ahead and no tunnel waits, V follows the line track once it leads by PACE_DRIFT (2,000 byte times), so a stop of any length leaves V at most PACE_DRIFT behind line rate | long_trip_share (latencies 139, 109 and 420), c3_long_round_trip (100, 120), and the drift case of passed_slots | B 49 and 58 frames of 62 less 2 at 139 and 109; 58 and 55 at 100 and 120 | 62 to 63 at every latency from 40 to 420 cycles |

The order hold costs throughput where the banks' drains fall behind V:
the workload run, on unlimited credit, gives 2.682 cycles a departure
against 2.533, within the limit of 3. The wide run gives 2.928 cycles
(2.909). The bench figures are those of r23's bench check at seed 1, the
same as r22's.

The layout keeps every outline within its limit: the selector's cells
are placed at 70% of its core (7,189.7 um2 against 7,200), and the bank's
head memories face each other across a pin channel of 7.8 um instead of
8 um (26,613 um2 against 26,700). On the bank, sign-off read one input
0.7 ps short of hold where the flow's own timing read it 1.5 ps over, so
the last repair on the routed database gives the cells between an input
under 4 ps of hold and its register the regular threshold voltage, in
place, where the register keeps 15 ps of setup (four cells).

| Figure | r23 (release 1.4) | r21 (release 1.3) |
|---|---|---|
| Setup slack, bank / selector / top | +1.3 / +5.4 / +94.2 ps | +6.6 / +8.5 / +101.4 ps |
| Hold slack, bank / selector / top | +0.9 / +9.2 / +9.2 ps | +8.9 / +9.7 / +12.0 ps |
| Flat timing, setup / hold (hold across partition edges) | +32.7 / +9.2 ps (+17.5) | +19.7 / +8.9 ps (+24.4) |
| boundary_skew, slow early / late | 40.8 / 51.4 ps | 31.4 / 21.9 ps |
| Port skew, bank / selector (slow) | 23.3 / 13.4 ps | 13.1 / 14.2 ps |
| Static drop summed, worst rail | 2.63% | 2.48% |
| Power, top with partitions (TT) | 553.3 mW | 552.6 mW |
| Static drop, bank / selector (worst rail) | 0.46% / 0.25% | 0.41% / 0.31% |
| Die area, bank / selector / top | 26,613 / 7,190 / 135,805 um2 | 26,520 / 7,151 / 135,350 um2 |
| Synthesized cells, bank / selector / top | 53,341 / 27,462 / 8,727 | 52,796 / 26,473 / 8,722 |
| Synthesis slack, bank / selector / top | -67.1 / -48.1 / -26.2 ps | -47.7 / -8.0 / -26.2 ps |
| Placed cells, bank / selector | 63,904 / 33,992 | 64,382 / 33,039 |
| Power, bank / selector (TT) | 135.6 / 8.7 mW | 135.3 / 9.0 mW |
| Mutants by own bench, bank (all / control) | 24 / 19 | 24 / 18 |
| Mutants by own bench, selector (all / control) | 26 / 16 | 26 / 16 |
| Mutants by own bench, top (all / control) | 27 / 16 | 27 / 16 |
| Coverage, bank (lines / branches) | 99.2% / 98.2% | 99.15% / 98.55% |
| Workload / wide departure interval | 2.682 / 2.928 cycles | 2.533 / 2.909 cycles |

## Release 1.3

| | |
|---|---|
| Release | 1.3 |
| Commit | 50db6bb |
| Release run | r21: `make signoff` from a clean checkout of that commit with an empty build folder and no record renewal, record `runs/run21_release.rst` (run r19 of a93015b laid out the same final DEFs and failed the top's LVS check on the GDS merge, record `runs/run19_release.rst`) |
| Verdicts | SIGNOFF PASS at shp_bank, shp_selector and shp_top, record check passing at each (25, 26 and 27 items); scan shift, four-state and flat timing pass; own targets 18 pass, 3 listed misses (boundary_skew, the selector's starting utilization and its floorplan check), so not signed off |
| Hand-off views | built by r21 at every level, each worst slack within 2.14 ps of sign-off's (tolerance 2.5 ps) |

Release 1.3 mends six scheduling faults that runs at the ports of release
1.2 showed, and the memories' derate in flat timing, and is laid out again
at every level. Each fault has a case of its own among the bench's review
runs, which fails on the RTL of release 1.2 and passes on this one.

| Fault | Mend | Case | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Departures in consecutive cycles after a stall | the departure head register stays empty for the cycle after each transfer | departure_spacing, and a check of the spacing in every run | three departures in three cycles after a 183-cycle stall | at most one every 2 cycles |
| A jump past a tunnel that waits in another bank | the jump target is compared again with every source in the cycle before the decision | jump_across_banks | V jumps to 0x200000 while E waits at 0x17a6b0 | V stops at 0x17a6b0 and E departs there |
| Throughput with 256 tunnels in each bank | the intake's head event gets a turn after each drain read, and a drain reads while fewer than two entries wait for filing | crowded_banks | credit 14,814 bytes after 1,092 departures, growing | 3.001 cycles a departure (line rate at 125 bytes), credit at most 8,000 bytes |
| A write of W lost when its tunnel is loaded in the same cycle | the load takes a write of W issued in its cycle | weight_at_load | F - S = 5,300 (old W) | 4,200 (new W) |
| 1/W short beside a tunnel limited by its round trip | a line track credits the time that V stands still, up to PACE_CREDIT | round_trip_share | B 50 of the 62.5 frames owed | 63 |
| A tunnel eligible many fine buckets late behind a drain | a later passed shaping bucket is drained ahead of a long running drain | drain_eligibility | T eligible 17 fine buckets late | T filed 18 cycles after V passes its bucket |

The top's func and shift constraints now derate the memories' cells by
10% each way wherever their Liberty is loaded, so flat timing and the
hand-off SDC time the 48 macros as the banks' own constraints do. The pop
of the last tunnel of the scheduling fine wheel reloads from the shaping
fine wheel at once while the scheduling coarse wheel is empty (run r18),
which brings the departure interval with every tunnel backlogged from
3.016 to 2.909 cycles. The line track's 826 cells brought the selector to
26,473 synthesized cells, which at the plan's 68% do not fit its outline
of 7,200 um2, so they are placed at 0.695 of the core and the starting
utilization misses its target (listed below).

A review of the three changes by cases (design review, section 9) found
three faults, mended in release 1.4: a resumed drain can be set aside again
before it reads its next tunnel (C1), grants can leave F order by up to 9
fine buckets behind a set-aside drain (C2), and PACE_CREDIT covers a
round trip of 88 cycles where the interface allows 188, so a tunnel at
W = 100 gets 58 of 62 frames at a queue-manager latency of 100 cycles
(C3). The review runs c1_resumed_drain, c2_drain_order and
c3_long_round_trip, added after the release commit, fail on it.

The figures below come from run r21 (the sign-off command's own
extraction, SS, TT and FF, 5% OCV with 10% on the memories, 25 ps setup
and 8 ps hold uncertainty) and from the bench where a row names it;
release 1.2's are those of run r15. Figures that touch the memories rest
on their typical-only timing and power views and are estimates.

| Target | Specification | Release 1.3 (r21) | Release 1.2 (r15) | State |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | bank +6.6 ps, selector +8.5 ps, top +101.4 ps; flat +19.7 ps | +11.0, +4.7, +56.5; flat +18.6 | met |
| Hold at SS and FF | 8 ps uncertainty | bank +8.9 ps, selector +9.7 ps, top +12.0 ps; flat +8.9 ps (+24.4 ps across partition edges) | +9.8, +9.7, +9.0; flat +8.9 (+21.4) | met |
| Memories' derate | 10% each way (typical-only views) | in every level's constraints, flat timing and the hand-off SDC | banks only | met |
| Register port clock | 200 MHz, asynchronous | timed at the top; its 84 port registers within 5.1 ps slow, 5.2 ps fast | 6.3, 3.4 ps | met |
| Scan shift | every chain | bank 12, selector 8, top 61 chains shift | bank 12, selector 8, top 61 | met |
| Throughput, banks spread | one departure per 3 cycles | 2.533 cycles (workload); 2.909 cycles with every tunnel backlogged (wide); figures of r21's bench check, seed 1 | 2.530; 3.013 | met in simulation |
| Commit loop, each bank alone | at most 12 cycles, equal for all banks | 10 cycles in banks 0 to 3, spread 0 (r21 bench figures) | the same | met in simulation |
| Paced tunnels | at least 1/W of the egress rate | e1_every_jump 14 or 15 of 16 frames (13 needed) at seeds 1 to 16; round_trip_share B 63 of 62.5 frames | e1_every_jump 13 of 16 | met in simulation, W5 and C3 open |
| Outline | 1.3:1, top at most 136,000 um2 (bank 26,700, selector 7,200) | die 420.55 x 321.84 um (135,350 um2), bank 26,520, selector 7,151 um2 | the same, selector 7,112 | met |
| Starting utilization | banks 62%, selector 68% (plan), within 2 points | bank 61.8%, selector 70.9% | 61.6%, 69.5% | selector open, listed |
| Keep-out | 30 x 30 um, cells and M1 to M7 | no cell, no M1 to M7 shape | the same | met |
| Static IR drop | 3% per rail (top 2.4%, partitions 0.6%) | top 2.06% VDD, 1.88% VSS; bank 0.41%, 0.36%; selector 0.31%, 0.31%; summed at most 2.48% | top 2.06%, 1.87%; summed at most 2.46% | met |
| Port skew of the partitions | at most 20.8 ps | bank 13.1 ps slow, 5.9 ps fast; selector 14.2 ps, 8.4 ps | 19.1, 12.1; 19.5, 14.2 ps | met |
| Clock skew at partition edges, per path | at most 20.8 ps | slow capture early 31.4 ps, late 21.9 ps (without clock gates 21.6, 21.9); fast 20.4 ps, 19.2 ps (1,538 pairs) | 27.3, 21.1; 17.2, 13.1 ps | open, listed |
| Pooled spread at the edges | reported | 30.3 ps slow, 25.9 ps fast | 37.3, 21.9 ps | reported |
| SLVT share | at most 25% of cells | bank 8.6%, selector 11.2%, top 3.3%, all 8.7% | 8.5, 11.7, 4.3, 8.7% | met |
| Size | about 290,000 placed cells, 48 macros | 302,815 placed (4 x 64,382 + 33,039 + 12,248) | 302,588 | 4.4% over, reported |
| Synthesized cells | reported | bank 52,796, selector 26,473, top 8,722 | 52,768, 25,647, 8,736 | reported |
| Synthesis before layout | about 5% of the period (42 ps) | bank -47.7 ps, selector -8.0 ps, top -26.2 ps | -69.1, -7.4, +6.7 | open |
| Routing | no faults, no global route overflow | 0 faults; overflow 0 at the selector and the top, 11 tracks on 11 edges at the bank, within raw capacity | 0 faults; top 1 track | faults met, overflow reported |
| DRC and LVS | no class of error beyond a stock block's | passed at every level | passed | met |
| Mutants | 26 of 30 and 14 of 20 | with the extra benches: bank 26 and 18, selector 28 and 18, top 27 and 16; by each design's own bench: bank 24 and 18, selector 26 and 16, top 27 and 16; bank in r20 (after the release commit): 24 and 19 by its own bench | own: bank 26/18, selector 28/16, top 27/16 | bank below the bar by its own bench |
| Coverage | 90% of lines and branches | bank 99.15% and 98.55%, selector 100% and 100%, top 99.49% and 98.44% (99.4% and 98.3% by its own bench) | bank 99.27/98.68, selector 100/100, top 99.56/98.49 | met |

Listed misses (`signoff/pending`):

| Item | Figure | Limit or rule |
|---|---|---|
| boundary_skew | slow capture early 31.4 ps, late 21.9 ps; fast 20.4 ps, 19.2 ps (r21) | at most 20.8 ps |
| utilization_start, shp_selector | 70.9% | the plan's 68% within 2 points |
| floorplan_final, shp_selector | the floorplan check reads 0.695 against 0.68 | the plan's starting utilization |

To rebuild release 1.3: `git checkout 50db6bb`, make `build/` empty
(or a link to an empty folder), and run `make signoff` without
SIGNOFF_RECORD; it rebuilds synthesis, every layout, every sign-off run,
the checks across the levels and the views, and ends with "signoff
failed: targets" on the three listed misses. This is run r21, whose
final DEFs equal those of r19 byte for byte. The sign-off command's
release mode (`--release`, which admits no open item) was not run, since
the release carries listed misses.

## Release 1.2

| | |
|---|---|
| Release | 1.2 |
| Commit | 79ef4ea |
| Release run | r15: `make signoff` from a clean checkout of that commit with an empty build folder and no record renewal, record `runs/run15_release.rst` |
| Verdicts | SIGNOFF PASS at shp_bank, shp_selector and shp_top, record check passing at each (25, 26 and 27 items); scan shift, four-state and flat timing pass; own targets 20 pass, 1 listed miss (boundary_skew), so not signed off |
| Hand-off views | built by r15 at every level, each worst slack within 1.71 ps of sign-off's (tolerance 2.5 ps) |

Release 1.2 keeps the RTL and the partitions' layouts of release 1.1 (r15
rebuilt the bank's and the selector's final DEFs of r14b byte for byte)
and gives the top a clock tree designed for the partition edges
(`flow/scripts/clock_edges.tcl`): LVT clock cells, which scale across the
corners as the partitions' trees do, each top register at an edge placed
by latency built into the tree in the middle of its window against the
partition registers behind the pins it meets, and the clock gates that
take an enable across an edge copied, sized up and delayed to sit with
their registers. The boundary target now judges each crossing path's own
launch and capture clocks (specification, section 10.7). It reads 27.3
ps slow and 17.2 ps fast where release 1.1's layout read 95.1 and 66.8
ps, and is listed as the fifth attempt at it, with what limits it in the
record of r15. The top's tree is drawn in
`runs/pictures/r15/shp_top_clock.png`. The bench lists gained the cases of run r17, which kill
the mutant survivors that r13 left unanalysed, and dr02_short_frames now
passes the bound that the specification derives in section 2.9 (run
r16).

The figures below come from run r15 (the sign-off command's own
extraction, SS, TT and FF, 5% OCV, 25 ps setup and 8 ps hold
uncertainty) and from the bench where a row names it; release 1.1's are
those of runs r14b and r14, which gave the same figures, and of run r14c
for the per-path measure on r14's layouts. Figures that touch the
memories rest on their typical-only timing and power views and are
estimates.

| Target | Specification | Release 1.2 (r15) | Release 1.1 (r14b) | State |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | bank +11.0 ps, selector +4.7 ps, top +56.5 ps; flat +18.6 ps | +11.0, +4.7, +103.6; flat +18.6 | met |
| Hold at SS and FF | 8 ps uncertainty | bank +9.8 ps, selector +9.7 ps, top +9.0 ps; flat +8.9 ps (+21.4 ps across partition edges) | +9.8, +9.7, +11.1; flat +9.7 (+15.4) | met |
| Register port clock | 200 MHz, asynchronous | timed at the top; its 84 port registers within 6.3 ps slow, 3.4 ps fast | 5.7, 3.5 ps | met |
| Scan shift | every chain | bank 12, selector 8, top 61 chains shift | the same | met |
| Throughput, banks spread | one departure per 3 cycles | 2.530 cycles; wide run 3.013 cycles (bench figures, seed 1) | the same | met in simulation |
| Commit loop, each bank alone | at most 12 cycles, equal for all banks | 10 cycles in banks 0 to 3, spread 0 (bench figures, seed 1) | the same | met in simulation |
| Paced tunnels | at least 1/W of the egress rate | RTL unchanged: e1_every_jump 13 of 16 frames (13 needed) at seeds 1 to 16, 0.867 to 0.869 of 1/W (run r16) | the same RTL | met in simulation, W5 open |
| Outline | 1.3:1, top at most 136,000 um2 (bank 26,700, selector 7,200) | die 420.55 x 321.84 um (135,350 um2), bank 26,520, selector 7,112 um2 | the same | met |
| Keep-out | 30 x 30 um, cells and M1 to M7 | no cell, no M1 to M7 shape | the same | met |
| Static IR drop | 3% per rail (top 2.4%, partitions 0.6%) | top 2.06% VDD, 1.87% VSS; bank 0.40%, 0.43%; selector 0.36%, 0.41%; summed at most 2.46% | the same | met |
| Port skew of the partitions | at most 20.8 ps | bank 19.1 ps slow, 12.1 ps fast; selector 19.5 ps, 14.2 ps | the same | met |
| Clock skew at partition edges, per path | at most 20.8 ps | slow capture early 27.3 ps, late 21.1 ps; fast 17.2 ps, 13.1 ps (1,538 pairs) | 95.1, 55.7; 66.8, 47.4 ps (r14c) | open, listed |
| Pooled spread at the edges | reported | 37.3 ps slow, 21.9 ps fast | 65.9, 51.8 ps | reported |
| SLVT share | at most 25% of cells | bank 8.5%, selector 11.7%, top 4.3%, all 8.7% | 8.5, 11.7, 2.7, 8.6% | met |
| Size | about 290,000 placed cells, 48 macros | 302,588 placed (4 x 64,386 + 32,926 + 12,118) | 301,940 (top 11,470) | 4.3% over, reported |
| Routing | no faults, no global route overflow | 0 faults; overflow 0 in the partitions, 1 track on one edge at the top, within its raw capacity (section 6 of the record) | 0 faults, overflow 0 | faults met, overflow reported |
| DRC and LVS | no class of error beyond a stock block's | passed at every level | passed | met |
| Mutants | 26 of 30 and 14 of 20 | with the extra benches: bank 28 and 18, selector 29 and 18, top 27 and 16; by each design's own bench: bank 26 and 18, selector 28 and 16, top 27 and 16 | 28/17, 29/18, 27/16; own 26/14, 26/16, 26/14 | met |
| Coverage | 90% of lines and branches | bank 99.27% and 98.68%, selector 100% and 100%, top 99.56% and 98.49% | 99.11/98.47, 100/100, 99.56/98.49 | met |

The top's setup slack fell from +103.6 ps to +56.5 ps and its hold slack
from +11.1 ps to +9.0 ps, because the registers at the edges now take up
to 43 ps of latency as skew and the edge gates their delays, which paths
from them to the top's other registers pay for. Its 648 more cells are
the tree's LVT buffers, the gates' copies and 50 delay buffers ahead of
the gates. The top's own port registers, which face the queue manager,
now spread over 47.0 ps at the slow corner (20.9 ps in release 1.1),
since 32 of these 105 registers also meet a partition; their budgets count from the mean
arrival and no limit is derived for them (specification, section 10.7).

Listed misses (`signoff/pending`):

| Item | Figure | Limit or rule |
|---|---|---|
| boundary_skew | slow capture early 27.3 ps, late 21.1 ps; fast 17.2 ps, 13.1 ps (r15) | at most 20.8 ps |

To rebuild the release: `git checkout 79ef4ea`, make `build/` empty (or a
link to an empty folder), and run `make signoff` without SIGNOFF_RECORD;
it rebuilds synthesis, every layout, every sign-off run, the checks
across the levels and the views, and exits 2 on the listed boundary_skew
miss alone. The sign-off command's release mode (`--release`, which
admits no open item) was not run, since the release carries a listed
miss.

## Release 1.1

| | |
|---|---|
| Release | 1.1 |
| Commit | ba7c81d |
| Release run | r14b: `make signoff` from a clean checkout of that commit with an empty build folder and no record renewal, record `runs/run14b_release.rst` |
| Verdicts | SIGNOFF PASS at shp_bank, shp_selector and shp_top, record check passing at each (25, 26 and 27 items); scan shift, four-state and flat timing pass; own targets 20 pass, 1 listed miss (boundary_skew), so not signed off |
| Hand-off views | built by r14b at every level, each worst slack within 1.0 ps of sign-off's |

Release 1.1 was first cut at commit 79bd26a, whose record file still held
a figure that the bank's bench no longer measured, so its plain recipe
fails the bank's record check. Its release run r14 had renewed the record
and read that check as N/A. The design and layouts were sound, and
79bd26a is withdrawn for its record alone; ba7c81d carries the renewed
record, and r14b rebuilt r14's final DEFs byte for byte with the same
figures.

Release 1.1 builds the paced advance of virtual time (specification,
sections 2.4 to 2.8), so a paced tunnel gets its 1/W share where release
1.0 gave it a fraction. The figures below come from run r14, which r14b
repeats figure for figure (the sign-off
command's own extraction, SS, TT and FF, 5% OCV, 25 ps setup and 8 ps hold
uncertainty) and from the bench, where a row names it. r14 rebuilt the
final DEFs of run r13 byte for byte (the same digests at every level), so the figures of r13's layout hold for
it. Release 1.0's figures are those of run r11. Figures that touch the
memories rest on their typical-only timing and power views and are
estimates.

| Target | Specification | Release 1.1 | Release 1.0 | Source | State |
|---|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | bank +11.0 ps, selector +4.7 ps, top +103.6 ps; flat +18.6 ps | +5.1, +8.4, +37.3; flat +25.6 ps | r14 sign-off, flat timing | met |
| Hold at SS and FF | 8 ps uncertainty | bank +9.8 ps, selector +9.7 ps, top +11.1 ps; flat +9.7 ps (+15.4 ps across partition edges) | +7.2, +9.9, +4.6; flat +7.0 ps | r14 sign-off, flat timing | met |
| Register port clock | 200 MHz, asynchronous | timed at the top; its 83 port registers within 1.7 ps of their mean arrival at every corner | timed, bounded | r14 sign-off | met |
| Scan shift | every chain | bank 12, selector 8, top 61 chains shift | 12, 6, 59 | r14 scan-shift | met |
| Throughput, banks spread | one departure per 3 cycles | 2.530 cycles; wide run 3.013 cycles | 2.526; 3.478 | r14 bench figures, seed 1 | met in simulation |
| Commit loop, each bank alone | at most 12 cycles, equal for all banks | 10 cycles in banks 0 to 3, spread 0; one departure per 10 cycles in each | 10, spread 0 | r14 bench figures, seed 1 | met in simulation |
| Paced tunnels | at least 1/W of the egress rate | r1_paced 16 to 17 of 16 frames (12 needed); e1_round_trip 16 (13 needed); dr01_long_trip B 16 (13 needed); e1_every_jump 13 (13 needed); r2_pace_cap V at 41.46 to 41.49 byte times a cycle (line rate 41.67) | r1_paced 2 of 16 | bench, seeds 1 to 4 (dr01_long_trip and e1_every_jump 1 to 16) on the RTL of 7207ef3 and 16a4e1b | met in simulation, e1_every_jump with no frame to spare |
| Starting utilization | banks 62%, selector 68% | 61.6%, 69.5% | 61.5%, 68.3% | r14 targets | met |
| Final utilization | reported | bank 68.6%, selector 78.6% | not given | r14 targets | reported |
| Outline | 1.3:1, top at most 136,000 um2 (bank 26,700, selector 7,200) | die 420.55 x 321.84 um (135,350 um2), bank 171.72 x 154.44 um (26,520), selector 72.36 x 98.28 um (7,112) | 414.07 x 317.52 um, 25,656, 4,376 | r14 sign-off goals | met |
| Keep-out | 30 x 30 um, 35 um north of center, cells and M1 to M7 | no cell and no M1 to M7 shape in 195.28 to 225.28 by 180.92 to 210.92 um | met | r14 targets | met |
| Static IR drop | 3% per rail (top 2.4%, partitions 0.6%) | top 2.06% VDD, 1.87% VSS; bank 0.40%, 0.43%; selector 0.36%, 0.41%; summed at most 2.46% | top 1.81%, 2.16%; summed 2.64% | r14 sign-off, ir_drop target | met |
| Port skew of the partitions | at most 20.8 ps | bank 19.1 ps slow, 12.1 ps fast; selector 19.5 ps, 14.2 ps | not given | r14 targets | met |
| Clock spread at partition edges | at most 20.8 ps | 65.9 ps slow, 51.8 ps fast | 44.2 ps, 36.0 ps | r14 boundary_skew target | open, listed |
| SLVT share | at most 25% of cells | bank 8.5%, selector 11.7%, top 2.7%, all 8.6% | all 6.3% | r14 targets | met |
| Size | about 290,000 placed cells, 48 macros | 301,940 placed (4 x 64,386 + 32,926 + 11,470), 48 macros | 269,906 | r14 sign-off | 4.1% over, reported |
| Synthesized cells | reported | bank 52,768, selector 25,647, top 8,736 | 49,684, 14,415, 8,674 | r14 synthesis | reported |
| Synthesis before layout | about 5% of the period (42 ps) | bank -69.1 ps, selector -7.4 ps, top +6.7 ps | bank -41.8 ps | r14 synthesis | bank open |
| Routing | no faults, no global route overflow | 0 faults; overflow 0 at every level | 0 faults | r14 | met |
| DRC and LVS | no class of error beyond a stock block's | passed at every level | passed | r14 sign-off | met |
| Mutants | 26 of 30 and 14 of 20 | caught with the extra benches: bank 28 and 17, selector 29 and 18, top 27 and 16; by the design's own bench alone: bank 26 and 14, selector 26 and 16, top 26 and 14 | 26/18, 28/18, 27/16 | r14 sign-off | met, own benches with no margin |
| Coverage | 90% of lines and branches | top 99.56% and 98.49%, bank 99.11% and 98.47%, selector 100% and 100% | top 99.10%, 98.02% | r14 sign-off | met |

Deviations that remain (specification, section 12): where every
departure needs a jump, the other tunnels get less than 1/W
(e1_every_jump passes with 13 of 16 frames and no frame to spare at every
seed 1 to 16, and the model gives 0.906 of 1/W at 125 bytes; design
review W5), and the DR-02 case with the fast tunnel's frames shorter than
its round trip, in which the near tunnel takes 13 of its first 200
departures where the case's transaction model allows 8 to 12
(dr02_short_frames, listed).

Listed misses (`signoff/pending`):

| Item | Figure | Limit or rule |
|---|---|---|
| boundary_skew | 65.9 ps slow, 51.8 ps fast (r14) | at most 20.8 ps |
| dr02_short_frames | tunnel 0x1e0 has 13 of the first 200 departures (seed 1) | 8 to 12 by the case's transaction model |

The clock spread at the partition edges has four attempts recorded
(`runs/run10_closure.rst`, section 5, and `runs/run11_release.rst`,
section 4), none of which held on every layout, and r13's record
(section 5) gives what limits it on the release 1.1 layouts.

To rebuild the release: `git checkout ba7c81d`, make `build/` empty (or a
link to an empty folder), and run `make signoff` without SIGNOFF_RECORD;
it rebuilds synthesis, every layout, every sign-off run, the checks across
the levels and the views, and exits 2 on the listed boundary_skew miss
alone. The sign-off
command's own release mode (`--release`, which admits no open item) was
not run, since the release carries the open items above.

## Targets and results of release 1.0

The figures below come from run r11 at commit 6041680 (the sign-off
command's own extraction, SS and FF corners, 5% OCV, 25 ps setup and 8 ps
hold uncertainty), and from the bench at seed 1, except where a row names
another source. Figures that touch the memories rest on their typical-only
timing and power views and are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | bank +5.1 ps, selector +8.4 ps, top +37.3 ps; flat +25.6 ps | r11 sign-off, flat timing | met |
| Hold at SS and FF | 8 ps uncertainty | bank +7.2 ps, selector +9.9 ps, top +4.6 ps; flat +7.0 ps (+18.1 ps across partition edges) | r11 sign-off, flat timing | met |
| Register port clock | 200 MHz, asynchronous | timed at the top, register crossings bounded to one core period | r11 sign-off | met |
| Throughput, banks spread | one departure per 3 cycles | 2.526 cycles | bench workload | met in simulation |
| Commit loop, each bank alone | at most 12 cycles, equal for all banks | 10 cycles in every bank, spread 0 (table below) | bench commit_loop | met in simulation |
| Single bank alone | one departure per 12 cycles | one per 10 cycles in every bank | bench commit_loop | met in simulation |
| Paced tunnels | at least 1/W of the egress rate | a paced tunnel of W = 32 departs 2 times in a window that owes 16 | bench r1_paced | open (review cases R1, E1) |
| Starting utilization | banks 62%, selector 68% | 61.5%, 68.3% | utilization_start target (r11) | met |
| Outline | 1.3:1 east-west, top at most 132,000 um2 | die 414.07 x 317.52 um, bank 25,656 um2, selector 4,376 um2 | r11 sign-off goals | met |
| Keep-out | 30 x 30 um, 35 um north of center, cells and M1 to M7 | no cell or M1 to M7 shape inside; the obstruction is kept in the final DEF | keepout targets (r11) | met |
| Static IR drop | 3% per rail (top 2.4%, partitions 0.6%) | top 1.81% VDD, 2.16% VSS (fed at 48 pads); bank 0.461%, 0.477%; selector 0.261%, 0.299%; summed at most 2.64% | r11 sign-off, ir_drop target | met |
| Clock spread at partition edges | at most 20.8 ps | 44.2 ps slow, 36.0 ps fast | boundary_skew target (r11) | open |
| SLVT share | at most 25% of cells | bank 6.6%, selector 4.2%, top 3.4%, all 6.3% of placed cells | slvt_share target (r11) | met |
| Size | about 290,000 placed cells, 48 macros | 269,906 placed cells (4 x 60,145 + 17,836 + 11,490), 48 macros | r11 sign-off | 6.9% under, reported |
| Routing | no faults | 0 at every level | r11 sign-off | met |
| DRC and LVS | no class of error beyond a stock block's | passed at every level | r11 sign-off | met |
| Mutants | 26 of 30 and 14 of 20 | caught: bank 26 and 18, selector 28 and 18, top 27 and 16 (with the extra benches; the designs' own bench alone: bank 26 and 15, selector 27 and 18, top 27 and 14) | r11 sign-off | met |
| Coverage | 90% of lines and branches | lines and branches: top 99.10% and 98.02%, bank 98.96% and 97.98%, selector 100% and 100% | r11 sign-off | met |

The bank figures of the bench are listed below, bank by bank, from the
commit_loop run at seed 1 (bench-figures, r11 target checks). The
single-bank interval is the run's departures per cycle for that bank.

| Bank | Commit loop (cycles) | Single-bank departure interval (cycles) |
|---|---|---|
| 0 | 10 | 10 |
| 1 | 10 | 10 |
| 2 | 10 | 10 |
| 3 | 10 | 10 |

Across the four banks the workload run gives one departure every 2.526
cycles, and the wide run (4,096 tunnels at half rate) one every 3.478
cycles, both at seed 1.

BUCKETS stays at 1,024: at 512 the bank placed at 47,679 cells (run r02),
which would put the design near 222,000 cells, farther from 290,000 than
the count measured at 1,024.

## The paced advance (runs r13 and r14)

The RTL of releases 1.1 and 1.2 grants a shaping candidate at the jump that makes it
eligible, in the commit path, so that a departure that needs a jump
follows the previous grant by 3 cycles where release 1.0 needed 28 to 85.
A held departure bounds jumps only until line rate since its transfer has
passed its finish tag; after that, and while a departure is released,
virtual time moves at line rate at most, led by a pace track 459 byte
times ahead of it. Two reads of these rules found 25 faults, each fixed in
the specification before the RTL and covered by a bench run or a model
case (`doc/design_review.rst`, sections 7 and 8). Run r13 is `make
signoff` from a clean checkout of commit 75d2339 with an empty build
folder, and every level gives SIGNOFF PASS on it. The runs of the design's
lists changed after it (commit 6840dfa), and their mutant figures come
from the mutant check alone on that commit. The run's record is
`runs/run13_signoff.rst`, and that of the release run
`runs/run14_release.rst`, and that of the release run of commit ba7c81d
`runs/run14b_release.rst`.

Run r13 gave every figure of the release 1.1 table above: r14 rebuilt
its final DEFs byte for byte and repeats its verdicts, slack, drop,
targets and views. Only the mutant and coverage figures differ, since the
designs' bench lists changed after r13 (record of run r14, section 2).

Cells by level against release 1.0 (synthesized and placed, r13 and
r11): bank 52,768 and 64,386 (49,684 and 60,145), selector 25,647 and
32,926 (14,415 and 17,836), top 8,736 and 11,470 (8,674 and 11,490).
The pictures of r13 are in `runs/pictures/r13`.

## Release 1.0

| | |
|---|---|
| Release | 1.0 |
| Commit | 6041680 |
| Signed off by | run r11: `make signoff` from a clean checkout of that commit with an empty build folder, record `runs/run11_release.rst` |
| Verdicts | SIGNOFF PASS at shp_bank, shp_selector and shp_top; scan shift, four-state and flat timing pass; own targets 20 pass, 1 miss (boundary_skew), so not signed off |
| Hand-off views | built from r11 at every level, each worst slack within 2.5 ps of sign-off's |

Deviations of the RTL from the specification (specification, section 12,
with the conditions under which each shows and the bench figure):

- R1, paced tunnels (r1_paced misses)
- E1, a long round trip (e1_round_trip misses)
- E2, departures held at the port (e2_dep_hold misses)
- the held departure's release (held_release misses)
- E6, a requeue in the intake against an expiring visit (not reachable
  from the ports; e6_intake_expiry passes)
- the jump bound of a shaping candidate (bank_jump_bound misses)
- the drain's head read in its granting cycle: examined, no deviation

Listed misses (`signoff/pending`), with their figures at seed 1:
boundary_skew from r11, the review runs from the clean CI run on the
release commit, and bank_jump_bound from `tests/unit/run_cases.sh` on the
release RTL.

| Item | Figure | Limit or rule |
|---|---|---|
| boundary_skew | 44.2 ps slow, 36.0 ps fast | at most 20.8 ps |
| r1_paced | tunnel 0xc80 departs 2 times in its 1,537-cycle rate window | 12 (16 owed less 4) |
| e1_round_trip | tunnel 0xb18 departs 3 times in its 12,293-cycle rate window | 13 (16 owed less 3) |
| e2_dep_hold | V reads 50,000 17,000 cycles into the hold; REQUEUE_TIMEOUT 2, 2, 1, 1 | V at the held F of 4,001; 0 timeouts |
| held_release | 4 departures 3,000 cycles after the transfer | 5 |
| bank_jump_bound | V jumps to 0x148000 past a start tag of 0x108000 (cycle 522) | no jump past a waiting start tag |

To rebuild the release: `git checkout 6041680`, make `build/` empty (or a
link to an empty folder), and run `make signoff`; it rebuilds synthesis,
every layout, every sign-off run, the checks across the levels and the
views. r11 rebuilt the final DEFs of run r10 byte for byte (same digests),
so the r10 figures that the floorplan record (specification, section 10)
and the integration notes keep beside those of release 1.1 hold for it. The sign-off command's own release
mode (`--release`, which admits no open item) was not run, since the
release carries the open items above.

## What is closed and what is open

Closed on main: the RTL of every unit at full size with the paced advance
of virtual time and its line track, and the self-checking bench (every run
of the design's lists, every review run and both throughput runs pass at
seed 1, among them the cases of the scheduling faults of releases 1.2 to
1.4), the rules of two reads of the advance (design review, sections 7
and 8) each with its bench run or model case, review cases R1, E1, E2, R2
and R3 and the held release, the jump bound of a shaping candidate, the
drain order behind a set-aside drain and the share beside a tunnel limited
by its round trip at any queue-manager latency (design review C1 to C3),
line rate behind the drain-order hold (release 1.5), synthesis with
equivalence to the RTL, SIGNOFF PASS of both partitions of release 1.5
in run r24, with their port skew, outlines and the selector's starting
utilization within their targets, and SIGNOFF PASS of every level of
release 1.4 (run r23, the top in r23b) and of release 1.3 (run r21).
Releases 1.4 to 1.0 each give SIGNOFF PASS at every level with flat
timing met; none is signed off, since each carries listed misses.

Open, each with its figure in `signoff/pending` where a check measures it:

- The top of release 1.5 is not signed off: its sign-off run on the
  layout of commit 5c2f244 had not ended when this was written, and flat
  timing, the target checks and the top's hand-off views have not been
  run on sign-off's results of this layout (scan shift and the four-state
  runs pass on its final netlists). The selector's hand-off views were
  not finished either. The bank's views read hold +3.8 ps and setup +0.15
  ps at the slow corner, within 2.01 ps of its sign-off run.
- Clock skew at the partition edges, per crossing path: 27.1 ps early and
  31.4 ps late at the slow corner by flat timing on the flow's results of
  release 1.5, 13.4 and 18.3 ps at the fast corner, against 20.8 ps; the
  late side is worse than the 27.3 ps of release 1.2. The worst pairs run
  from a bank's responses and statistics into the top's clock gates and
  the registers behind them, which stand about 50 ps apart once routed.
  The attempts are recorded in `runs/run10_closure.rst`, section 5,
  `runs/run11_release.rst`, section 4, `runs/run15_release.rst` and
  `runs/run24_release.rst`.
- Throughput beyond line rate: beyond_line_rate misses at seeds 2 and 4
  (3.009 cycles a departure in its second phase), and 2 of 26 drawn cases
  of 16 tunnels a bank read 3.005 and 3.012 cycles at seed 1. The RTL of
  release 1.4 with the order hold tied off reads up to 3.001 on the same
  draws, so the margin at 16 tunnels a bank is small with or without the
  hold.
- The F order behind a set-aside drain rests on an estimate of the unread
  rest taken from the tunnels read: a tunnel of the rest whose L x W is
  smaller than every one read can be overtaken by later buckets'
  tunnels, 25 of 30 of them in setaside_rest_order (specification,
  section 3.3). Where the drains change places, the later bucket's rest
  waits for the set-aside bucket's end.
- Behind a long drain a tunnel of a later passed bucket is filed some 20
  cycles after V passes its bucket, so V can be up to about two fine
  buckets past it (drain_eligibility).
- L2: a write of W that reaches a bank 7 cycles after the previous
  register event, after a reset of the register port alone, can meet the
  previous write's table write still pending (design review, section 3).
- Where every departure needs a jump, the other tunnels get less than
  1/W: e1_every_jump gives them 14 or 15 of the 16 frames owed (13
  needed) at every seed 1 to 16, and no lowest share is guaranteed
  (specification, section 2.1; design review W5).
- v3_passed_held misses at seed 2 (3 of 7 departures within 2,000 cycles
  after the paced tunnel, limit 12 cycles between two) on release 1.5 and
  on release 1.4 alike; the review runs play seed 1.
- The models of the specification have no line track and no reload at
  the pop of the last tunnel of DF, so their figures in sections 2.8 and
  4 are those of the older rules.
- Synthesis before layout: the bank reads -67.1 ps, the selector -48.1
  ps and the top -26.2 ps at SS in r22 against the aim of about 42 ps of
  margin, though all meet setup after layout; not read again on release
  1.5.
- Routing: the bank's global route ends with an overflow of 40 on release
  1.5 (the router has no fault).
- The layout flow lays a level out again from its floorplan when the
  content of its netlist, constraints, settings file (`flow/*/config.mk`),
  the layout's scripts (`flow/scripts/*.tcl`), its thread count or the
  partitions' views change, whichever stage the change belongs to; a
  restart from a later stage is by hand
  (`make -f flow/flow.mk flow-restart-LEVEL FLOW_FROM=route`).
- Mutants, by each design's own bench alone: bank 24 of 30 and 18 of 20
  on release 1.5 (continuous integration on commit 0e6902d), below the bar
  of 26 over all modules that binds in the release mode. The survivors 2,
  11, 16 and 23 lie in the bank controller's event interlock, claim
  compare and drain states, each a change of timing or of order within a
  bucket that no rule at the ports fixes (record of run r20). Control
  survivor 92 takes the reset term out of the clear of the order hold and
  bound, and tests/proofs/order_bound_reset proves that no port of the
  controller shows it after the first cycle of a reset (make
  mutant-proofs). Control survivor 97 lets the drain's head read proceed
  on another wheel's free port; the record `runs/run25_drain_head_mutant.rst`
  argues that the drain never finds its own port taken in its head step,
  which a monitor saw in no run, but this is not proved. Selector 26 and
  16 by its own bench (r24). Survivors still open, among them selector 90
  and 95, are listed with their reasons in the record of run r17.
- The bench's design lists took 69 s (bank) and 67 s (selector) of
  simulation in r24, against the 40 s that the sign-off command notes.

## RTL freeze

The RTL was frozen at commit ee4e298 (the assertions wait for the first
reset, which the gate-level runs from a random start called for). A later
change to `rtl/` needs a reason from a report, a review finding or a
failing test. The changes since the freeze are these.

| Commit  | Change to `rtl/`                                              | Called for by                                                  |
|---------|---------------------------------------------------------------|----------------------------------------------------------------|
| 4ef6753 | reset scan bypass moved behind the distribution stages        | the top's crossings check at sign-off, run r07 (reset crossing) |
| 2dbcc57 | expiry of lost requeues, displaced weight write, assertion gate on a whole reset | review cases R2 and R3 (design review, section 4); random-start resets of the gate-level runs |
| 7207ef3 | releases of held departures (release port, marks, RELEASE_HOLD), jumps without a calm wait, covers, cand_last | review cases R1, E1, E2 and the held release (specification, section 12); runs r1_paced, e1_round_trip, e2_dep_hold, held_release |
| 7207ef3 | shaping candidate's bound capped at the shaping coarse wheel's first bucket, shape_below, the SF current bucket in the cycle after a shaping commit | bank_jump_bound (bank case bench +jump_bound, cycle 522); shaping +jump_bound cycle 11,590 |
| 7207ef3 | fast grant of a shaping candidate in the commit path, the selector's own eligibility compare, cand_more, the first occupied SF bucket beside an eligible candidate | design review V1 (E1 at 125 bytes: 53% of 1/W); runs e1_every_jump, r1_paced |
| 7207ef3 | two earliest held F published, held bound with the stand flag, a grant that reaches a held F passes it | design review V2, V3, V4, W1; runs v2_hidden_held, v3_passed_held |
| 7207ef3 | pace track without credit for released and passed departures, no published pace bound, 16-cycle hold after a paced entry leaves | design review V5, V13 (r2_lost_requeue: V at 6.5 times line rate), V14, W10; runs r2_pace_cap, model dr01_150 |
| 7207ef3 | release distance and pass point from V at the transfer, the stand ended at the pass | design review V6, W2; run dr01_long_trip (B 11 of 16 frames before) |
| 7207ef3 | release of a held departure whose F trails V by RELEASE_LAG | design review W11; dr01_long_trip's start-tag check |
| 7207ef3 | bank pending in the cycle of a pop or withdrawal | bank case bench fast_bounds with a selector model that reads elig with cand_valid (one-cycle gap) |
| 7207ef3 | one-hot release read pointer, copies of the load, wheel and filing-target selects, a register for the multiplier's length | bank synthesis of the fourth RTL round, -139.3 ps |
| 7207ef3 | order entry a cycle after the grant, last two grants' F as search sources, parallel fold of the held pair, credit add split at bit 16, S + L and cover for the one fast-grant bank | selector synthesis, -18.1 to -12.4 ps in the rounds before |
| 7207ef3 | copies of the candidate register for the bank's output ports | bank layout: output ports -35 ps at global route, registers 60 to 110 um from their pins |
| 7207ef3 | eight selector scan chains (61 at the top) | 7,451 selector flops over six chains of 1,024 (placement stopped) |
| 7207ef3 | sum_time and issue_pick_bucket declared before their use | the selector's tables saw one bit of V in synthesis (selector case lag_release on the mutant netlist); the declaration check |
| 16a4e1b | pace track lead PACE_AHEAD of 459 byte times instead of 375 | run r2_pace_cap (V at 0.83 of line rate, T capped at V + 375 in every round of jumps); run dr01_long_trip (B 14 of 16 frames); record of run r12, section 8 |
| 6e7b670 | departure head register left empty for the cycle after each transfer | run departure_spacing (three departures in three cycles after a 183-cycle stall); runs e2_dep_hold and grant_edges |
| eb8aad6 | candidate load takes a write of W issued in the same cycle | run weight_at_load (next frame's F - S = 5,300 where W = 42 gives 4,200) |
| 0c9194c | a turn for the intake's head event after each drain read, drain reads while fewer than two entries wait for filing, a later passed SF bucket drained ahead of a long drain (drain_claim_bucket) | runs crowded_banks (credit count growing, 3.43 cycles a departure with 256 tunnels a bank) and drain_eligibility (T eligible 17 fine buckets late) |
| e5990ea | jump target compared again with every source in the cycle before the decision | run jump_across_banks (V jumped to 0x200000 past a tunnel waiting at 0x17a6b0) |
| a81350e, 1138b6a | line track of the pace, a stand credited from its pass point | run round_trip_share (B 50 of the 62.5 frames owed, 0.80 of 1/W) |
| dc94976 | reload from SF at once after the pop of DF's last tunnel while DC is empty | run wide (3.016 cycles a departure against at most 3.0); record of run r18 |
| 7ce1c9f | a resumed drain reads a tunnel before another set-aside; the bank shows its candidate behind a set-aside drain only within a fine bucket of the earliest F read from the set-aside bucket; V follows the line track at PACE_DRIFT with no tunnel waiting while a held F lies ahead | design review C1 to C3; runs setaside_order, drain_row_order, c1_resumed_drain, c2_drain_order, c3_long_round_trip, long_trip_share |

## Release procedure

A release is cut in this order:

1. When a change moves the main figures, the record file
   `runs/signoff.csv` is renewed by a sign-off run with `--record`
   (`make signoff SIGNOFF_RECORD=--record`, or `signoff run ... --only
   GROUPS --record` for the groups that moved), and committed.
2. The release commit is a commit whose record file is current. Its
   release run is the plain recipe: `make signoff` from a clean checkout
   with an empty build folder and no SIGNOFF_RECORD, so that every
   level's record check runs and passes.
3. Every figure that the README gives for a release comes from a run of
   the commit that it names, and the release's section names that commit
   and run.

The design is signed off when one such `make signoff` gives SIGNOFF PASS
at every level and the project's own checks pass; a listed miss leaves it
not signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutants checks at every level, the
check of names used before their declaration (`make rtl-declarations`,
with its bad input), the check that every committed bench script is what
its generator writes (`make cases-current`, with a stale script as its
bad input), the equivalence proofs of mutant survivors (`tests/proofs`), coverage
of the RTL (at least 90% of lines and branches), the bank figures, the
review runs (a run listed under `bench_review` in `signoff/pending` may
fail, and must not pass), the resets run from random two-state starts at
four seeds, synthesis with the SLVT check, equivalence of every
synthesized netlist, the layout flow of every level to GDS with its gate
(which times the final layout with OpenSTA), equivalence of every final
netlist with scan held off, the early constraint checks, the floorplan
check and the own target checks on their bad inputs. The continuous
integration service ran `.ci/run` on commit 690b7a4 in 2,429 s. A clean `.ci/run` with an empty HOME on the release
commit 6041680, in a fresh clone on this machine, passed all 13 steps in
2,204 s (other work held up to four of the 15 cores meanwhile), and on
commit 0252696, with the new case runs and the proof step, all 14 steps
in 2,239 s. On main, a clean `.ci/run` with an empty HOME on commit
c7da104 passed all 15 steps in 2,898 s; its layouts repeat run r12 (the
selector's and the top's final DEFs byte for byte, the bank's with only
the renamed tie nets and the same figures). The longer mutant checks,
with the review runs in the extra benches, take most of the growth. A clean `.ci/run` with an empty HOME on
commit 79bd26a (the release 1.1 candidate), in a fresh clone, passed all
15 steps in 2,713 s at the lowest scheduling priority while the release
run r14 held every core, so that time is an upper bound. Its mutant
checks, with the extra benches, caught bank 28 of 30 and 17 of 20,
selector 29 and 18, and top 27 and 16. A clean `.ci/run` with an empty HOME on the
release 1.2 commit 79ef4ea, beside its release run, passed 14 of 15 steps
in 3,413 s: the equivalence proof of the top's final netlist gave no
answer, finding no partner for the 20 copies of clock gates. The proof
now folds each copy into its gate after checking that both have the same
cell, enable, test enable and clock source, and a clean `.ci/run` of
commit b49eecd passed all 15 steps in 2,370 s. On the layout of release
1.3 the router's hold repair put a buffer on one copy's enable, and the
continuous integration of commit 31e8e24 failed that proof's fold; the
fold now follows buffers on the enable and test enable as on the clock
(commit 0b9882d). A clean `.ci/run` with an empty HOME of commit
7532ece, in a fresh clone on seven cores beside the release run r21,
passed all 15 steps in about 4,900 s. The case check was added after that run, when
the generator was found to write another wheels script than the
committed one: the crowded_banks case's constants had taken the names
of the wheels run's own. A clean `.ci/run` with an empty HOME of commit
80a97bc, in a fresh clone, passed all 16 steps in about 4,130 s. A clean
`.ci/run` with an empty HOME of commit 208ecde (the RTL and layout
settings of release 1.4), in a fresh clone on four cores beside the
sign-off run r22, passed all 16 steps between 05:02 and 07:14 UTC. A clean `.ci/run` with an empty HOME of commit ee76eb5 (the
commit of release run r23), in a fresh clone on four cores beside r23,
passed all 16 steps between 10:19 and 12:29 UTC, and one of commit
9ce3239 (the survivor proof of bank mutant 91 and the flow's digest of
its settings and scripts) between 12:42 and 14:43 UTC. Later commits
change records, documents and the top's recorded power alone.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on the two partitions side by side and then on the top,
the scan shift and four-state checks on the final netlists, flat timing
across the levels, the own target checks and the hand-off views. `make
views` builds the views alone into `build/views/` (GDS, LEF, Liberty at
three corners, netlist, SPEF, and a stand-alone SDC by mode whose slack is
checked against the sign-off run in a plain timing session); it reads the
sign-off runs. Other targets: `make synth`, `make bench`, `make coverage`,
`make bench-review-runs`, `make bench-throughput-runs`, `make bench-random-resets`, `make scan-shift`,
`make four-state`, `make flat-timing`, `make targets`, `make early`, `make mutant-proofs`, `make
equiv-final`, `make flow-views-cases` (the hand-off check on bad inputs)
and `make -f flow/flow.mk flow-pictures` (the layout pictures in `runs/pictures`).

The project needs the `signoff` command (only its SIGNOFF PASS counts as
signed off), the open tools of the OpenROAD flow (OpenROAD, OpenSTA,
Yosys, KLayout, Verilator) with the ASAP7 platform, and four tools for
synthesis, layout, simulation and equivalence that are named, with their
versions and the step each runs, in `tools/README.rst`.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two memories and the clock gate |
| `tb/`, `model/`, `tests/` | bench, reference model, generated cases, unit benches, bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing and repair scripts |
| `designs/`, `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, declarations, cell mix, flat timing, targets, bank figures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | tool settings and commands |
