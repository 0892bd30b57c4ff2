.. ============================================================================
.. run12_paced_advance.rst  Layout of the paced advance RTL
.. ============================================================================

==================================================
Run r12: the paced advance of V laid out
==================================================

1 What was run
==============

r12 is the layout of the release 1.1 RTL at every level: `make synth` and
`make flow-ci` (synthesis, scan, floorplan, grid, placement, clock tree,
global and detailed routing, the repair stage on the routed database and
the flow gate) on the tree of commit 5651bad, with the default thread
counts (bank 8, selector 4, top 3) and an empty build folder. Commit
55cd09d adds only case runs, and commit 90aa987 only renames the head
macros' tie nets. The RTL is that of commit 7207ef3. Sign-off was not run
on r12, so the figures below are the flow's and OpenSTA's on the flow's
own extraction, and they are not signed off. A clean `.ci/run` on commit
c7da104 (15 of 15 steps in 2,898 s) rebuilt the selector's and the top's
final DEFs byte for byte and the bank's with only the renamed tie nets and
the same figures.

The bench figures come from every run of the top bench (the ten of the
design's own list and the fifteen review runs) at seeds 1 to 4 on the RTL
of commit 55cd09d, built with Verilator. Release 1.0's figures are those
of run r11 (sign-off) and of synthesis of its RTL at the same settings.

2 The new RTL
=============

The RTL builds the advance rules of the specification, sections 2.4 to
2.8, in the form that two reads of them left (design review, sections 7
and 8). The selector grants a shaping candidate in the commit path when
its start tag is the earliest bound, so a jump with its grant follows
the previous grant by 3 cycles where the search needed 6. It publishes
the two earliest held F, keeps a line-rate pace track for released and
passed departures, finds each departure's pass point from V at the
transfer, and releases a held departure whose F trails V by RELEASE_LAG.
The bank adds cand_more, the first occupied shaping fine bucket as its
bound beside an eligible candidate, the jump-bound cap of section 3.4,
pending in the cycle of a pop, and copies of the candidate register for
its output ports. The README's freeze table lists each change with the
case or run that called for it.

3 Results
=========

Synthesized and placed cells and the final timing of each level are
listed below against release 1.0. Slack is at SS (setup) and the worse of
SS and FF (hold) with 5% derates; release 1.0's is sign-off's (r11), r12's
OpenSTA's on the flow's extraction.

=============  ===========  ===========  =========  =========  ===========  ==========
Level          Synth cells  Synth WNS    Placed     Setup WNS  Hold WNS     Die (um)
               1.0 / r12    1.0 / r12    1.0 / r12  1.0 / r12  1.0 / r12    r12
=============  ===========  ===========  =========  =========  ===========  ==========
shp_bank       49,684 /     -41.8 /      60,145 /   +5.1 /     +7.2 /       171.72 x
               52,780       -69.1 ps     64,409     +14.2 ps   +4.9 ps      154.44
shp_selector   14,415 /     -7.8 /       17,836 /   +8.4 /     +9.9 /       72.36 x
               26,136       -33.9 ps     32,032     +4.3 ps    +10.1 ps     98.82
shp_top        8,674 /      +10.8 /      11,490 /   +37.3 /    +4.6 /       420.55 x
               8,741        +6.7 ps      11,374     +110.8 ps  +12.1 ps     321.84
=============  ===========  ===========  =========  =========  ===========  ==========

Global route overflow was 0 at the bank, 3 at the selector and 1 at the
top, and the detailed router left 0 faults at every level; every level
passes the flow gate. The placed total is 301,042 cells (4 x 64,409 +
32,032 + 11,374), 11.5% more than release 1.0's 269,906 and 3.8% over the
estimate of 290,000, with BUCKETS = 1,024. The selector's synthesized
cells grew by 81% (the tables' pass points, the held pair, the fast
grant's compares and the track), the bank's by 6.2% and the top's by
0.8%.

The bench at seeds 1 to 4 passed 100 of 100 runs. Its figures are listed
below, for seeds 1, 2, 3 and 4.

================================  ==================  ======================
Figure                            Seeds 1 to 4        Needed
================================  ==================  ======================
commit loop, every bank           10, spread 0        at most 12, equal
departure interval (workload)     2.530 to 2.546      under 3 cycles
r1_paced, fewest frames           16, 16, 17, 17      12 of 16
e1_round_trip, fewest frames      16 at every seed    13 of 16
e1_every_jump, fewest frames      13 at every seed    13 of 16
dr01_long_trip, B frames          14 at every seed    13 of 16
dr01_long_trip, largest lag       130,602 to 131,667  142,469 byte times
r2_pace_cap, V per cycle          34.52 to 34.53      at most line rate
v3_passed_held, longest gap       6 or 7 cycles       12
================================  ==================  ======================

4 Causes and fixes in the layout
================================

The bank first read -35 ps at global route with 88 overflow. Every one of
the 20 worst paths ended at an output port, and the registers that
launched them stood a median 53 um and up to 125 um from their pins: the
candidate register, whose fields also feed the controller across the
bank, and port registers that the placer left beside their fan-in. The
candidate's ports now come from copies loaded in the same cycles
(70 registers), and a step after global placement moves every register
that drives only an output port onto its pin (165 moved, now 1 to 5 um
away). A first version gave the copies a clock gate of their own, which
clocked them 33 ps early and missed hold; they now load by an enable on
the main tree. The overflow sat over the west head macros, crossed on M6
by 122 nets of the wheel-3 pair whose cells stood east of g_head[7] while
its pins faced west; that macro now faces the logic. The rest was M5 in
a table pair's channel mouth, where the core straps ran through channels
that hold no rows, and ties, one for each of the 192 constant write-data
pins of the head macros. With the straps kept out of the channels and one
tie a macro, global route read +8.4 ps and no overflow. A comparison of
every bank output in every cycle, old RTL against new, found the port
copies identical in 7 case runs and in 4 top runs of each bank.

The repair stage returned as soon as timing was met, so sign-off read two
hold buffers at a head macro's mask lanes and 23 scan enable pins over
the slew limit. It now repairs slew and load at a level that keeps a
margin of them. That repair then resized a hold buffer and took the bank's
hold from +6.0 ps to -7.8 ps, so hold is repaired once more where the
slew repair lost some. Run unconditionally, that second hold repair
turned a selector input buffer into a delay cell and left setup at
-1.1 ps, which is why it runs only where hold was lost.

The selector holds 7,451 flops in synthesis, more than six chains of
1,024, so it has eight chains and the top 61. The top's channel ends are
held to 20% cell density, where 636 top cells crowded the west banks' pin
rows and global route overflowed (27 to 1).

5 Synthesis slack
=================

The bank of the fourth RTL round read -139.3 ps in synthesis against
-45.9 ps in the round before. The candidate's RTL was the same in both,
and the synthesis estimate times the netlist before any buffering, so
the worst path lands on whichever wide select sits on a long path: six
seeds of the same RTL spread from -34.7 to -216.2 ps (median -107.6) at
one thread. Registered one-hot selects and copies of the load, wheel and
filing-target signals took the median to -47.0 ps at one thread. At the
flow's eight threads r12's bank reads -69.1 ps and the selector -33.9 ps,
against the aim of about 42 ps (5% of the period). The bank misses that
aim in synthesis; its layout meets setup by 14.2 ps. Its two worst paths
start at registers that synthesis leaves unbuffered on wide nets: the
multiplier's length operand (fanout 27, 161 ps from clock to output) into
the first partial-product row of the tag unit (-69.1 ps), and the filing
eligibility flag (fanout 38, 186 ps) into the match bucket (-57.9 ps).
Both are buffered in placement.

The selector read -4.9 ps at one thread and -10.3 ps at three threads
before the declaration fix of section 7, and -33.9 ps at eight threads
after it. The fix gives each table's compare of F with V all 40 bits of V
where synthesis had one, so the selector gained logic (26,136 cells
against 24,538 at three threads before the fix); its worst path was not
traced further.

6 Mutants and coverage
======================

The CI mutant check on commit 55cd09d caught, of 30 and of 20 in control
logic, bank 28 and 17, selector 29 and 18, and top 27 and 15, with the
extra benches. The design's own bench alone, which is what the sign-off
command's release mode counts, catches bank 76.7% and 70%, selector 40%
and 55% and top 83.3% and 60%, so the selector would miss at a release.
Before the new cases the selector caught 16 of 30: most of its survivors
lay in single slots of the outstanding tables, which the design's runs
seldom fill. The selector case bench now fills all 64 slots and checks
every release in its cycle, a top run fills three banks' tables, and bank
and top case runs reach the release port, the intake's requeue probe, an
activation waiting in a bank's intake and a borrow in a wheel's distance.
Coverage of the RTL by the bench: lines 99.26% and branches 98.06%.

7 What failed and what was not run
==================================

- A name used before its declaration: the selector connected sum_time to
  the tables' V port ahead of its declaration. The simulator bound it to
  the later 40-bit register, while synthesis made it an implicit one-bit
  net, so the synthesized tables saw bit 0 of V alone and never released
  on RELEASE_LAG nor noted a pass by a grant. A selector case run on the
  mutant check's netlist found it. The declaration moved, a second such
  name (in shp_candidate) was found by a new check that reads every RTL
  file with implicit nets off (`make rtl-declarations`, in CI; it fails on
  its bad input, tests/cases/declarations).
- Synthesis slack of the bank and the selector beyond the aim (section 5).
- e1_every_jump passes with no frame to spare (13 of 16 at every seed),
  below the model's 0.939 of 1/W; section 2.1 of the specification states
  the shortfall where every departure needs a jump. Traced in section 8:
  the model left out the drain of a passed shaping bucket.
- dr01_long_trip gives B 14 of 16 frames, one above the limit, and
  r2_pace_cap measures V at 0.83 of line rate while T is released, where
  the model gives 1.000; the run checked only the cap. Traced in section
  8: the pace track's lead was too short for the RTL's jump loop.
- Not run on r12: the sign-off command, scan shift, four-state netlist
  runs, flat timing, the boundary clock spread and the hand-off views.
  The outline goals and the selector's cell count against the planned
  cells are listed in signoff/pending with r12's figures.

The pictures of r12 are in runs/pictures/r12, drawn by
`make -f flow/flow.mk flow-pictures FLOW_PICTURES=runs/pictures/r12
FLOW_PICTURE_NOTE="run r12"`.

8 Differences against the cycle model
=====================================

The three differences of section 7 were traced after r12, with a print
of the selector's V, T, pace flags, jump search and grants and of each
bank's drain and pending causes in every cycle. The print was added to a
scratch copy of the bench in the build folder, which is not kept, because
the design's bench reaches nothing inside the design.

r2_pace_cap and dr01_long_trip share one cause, in the RTL. While the
pace applies, the search jumps every 4 cycles and takes P through
table_tag and its own five registers, so the V that a jump sets comes 8
cycles after the V that capped its target. T, capped at V + PACE_AHEAD,
needs a lead of 11 cycles of line rate (458.3 byte times) to keep moving
while V follows it, and it had 375. The lines below are from r2_pace_cap
at seed 1 on the RTL of commit 7207ef3.

::

    cycle  V          T          jump to
    2288   1,015,738  1,016,090  1,015,840
    2292   1,015,840  1,016,215  1,016,007   T = V + 375, capped
    2293   1,016,007  1,016,215
    2296   1,016,007  1,016,340  1,016,154

T lost one or two steps at the cap in each round of jumps, and V moved at
34.5 byte times a cycle. In dr01_long_trip the same caps came in each of
A's paced stretches (the first at cycle 664, T held at 8,416, V + 375),
and the 16-cycle pace hold lengthened those stretches, so B lost 2 of its
frames. The cycle model samples P from the V of its own sampling cycle,
a loop of 9 cycles that 375 covers, and gave 1.000. The RTL departs from
section 2.4 of the specification, by which V follows T at line rate.
Commit 16a4e1b sets PACE_AHEAD to 459 in the selector and changes nothing
else, and section 2.4 now derives the lead from the RTL's loop.
r2_pace_cap now also holds V to line rate from below, less PACE_AHEAD and
one frame over every pair of reads. On the RTL of commit 7207ef3 that
check fails at seeds 1 and 2, at seed 1 with 13,302 byte times in 335
cycles where 13,374 are needed.

e1_every_jump parts from the model in the bank. At seed 1 some bank was
pending in 21% of the selector's decisions, and in 913 of the 1,487
decisions that pending stopped, the cause was a shaping fine bucket that
V had passed while it still held the bank's candidate, so a drain was
needed (specification, section 3.8). The model had no drain, and its banks
were pending in 1.5% of its decisions. Here the model departs from
sections 3.4 and 3.8. Commit 83bd65f adds the drain, the withdrawal of a
candidate whose bucket a drain needs, and the pending while a drain is
needed or runs, and the others' share in e1_125 falls from 0.950 to 0.906
of 1/W, against about 0.87 in the RTL. Pending stops 15% of the model's
decisions against 21% of the RTL's, and that rest was not traced.

With V at line rate under the pace, the DR-02 case of the wheels run gave
its near tunnel 13 of the first 200 departures at every seed, where the
transaction model allows 8 to 12. Its fast tunnel, at 64-byte frames, has
a frame time at 1/W shorter than its round trip, so the design passes its
departures, which the transaction model does not show. With 250-byte
frames (commit 768251c) V stands at each held F as in that model, and the
RTL gives the model's counts exactly. The case with 64-byte frames stays
in the bench as the review run dr02_short_frames, listed in
signoff/pending as a miss, since the bound that the specification gives
DR-02 at line-rate V was not derived for it.

The figures below compare the two RTLs. The run figures are from seeds 1
to 16 for dr01_long_trip and e1_every_jump and from seeds 1 to 4 for
r2_pace_cap.

====================================  ==================  ==================  ======================
Figure                                7207ef3             16a4e1b             Needed
====================================  ==================  ==================  ======================
r2_pace_cap, V per cycle over reads   34.52 to 34.53      41.46 to 41.49      line rate, within 584
dr01_long_trip, B frames              14                  16                  13 of 16
dr01_long_trip, A frames              5,404 to 5,412      5,402 to 5,407      3,553
dr01_long_trip, largest lag           130,602 to 131,667  129,949 to 132,052  142,553 byte times
e1_every_jump, fewest frames          13                  13                  13 of 16
e1_every_jump, tunnels at 13          7 or 43             15 or 21            not checked
====================================  ==================  ==================  ======================

The fewest frames of each run at every seed are listed below, with B's
frames for dr01_long_trip and the fewest of the 120 other tunnels for
e1_every_jump, on the RTL of commit 16a4e1b.

====  ==============  =============
Seed  dr01_long_trip  e1_every_jump
====  ==============  =============
1     16              13
2     16              13
3     16              13
4     16              13
5     16              13
6     16              13
7     16              13
8     16              13
9     16              13
10    16              13
11    16              13
12    16              13
13    16              13
14    16              13
15    16              13
16    16              13
====  ==============  =============

They were run with `make -f tb/bench.mk bench-runs VERIF_RUNS="e1_every_jump
dr01_long_trip" BENCH_SEEDS="$(seq -s ' ' 1 16)"`. On RTL 16a4e1b every
run of the top bench passes at seeds 1 to 4, the ten of the design's list
and the fifteen review runs, and so do the five unit benches. The
design's runs took 47.7 to 66.5 s a seed against the 40 s allowed, on a
machine under a load of 13 to 16 on 15 cores, where the first run of
seed 1 took 39.9 s. The time check therefore failed and was not repeated
on a quiet machine. Coverage of the RTL by the bench is unchanged at
99.26% of lines and 98.06% of branches. Not run on RTL 16a4e1b: synthesis
and layout of the selector, the sign-off command and the mutant check. e1_every_jump still
passes with no frame to spare (design review W5).
