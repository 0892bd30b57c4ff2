.. ============================================================================
.. run20_bank_mutants.rst  Bank mutant survivors of run r19
.. ============================================================================

==========================================
Run r20: bank mutant survivors of run r19
==========================================

1 What was run
==============

The sign-off command's mutant check of the bank in release run r19
(commit a93015b) left four survivors over all modules (2, 11, 16 and 23)
and two in control logic (91 and 96). The bank's own bench caught 24 of
30 and 18 of 20, against release bars of 26 and 14. The RTL and the
mutant draw were not changed.

Each survivor was applied by hand to a copy of the RTL, exactly at the
cell that the tool names, and the copy's bench was played on the bank's
twelve runs and on 23 other runs of the bench at seed 1. The departure
log of each run (+verbose) was compared with the design's, cycle by
cycle. A copy of the design with monitors counted the cycles in which
each change takes effect. Control mutant 91 was then killed by a new
phase of bank_edges, and the mutant check was run once on the bank
(`make mutants-shp_bank`, one job on one core, beside a release run on
the other cores).

2 Survivors
===========

The survivors are listed below with the runs whose departures differ from
the design's, the cycles in which the monitor saw the change act, and
what settled each.

======  ================================================  ===========  ============  =======================
Number  Place (shp_bank_ctrl unless named), change        Runs that    Cycles in     Settled by
                                                          differ       which it acts
======  ================================================  ===========  ============  =======================
2       event_busy, the candidate's write-back left out   0 of 35      0             open (section 4)
11      advance_known, claim 5 (the second newest         0 of 35      1             open (section 4)
        commit) never nearest in the shaping coarse wheel
16      advance_known, the same in the scheduling fine    0 of 35      12            open (section 4)
        wheel
23      drain_cool counted in the drain's head wait step  10 of 35     every drain   open (section 4)
91      shp_bank_intake, probe_requeue, slot 3's live     n/a          n/a           bank_edges
        requeue term inverted
96      head_read_any, drain head read granted through    0 of 35      0             open (section 4)
        the scheduling fine wheel's port
======  ================================================  ===========  ============  =======================

3 The kill
==========

With mutant 91, slot 3 of the intake counts as a waiting requeue whenever
it does not hold one and its stored tunnel index matches the probe. A slot
keeps the last event written to it, so a register read of a tunnel that
has passed through slot 3 keeps that tunnel's departure from expiring,
for as long as no other event overwrites the slot. Section 2.7 of the
specification lets only a waiting requeue do that.

The new last phase of bank_edges keeps the requeue of a departure of bank
0, reads the tunnel's fields twice so that a read has passed through each
of the eight slots, and then reads REQUEUE_TIMEOUT of bank 0 until it
turns from 0 to 1. The bound is that of an idle bank (testbench
description, section 2). The design expires the departure 15,047 cycles
after its transfer at seed 1 and passes at seeds 1 to 4. The mutant fails
at seeds 1 and 2:

::

    CHECK FAIL cycle 21431: register 0x001c still reads 0x00000000 21043 cycles after the marked departure, expected 0x00000001 by 21008

The phase adds about 1.1 s to the run (section 5).

4 Causes of the open survivors
==============================

Mutant 2 drops the candidate's write-back from the interlock of the event
at the head of the intake. The write-back blocks its own macro at the
issue stage in the same cycle, and the event's tunnel lies in that macro,
so the event still never issues early. What changes is the drain's turn:
after a drain read the event goes first until the interlock holds it
(specification, section 3.5), and the mutant does not end the turn on
that hold. The next drain read and the event then swap by one cycle. This
needs an event for the candidate to reach the head of the intake in the
cycle of a drain read while the candidate leaves in the next cycle, which
no run reached. At the ports the swap moves one filing or one register
answer by a cycle, which no rule of the specification fixes.

Mutants 11 and 16 keep the current bucket of one wheel from moving to a
commit of two cycles before when that commit is the nearest claim. The
same commit is the nearest claim again a cycle later, so the wheel moves
one cycle late. In that cycle a tag that precedes the current bucket can
be filed in its own bucket in place of the current one, and a drain of
the shaping coarse wheel can start a cycle later. The order within a fine
bucket is free (section 3.3), and no port shows when a drain starts. The
change acted in 13 cycles of the runs and no departure moved.

Mutant 23 counts the drain's cool steps from its head wait step as well,
so an emptied bucket stays claimed for 3 cycles after its clear in place
of 4, and for fewer after a set-aside. The choose step, the lookahead and
pending then act up to a cycle sooner after a drain. In 10 of the 35
runs a bank's departures come sooner after a drain or in another order
within a bucket
(commit_loop: a runner 10 cycles after the last tunnel of a row of
drained buckets, where the design takes the 15 cycles of a choose step in
place of a reload), and every check passes. The specification gives
the claim's length and the choose step's delay after a drain's last cycle
(sections 3.3 and 3.4), but no port shows the drain's last cycle, and
either grant interval is allowed there, so no check can hold the bank to
them.

Mutant 96 grants a drain's head read through the scheduling fine wheel's
port. It differs from the design only when the drained wheel's port is
taken by the candidate path or the filing's classify step in the drain's
head cycle, which the drain's start guard and the bucket claims keep out
(record of run r11, section 6). The monitor saw no such cycle in 35 runs.
No proof was made.

5 Figures
=========

The mutant check ran on commit 231cbc8 with one job and took 3,234 s. Its
draw and numbers are those of r19. The figures are listed below as
mutants caught of 30 and of 20, by the bank's own bench, which binds at a
release, and with the extra benches.

=============  ===============  ===============  ===============  ===============
Run            All, own         All, with extra  Control, own     Control, with
               (bar 26)                          (bar 14)         extra
=============  ===============  ===============  ===============  ===============
r19            24 (80%)         26 (86.7%)       18 (90%)         18 (90%)
r20            24 (80%)         26 (86.7%)       19 (95%)         19 (95%)
=============  ===============  ===============  ===============  ===============

Lines from the r20 report:

::

    PASS  mutants      2 of 2 items passed, 3234 s
    86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    note: all: 80.0% by the design's own bench alone, which is what binds at a release
    note: control: 95.0% by the design's own bench alone, which is what binds at a release

The bank's twelve runs took 63.3 s at seed 1 and 62.2 s at seed 2 in
`make bench-runs` on one core at the lowest priority beside the release
run, above the bench's 40 s, where run r17 took 32.4 to 34.0 s beside a
sign-off run. Under the same load bank_edges took 1.58 s before the new
phase and 2.71 s with it, at seeds 1 and 2.

6 What failed or was not run
============================

- Over all modules the bank's own bench stays below its release bar of
  26, since no case catches 2, 11, 16 or 23 and the two that only the
  extra bench catches (5 and 12) stay as run r17 left them.
- 2, 11, 16, 23 and 96 have neither a killing case nor a proof.
- The bank's list was timed only under the load of the release run, at
  63.3 and 62.2 s, so whether it stays within the bench's 40 s on a
  quiet machine was not measured.
- tests/cases/wheels.hex differs from what gen_cases.py writes on this
  commit in 291 lines, from line 122 on. The script written now also
  passes at seed 1. The committed script was left as it is, because the
  bank's mutant check plays it.
- The release mode was not run.
