.. ============================================================================
.. run14c_boundary_measure.rst  Partition-edge clock skew measured per path
.. ============================================================================

==================================================
Run r14c: the partition-edge clock skew per path
==================================================

1 What was run
==============

The specification (section 10.7) derives the limit of 20.8 ps for the
launching and capturing registers of each path that crosses a partition
edge. Until this run the target boundary_skew judged the spread of a pool
of registers instead: the top's registers that face any partition and the
port registers of all five partition copies, so it also compared
registers that share no path. The flat timing now lists every launch and
capture pair of the crossing paths with the clock arrivals at both ends,
and the target judges capture less launch for each pair. The pooled
spread stays as the reported figure boundary_spread.

r14c measured both on the final layouts of run r13, which run r14 rebuilt
byte for byte, from r14's sign-off netlists and parasitics and its flow
results, before any layout change. These steps ran on commit c905692,
with three CPUs and two timing sessions at a time:

- `make flat-timing` with the build folder of r14 as its source, and
  the same step on commit ba7c81d for the run time before the change;
- `make targets-skew-shp_bank targets-skew-shp_selector
  targets-skew-shp_top` with the flow results of r14;
- `make targets-cases`;
- a timing session of its own on the same inputs, not kept in the
  repository, which listed the engine's paths through the partitions'
  data pins at both corners for setup and hold, and reported the two
  worst pairs in full.

2 The measure
=============

For each data pin of u_bank0 to u_bank3 and u_selector (every pin except
clk, scan_en and scan_mode), the flat timing of the functional mode pairs
every register in the pin's fanin with every register in its fanout, in
the flattened design with each level's parasitics. A clock gate that
takes its enable across an edge is a capturing end too. Each pair is
filed under the edge that it crosses, the partition instance and the
direction (out of the partition or into it), so a path from a bank to
the selector counts under both edges. The arrival at each end is the
propagated clock arrival at its clock pin, through the top's tree and
the partition's own tree, late and early with the 5% derates of the
constraints. The target takes capture less launch, late against late
and early against early, so that both ends carry the same derate. A
negative difference (capture early) takes setup margin, and a positive
one (capture late) takes hold margin. The worst of both senses is held
to 20.8 ps at the slow and fast corners.

The pairs were checked against the timing engine. Its paths through the
same pins, with every path to every endpoint, give exactly the same
1,518 distinct register pairs as the pair file at both corners, for setup
and for hold. The register search alone had found 1,497, and the 21 that
it missed end at the top's clock gates, which are now included. The full
clock paths of the two worst register pairs agree with the file's
arrivals, as in these lines of the slow corner report.

::

   454.1 ^ u_selector/u_departure_queue.g_entry[0].stored[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  1176.4 ^ u_qm_if.spare_data[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   341.2 ^ g_queue[2].u_event_queue.ev_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   457.0 ^ u_bank2/u_intake.arrival_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The first pair is a setup path and the second a hold path. The capture
at 1,176.4 ps is the early arrival of the next edge, 343.4 ps. The file
gives the same arrivals: 454.1 ps late at the selector's register and
343.4 ps early at u_qm_if.spare_data[9], 341.2 ps early at the event
queue's register and 457.0 ps late at the bank's intake register.

3 Figures on the r13 layouts
============================

Both figures are listed below. Capture early and capture late are the
largest differences of each sense over all pairs, and the pooled spread
is the figure that boundary_skew gave before this change.

=======  ===========  ===========  ================  ============  ========
Corner   Capture      Capture      Capture early     Pairs over    Pooled
         early (ps)   late (ps)    without clock     20.8 ps       spread
                                   gates (ps)        (of 1,518)    (ps)
=======  ===========  ===========  ================  ============  ========
slow     95.1         55.7         49.8              532           65.9
fast     66.8         47.4         45.8              776           51.8
=======  ===========  ===========  ================  ============  ========

The target's row reads as follows, so boundary_skew stays a miss.

::

  report boundary_spread  shp_top  slow 65.9 ps, fast 51.8 ps over 2441 registers of the top and 5 partitions
  miss   boundary_skew    shp_top  slow capture early 95.1 ps, late 55.7 ps (without clock gates 49.8 and 55.7 ps),
                                   fast capture early 66.8 ps, late 47.4 ps (without clock gates 45.8 and 47.4 ps)
                                   over 1518 register pairs on 10 edges (limit at most 20.8 ps)

The worst pairs of each edge follow, in ps, for the slow and fast
corners. A bank-to-selector pair counts under both edges, so the counts
add up to more than 1,518.

==========  ===  =====  =====  =====  =====  =====  =====  =====
Edge        Dir  Pairs  Slow   Slow   Slow   Fast   Fast   Fast
                        early  late   over   early  late   over
==========  ===  =====  =====  =====  =====  =====  =====  =====
u_bank0     out  234    92.7   4.7    43     62.7   6.2    107
u_bank0     in   110    4.9    39.6   58     1.4    40.2   58
u_bank1     out  234    95.1   1.2    59     66.8   6.1    107
u_bank1     in   110    4.9    47.6   58     2.9    46.6   58
u_bank2     out  234    91.8   2.5    43     61.7   5.9    104
u_bank2     in   110    5.1    55.7   58     1.6    46.5   58
u_bank3     out  234    94.7   4.6    87     66.4   5.3    91
u_bank3     in   110    5.0    41.8   58     1.5    47.4   58
u_selector  out  322    79.7   10.7   41     62.9   8.8    107
u_selector  in   536    9.0    46.1   27     4.2    41.1   28
==========  ===  =====  =====  =====  =====  =====  =====  =====

The pairs that set these figures are named below, with the clock
arrival at each end in ps. Registers carry their RTL names, without the
suffix that synthesis adds (such as $_DFF_P_). Every arrival here is the
late one, except where the table says early.

==========  ===  ========  ======================================  ======  ======================================  ======
Edge        Dir  Skew      Launch                                  At      Capture                                 At
                 (ps)
==========  ===  ========  ======================================  ======  ======================================  ======
**slow**
u_bank0     out  -92.7     u_bank0/u_ctrl.stat_drop_act_busy       444.2   u_reg_block.g_counter[2].u_gate.u_icg   351.5
u_bank0     in   +39.6     g_queue[0].u_event_queue.ev_data[13]    417.7   u_bank0/u_intake.arrival_data[13]       457.3
u_bank1     out  -95.1     u_bank1/u_ctrl.stat_drop_rq_idle        444.3   u_reg_block.g_counter[7].u_gate.u_icg   349.1
u_bank1     in   +47.6     g_queue[1].u_event_queue.ev_data[13]    409.8   u_bank1/u_intake.arrival_data[13]       457.4
u_bank2     out  -91.8     u_bank2/u_ctrl.stat_drop_rq_idle        443.9   u_reg_block.g_counter[8].u_gate.u_icg   352.1
u_bank2     in   +55.7     g_queue[2].u_event_queue.ev_data[13]    401.3   u_bank2/u_intake.arrival_data[13]       457.0
u_bank3     out  -94.7     u_bank3/u_ctrl.rsp_valid                443.7   u_reg_block.g_response[3].u_gate.u_icg  348.9
u_bank3     in   +41.8     g_queue[3].u_event_queue.ev_data[13]    415.4   u_bank3/u_intake.arrival_data[13]       457.2
u_selector  out  -79.7     u_selector/stat_departure               437.5   u_reg_block.u_low_gate.u_icg            357.8
u_selector  in   +46.1     u_reset_ctrl.selector_stage             400.8   u_selector/reset_n                      446.9
**fast**
u_bank0     out  -62.7     u_bank0/u_ctrl.stat_drop_act_busy       254.0   u_reg_block.g_counter[2].u_gate.u_icg   191.3
u_bank0     in   +40.2     u_reset_ctrl.stage[0][1]                219.5   u_bank0/candidate_rst_n                 259.7
u_bank1     out  -66.8     u_bank1/u_ctrl.stat_drop_rq_idle        254.1   u_reg_block.g_counter[7].u_gate.u_icg   187.3
u_bank1     in   +46.6     g_queue[1].u_event_queue.ev_data[13]    217.5   u_bank1/u_intake.arrival_data[13]       264.2
u_bank2     out  -61.7     u_bank2/u_ctrl.stat_drop_rq_idle        253.7   u_reg_block.g_counter[8].u_gate.u_icg   192.0
u_bank2     in   +46.5     g_queue[2].u_event_queue.ev_data[13]    217.3   u_bank2/u_intake.arrival_data[13]       263.8
u_bank3     out  -66.4     u_bank3/u_ctrl.rsp_valid                253.4   u_reg_block.g_response[3].u_gate.u_icg  187.1
u_bank3     in   +47.4     g_queue[3].u_event_queue.ev_data[38]    211.2   u_bank3/u_intake.arrival_data[38]       258.6
u_selector  out  -62.9     u_selector/stat_departure               256.8   u_reg_block.u_low_gate.u_icg            193.9
u_selector  in   +41.1     g_queue[1].u_event_queue.activation     215.9   u_selector/in_pending[1]                256.9
==========  ===  ========  ======================================  ======  ======================================  ======

On the out edges the clock gates set the figure. The worst pairs that
end at a register are listed below.

==========  ======  ========  ======================================  ======  =====================================  ======
Edge        Corner  Skew      Launch                                  At      Capture                                At
                    (ps)
==========  ======  ========  ======================================  ======  =====================================  ======
u_bank0     slow    -39.3     u_bank0/u_ctrl.init_done                443.9   init_all                               404.5
u_bank1     slow    -44.4     u_bank1/u_ctrl.rsp_valid                443.9   u_reg_block.response_valid[1]          399.5
u_bank2     slow    -39.0     u_bank2/u_ctrl.init_done                443.6   init_all                               404.5
u_bank3     slow    -43.9     u_bank3/u_ctrl.rsp_valid                443.7   u_reg_block.response_valid[3]          399.8
u_selector  slow    -49.8     u_selector/u_departure_queue.           454.1   u_qm_if.spare_data[9]                  404.4
                              g_entry[0].stored[9]
u_bank0     fast    -35.8     u_bank0/u_ctrl.rsp_valid                253.6   u_reg_block.response_valid[0]          217.7
u_bank1     fast    -38.8     u_bank1/u_ctrl.rsp_valid                253.7   u_reg_block.response_valid[1]          214.8
u_bank2     fast    -35.4     u_bank2/u_ctrl.init_done                253.5   init_all                               218.2
u_bank3     fast    -39.8     u_bank3/u_intake.ev_credit              253.7   g_queue[3].u_event_queue.credit[2]     213.9
u_selector  fast    -45.8     u_selector/u_departure_queue.           263.8   u_qm_if.spare_data[9]                  218.0
                              g_entry[0].stored[9]
==========  ======  ========  ======================================  ======  =====================================  ======

4 Where the skew lies
=====================

The pairs split cleanly by the level of the far end, as the table below
shows for the slow corner. Pairs between two partitions (candidates,
grants, vt and releases) are within 10.7 ps at both corners, and none is
over the limit. Every pair that is over has an end in the top: the top's
registers that face the partitions are clocked up to 56 ps before the
partitions' port registers, so the top launches early into a partition
(capture late, hold side) and captures early from one (setup side). The
top's clock gates of the statistics counters and the responses sit higher
in its tree and are clocked 47 to 95 ps before the bank registers that
drive their enables.

==============  ==============  =====  ========  ==============
Edge            Far end         Pairs  Over      Range (ps)
==============  ==============  =====  ========  ==============
bank out        selector        127    0         -9.0 to +4.7
bank out        top register    102    38 to 82  -44.4 to +4.6
bank out        top clock gate  5      5         -95.1 to -47.0
bank in         selector        52     0         -5.1 to +10.7
bank in         top register    58     58        +14.5 to +55.7
selector out    bank            208    0         -5.1 to +10.7
selector out    top register    113    40        -49.8 to -5.7
selector out    top clock gate  1      1         -79.7 to -65.8
selector in     bank            508    0         -9.0 to +4.7
selector in     top register    28     27        +17.0 to +46.1
==============  ==============  =====  ========  ==============

The bank rows give the range over the four banks and, for the counts
that differ, the least and the most of them.

For the redesign of the top's tree by edge, the late arrivals of both
sides of each edge are listed below with the window that the top's
registers of that edge must fall in. The window runs from the latest
partition register less 20.8 ps to the earliest one plus 20.8 ps, which
meets the limit for every pair of that edge whatever the pairing. It is
taken from late arrivals and leaves the early ones, which the target also
judges, to be checked on the new layout. Clock gates are left out.

==========  ===  ========================  ========================  ==============  ==============  ==============
Edge        Dir  Partition registers       Top registers             Window, slow    Top registers,  Window, fast
                 (count, slow, ps)         (count, slow, ps)         (ps)            fast (ps)       (ps)
==========  ===  ========================  ========================  ==============  ==============  ==============
u_bank0     out  39, 443.2 to 445.8        102, 404.5 to 433.2       425.0 to 464.0  217.7 to 232.7  234.9 to 274.1
u_bank0     in   58, 439.4 to 457.3        50, 401.6 to 417.9        436.5 to 460.2  217.7 to 226.6  243.3 to 273.8
u_bank1     out  39, 443.3 to 445.9        102, 399.5 to 433.6       425.1 to 464.1  214.8 to 231.1  235.0 to 274.1
u_bank1     in   58, 439.6 to 457.4        50, 400.9 to 415.1        436.6 to 460.4  215.2 to 220.4  243.4 to 273.9
u_bank2     out  39, 442.9 to 445.5        102, 404.5 to 434.2       424.7 to 463.7  218.2 to 233.5  234.6 to 273.7
u_bank2     in   58, 439.2 to 457.0        50, 400.0 to 416.8        436.2 to 460.0  217.2 to 224.5  243.0 to 273.5
u_bank3     out  39, 443.1 to 445.7        102, 399.8 to 443.9       424.9 to 463.9  213.9 to 248.7  234.8 to 273.9
u_bank3     in   58, 439.4 to 457.2        50, 402.1 to 415.5        436.4 to 460.2  211.2 to 220.7  243.2 to 273.7
u_selector  out  78, 436.8 to 454.2        60, 399.4 to 429.4        433.4 to 457.6  214.6 to 230.6  243.1 to 270.6
u_selector  in   24, 436.0 to 446.9        24, 400.8 to 416.6        426.1 to 456.8  215.9 to 225.8  236.3 to 271.9
==========  ===  ========================  ========================  ==============  ==============  ==============

The top's registers that capture from a partition must move later by
about 20 to 30 ps, and those that launch into one by about 35 to 45 ps,
at both corners. The windows of the in edges are only 24 ps wide at the
slow corner, because each bank's own capturing port registers spread
over 17.9 ps (439.4 to 457.3 ps). The top's clock gates stand 45 to 75 ps
below their windows. The pairs between partitions already meet the
limit and must keep their balance.

On these layouts the pairs over the limit keep positive slack. At the
slow corner the least setup slack of a capture-early pair is 168.1 ps
(u_bank3/u_ctrl.stat_drop_rq_idle to u_reg_block.g_counter[9].count[2]),
and at the fast corner the least hold slack of a capture-late pair is
15.4 ps (g_queue[3].u_event_queue.ev_data[25] to
u_bank3/u_intake.arrival_data[25]), so the limit is missed as a budget,
not as a timing failure.

5 Run time of the flat timing
=============================

The new pairs take one fanin and one fanout search per partition data
pin (1,833 pins) in each functional session, and write about 420 kB a
corner. `make flat-timing` ran twice on each commit, alternately, with
the same inputs and settings, and its report is identical on both.

==========================  =========  ==========
Commit                      First run  Second run
==========================  =========  ==========
ba7c81d (before)            60.7 s     64.7 s
c905692 (with the pairs)    63.4 s     62.0 s
==========================  =========  ==========

The difference is within the spread of the runs, so the step stays at
about a minute with the Makefile's settings of three CPUs and two
sessions at a time.

6 Bad inputs
============

`make targets-cases` holds the changed check to five inputs. The pairs
of boundary_crossings.tsv, with the top capturing a bank's response 31 ps
before the bank launches it, must miss, and they do (capture early
31.0 ps against 20.8 ps). A pair file without its pairs section, one with
a pair line that names no capture register, one without its last line,
and a missing file must each leave boundary_skew unable to run, and they
do. Both summaries of the cases pass (15 and 4 faults caught, none
missed).

7 What failed and what was not run
==================================

- `make signoff` and the full `make targets` (layout, floorplan, drop and
  bench rows) were not run. The port skew rows of the partitions and the
  pooled spread repeat r14's to the tenth of a picosecond.
- `make flat-timing-cases` ran on commit c905692 with the inputs of r14
  and failed on one case, unknown_cell, as it does on commit ba7c81d.
  The layout tool's timer stops at the link, where it finds no abstract
  of the unknown cell, before the script's own check can name it, so flat
  timing fails on that input but not for the reason that the case
  expects. The other five cases are refused for their own reasons.
- The shift mode writes no pairs, because its tree is the same as the
  functional mode's. A path between registers that only the shift mode
  times across an edge would not be judged.
- The pair file carries no record of the layout that it was timed on, so
  a stale file beside new arrivals would be judged. make signoff runs
  flat-timing before the targets, which avoids it there.
- The figure stays a listed miss. No layout change was made.
