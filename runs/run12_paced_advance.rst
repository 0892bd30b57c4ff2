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
  the shortfall where every departure needs a jump.
- dr01_long_trip gives B 14 of 16 frames, one above the limit. The pace
  hold after a removal costs B about 3 frames there, while the model at a
  similar round trip gains from it; the difference was not traced.
- r2_pace_cap measures V at 0.83 of line rate while T is released, where
  the model gives 1.000; the run checks only the cap.
- Not run on r12: the sign-off command, scan shift, four-state netlist
  runs, flat timing, the boundary clock spread and the hand-off views.
  The outline goals and the selector's cell count against the planned
  cells are listed in signoff/pending with r12's figures.

The pictures of r12 are in runs/pictures/r12, drawn by
`make -f flow/flow.mk flow-pictures FLOW_PICTURES=runs/pictures/r12
FLOW_PICTURE_NOTE="run r12"`.
