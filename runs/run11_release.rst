.. ============================================================================
.. run11_release.rst  Sign-off run of release 1.0
.. ============================================================================

========================================
Run r11: the sign-off run of release 1.0
========================================

1 What was run
==============

make signoff ran in a fresh clone of commit 6041680, the release commit,
with an empty build folder, on 12 cores (two thread counts as in r10, so
that the layouts repeat). Against run r10 (commit 1710840) the commit
changes no RTL, constraint or layout script: it adds the corrected
partition-edge spread check (section 4), a bank case of drains in the
bank's sign-off bench (section 6), the deviations of release 1.0 in the
specification's section 12, and records. Synthesis and the layout flow
rebuilt every level; the final DEFs carry the same digests as r10's, so
the layouts are r10's byte for byte. The bank and the selector signed off
side by side, then the top, then the scan shift, four-state, flat timing,
target checks and hand-off views. The whole run took 6,665 s (1 h 51 min);
the top's sign-off took about 47 minutes, most of it the deck.

The clone stood beside the reference lock, so the lock check compared
the locked limits at every level (N/A in r10's clone, which had none
beside it). The sign-off command's release mode (--release), which admits
no open item and counts only the design's own bench for mutants and
coverage, was not run, since the release carries the open items of
signoff/pending.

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

Every figure equals r10's. The placed total is 269,906 cells, 6.9% under
the 290,000 of the estimate. Mutants caught, of 30 and of 20 in control
logic: bank 26 and 18, selector 28 and 18, top 27 and 16 (bank 26 and 15,
selector 27 and 18, top 27 and 14 by each design's own bench alone, which
is what the release mode would count). Coverage: lines and branches
98.96% and 97.98% (bank), 100% and 100% (selector), 99.10% and 98.02%
(top). Scan shift passed through every chain (bank 12, selector 6, top
59); the four-state check passed on the RTL and the final netlist of every
level; flat timing passed in both modes at both corners, with setup
+25.6 ps and hold +7.0 ps at worst and +18.1 ps of hold across partition
edges at FF. The target checks read 20 pass and 1 miss (boundary_skew,
section 4), and the summed drop is 2.27% and 2.64% with a bank and 2.07%
and 2.46% with the selector. make signoff therefore ended with "signoff
failed: targets", for that listed miss alone.

The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF,
SDC by mode) were built in the same run. Their timing in a plain session
against sign-off's, worst over both modes and three corners:

============  =========  =========  =========  =========  ===============
Level         Setup,     Setup,     Hold,      Hold,      Largest
              sign-off   hand-off   sign-off   hand-off   difference
              (ps)       (ps)       (ps)       (ps)       (ps)
============  =========  =========  =========  =========  ===============
shp_bank      5.10       5.26       7.16       7.16       1.43
shp_selector  8.37       8.23       9.89       9.89       0.60
shp_top       37.27      37.27      4.63       4.61       1.38
============  =========  =========  =========  =========  ===============

A clean .ci/run with an empty HOME ran on the release commit in a fresh
clone after the sign-off run: 13 of 13 steps passed in 2,204 s (36 min),
while other work held up to four of the machine's 15 cores. The continuous
integration service had run the commit before the release work (690b7a4)
in 2,429 s.

3 Records renewed from this run
===============================

The sign-off excerpts (runs/signoff), the layout pictures (runs/pictures,
drawn from r11's final DEFs), the README's targets, the integration notes'
power, views and clock figures, and the runs table were renewed from r11.
The floorplan record (specification, section 10) was written from r10 and
holds unchanged, since the final DEFs are the same.

4 Clock spread at the partition edges
=====================================

The target check (scripts/targets/port_skew.py) puts each partition's port
registers on the top's time by adding their arrival in the partition's own
run to the arrival at the partition's clock pin in the top. The
partition's own run drives its clock port through the driver that its SDC
models (a BUFx4), and the top's arrival at the pin already holds the top's
own driver and wires, so the check counted a driver twice. On the r10
layouts that driver reached the clock port's first load at 5.5 ps (bank)
and 8.0 ps (selector) at SS, and 3.0 and 4.3 ps at FF.

The timing script (scripts/targets/port_clocks.tcl) now writes the arrival
at each clock port's first loads, and the check takes it off the
partition's registers. That arrival also holds the wire from the port to
those loads, which is therefore taken off too: 0.2 ps in the bank and
0.6 ps in the selector at SS, read in a run without port drivers. A
partition run without that line is refused. A new target case gives the
check a bank run without it, and the check reports that it cannot run, as
it must; the target cases read 15 faults caught, 0 not caught. On the r10
layouts the corrected check reads 44.2 ps slow and 36.0 ps fast (49.7 and
39.0 before). The open timer found no net of a clock port by the first
form of the script and the check refused to run under it; the loads are
now found by fanout, and both timers give the same arrivals.

A fourth attempt, after the three of the r10 record (section 5), delayed
the clocks inside the top once its tree was built: a hook aimed each
early partition's clock pin, and each group of the top's facing
registers, at the partitions' centres in chip time, read from the
latency that the partitions' timing views carry at the slew on their
pins, with no offsets of its own, and inserted buffers one round at a
time. It ran five times on copies of the r10 partitions (two of them with
the selector of attempt 3), to the final layout, with the corrected check:

===  =========================================  ===============  ====================
Run  Partitions and placement                   Slow / fast      Top setup / hold
                                                (ps)             (ps, flow)
===  =========================================  ===============  ====================
1    r10, from r10's placement, first version   20.79 / 16.62    +37.7 / +7.0
2    r10 banks, attempt 3 selector, new place   25.20 / 20.55    +53.0 / +12.1
3    as 2, second version                       19.25 / 22.83    +44.8 / +10.4
4    as 2, last version                         18.83 / 20.44    +39.4 / +10.9
5    r10, from r10's placement, last version    24.18 / 21.54    +25.4 / +8.5
===  =========================================  ===============  ====================

The same script met the target on one layout and missed it on another by
3.4 ps. What limits it: the r10 selector's own port registers spread by
20.1 ps at SS, which leaves 0.7 ps for everything else; the banks' own
spread at FF leaves 6.6 ps; the buffers' delay at FF is 0.5 to 0.7 of
that at SS where 0.75 to 0.95 is needed, so no added delay mends both
corners; and in run 5 the partitions were aimed at the latest partition in
every round, so the bank copies ended 11 ps apart. 31 of the top's 104
port registers also face partitions, and their largest distance from the
mean rose from 12.7 ps to up to 38.4 ps, against sign-off's 41.65 ps. The
step was not taken into the flow, and none of these layouts went through
the sign-off command. The target stays listed with the figure of this
release run.

5 The jump past a shaping coarse tunnel (bank_jump_bound)
=========================================================

The bank case bench (tests/unit/shp_bank_cases_tb.sv) models the selector
itself and, with +jump_bound, checks every jump of V against the start
tags waiting in the bank. +test=directed +seed=1 +jump_bound fails at
cycle 522. A per-cycle trace of a copy of the bench gave the sequence
below (six tunnels at W = 4,096).

=========  ========  ==============================================================
Cycle      V         Bank and bench
=========  ========  ==============================================================
429        0x75c     requeue of tunnel 74 filed in the shaping coarse wheel, bucket 1,
                     S = 0x108000 (beyond the fine span)
494        0x80040   shaping fine candidate 37, shape_start 0xa4000: jump and grant
511        0xa40a4   requeue of 37 filed in the shaping fine wheel, S = 0x148000
513 - 516  0xa40a4   register empty, shape_start 0xa4000, pending 1: no jump
517 - 518  0xa40a4   37 loaded; candidate valid, elig 0, shape_start 0x148000; the
                     shaping coarse wheel still holds 74 in bucket 1 (0x100000)
520        0xa40a4   pending 0
522        0xa40a4   bench reads shape_start 0x148000, pending 0: jump and grant of 37
530 - 550  0x1480a4  coarse bucket 1 drained, 74 refiled and presented eligible;
                     granted 28 cycles after 37
=========  ========  ==============================================================

The rules read were those that the release 1.0 RTL implements (the
specification at commit 2dbcc57): section 2.3 (a tunnel becomes eligible
at most one fine bucket late), 2.4 (V jumps only when no tunnel can become
eligible without it), 3.2 and 3.3 (a tag within the fine span ahead of the
shaping fine wheel's current bucket goes to that wheel, and a coarse
bucket is drained when V enters it), 3.4 (shape_start is a lower bound on
every start tag waiting in the bank) and 3.8 (pending has no cause for the
shaping coarse wheel).

Decision: the bank's RTL departs from the specification. While a shaping
fine candidate is presented, shp_bank_ctrl gives that candidate's S as
shape_start with no compare with the shaping coarse wheel's first occupied
bucket, and raises no pending, so V passes tunnel 74's S by 0x40000
(262,144 byte times, 256 fine buckets). The bench's model of the selector
is not the cause: it decides on the registered outputs as the commit loop
does and also needs the live pending low, and a copy with the release
selector's 12 calm cycles (and with 40) failed at the same jump. The
specification's own ordered list of shape_start sources in section 3.4
has the same gap.

The bench was not changed, and the check stays as strict as it was. The
effect, stated in the specification's section 12: the overshoot is below
one fine span; the passed tunnel keeps its share, since its next S is its
stored F; frames whose S lies in the overshoot become eligible at once and
may depart ahead of it (estimated, not measured). A six-line change in a
copy (shape_start as the earlier of the candidate's S and the first
occupied coarse bucket's start, with the grant at a jump requiring the
candidate eligible at the target) removed every miss that crosses a
bucket, and the one order miss of +test=shaping +seed=1 at cycle 17,011,
which is the same case. It is left to the next release. The same run keeps
24 misses in which a jump passes a start tag inside the target's own fine
bucket by up to 925 byte times: section 2.3 allows that, and the check
does not, so the run stays a listed miss after the fix. With +jump_bound
the shaping run (not in run_cases.sh) also showed a bank that lowers
pending one cycle before shape_start covers a requeue just filed in the
shaping coarse wheel (cycles 22,918 and 22,919), against section 3.8; the
release selector's 12 calm cycles hide it.

6 The drain's head read (survivor 96 of the bank)
=================================================

The r10 record called the bank's surviving mutant 96 a real fault. It is
not. The mutant ("'drain_wheel == 2'(w)' stuck at 1" for the scheduling
fine wheel) grants a drain's head read whenever that wheel's port is
free. The RTL grants it only on the drained wheel and only when that
wheel's port is not taken by the candidate path or the filing's classify
step, as section 3.5 of the specification orders them. The two differ
only when the drained wheel's port is taken in the drain's first head
cycle, which the drain's start guard and the bucket claims (section 3.8)
keep out. Monitors in simulation counted no such cycle over about 128,000
drain starts in unit runs and 7,581 in the top bench's runs; the sign-off
command's own bounded check found no difference in 8 frames, and its
longer proof stopped at its time limit. Without a proof the survivor
stays listed.

A new bank case (+test=drains) drains the shaping fine, shaping coarse and
scheduling coarse wheels while V moves, and checks that each coarse-wheel
tunnel departs within two coarse buckets of its turn and every frame once.
It passes on the RTL and fails on a bank whose scheduling coarse drain is
removed and on one whose drain stops after the head, faults that every
earlier case run missed; no earlier case run starts a drain of the
scheduling coarse wheel. The bank's sign-off bench runs it.

Three further case runs, added after r11, kill three of the survivors,
each seen to fail on the sign-off's own mutant netlist and to pass on the
design: the bank's +test=crossings (V crossing every power of two with a
shaping tunnel waiting just past it) kills bank 18, +test=coarse_wrap (the
shaping coarse wheel's search wrapping in every group) kills bank 13, and
the top's +test=linked_write (a weight write to the tunnel linked behind a
granted candidate) kills top 94. The sign-off benches run them from the
commit after the release; no sign-off run has been made with them, but a
clean .ci/run on commit 0252696 (14 of 14 steps in 2,239 s) ran the mutant
checks with them and confirmed the three kills. Top 8
is proved equivalent (tests/proofs: rdata_load of the register block
equals the mutant's in every reachable state, under the bank's rule that
it answers only an accepted register event, once; the proof fails with
that rule taken out). Bank 12 and 17 (a claim of the current bucket's
advance one cycle late), top 6 (bank 18's fault in bank 0, where only a
later jump shows at the top's ports, which release 1.0 bounds by no
rule), top 100 (a drain starting in the cycle of a filing's commit into
the drained bucket: reached, departures unchanged), top 103 (a filing
commit one cycle later) and top 108 (a shortened drain cool: reached,
departures unchanged) have neither a killing test nor a proof.

7 What failed or was not run
============================

- boundary_skew misses (section 4) and stays in signoff/pending.
- The RTL is that of commit 2dbcc57, with the deviations of the
  specification's section 12: r1_paced, e1_round_trip, e2_dep_hold,
  held_release and the bank case run with +jump_bound miss, as listed.
- Mutant survivors of r11: bank 12, 13, 17, 18, 94, 96; selector 15, 21,
  99, 103; top 6, 7, 8, 94, 100, 103, 108. Since r11, tests kill bank 13,
  18 and top 94 and a proof covers top 8 (section 6); the others have
  neither.
- The sign-off command's release mode was not run (section 1).
- The fourth attempt at the edge spread (section 4) ran on copies of the
  r10 partitions only; none of its layouts went through the sign-off
  command.
