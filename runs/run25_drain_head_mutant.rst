.. ============================================================================
.. run25_drain_head_mutant.rst  Bank control mutant 97 of release 1.5
.. ============================================================================

===================================================
Run r25: bank control mutant 97, the drain head read
===================================================

1 What was run
==============

The sign-off command's mutant check of the bank on the RTL of release 1.5
(commit b30e3da, the same RTL and bench as the check's own report) leaves
control mutant 97 as a survivor:

::

    97,control,survived,,"rtl/shp_bank_ctrl.sv:1960: 'drain_wheel == 2'(w)' stuck at 1, in the logic of u_ctrl.head_read_any"

It is the mutant that the record of run r11, section 6, and the record of
run r20 number 96. The RTL and the mutant draw were not changed. Two
simulations were made.

- A copy of the RTL with a monitor in shp_bank_ctrl printed every cycle in
  which a drain stands in its head step while its own wheel's read port is
  taken by the candidate path or the filing engine, and every set-aside of
  a running drain. It ran every script of tests/cases at seed 1 (48 runs),
  and 16 scripts that drain buckets at seeds 2 to 5 (backpressure,
  commit_loop, jumps, resets, wheels, workload and bank_edges of the
  bank's list, with wide, drain_row_order, c1_resumed_drain,
  c2_drain_order, setaside_order, drain_eligibility, crowded_banks,
  beyond_line_rate and race_phases).
- The sign-off command's own mutant model (its mutated netlist of the
  bank, built into the bench with Verilator) ran the bank's twelve runs at
  seeds 1 and 2 with +signoff_mutant=97. The same build catches mutant 90
  in bucket_carries at seed 1, as the check's report gives.

2 Where the mutant differs
==========================

Each wheel has one head read port. The controller gives it to the
candidate path first, then to the filing engine's classify step, and a
drain in its head step takes the drained wheel's port only when neither
of the others has it, waiting a cycle otherwise. The mutant holds one wheel's compare of drain_wheel at 1 (the check
does not say which of the four that the loop unrolls), so in a head step
that wheel's port also reads the drained bucket when it is free, and the
drain is granted when either that port or the drained wheel's own port is
free.

The two differ in two ways:

- The mutated wheel's port reads the drained bucket's address in the
  head step. No logic uses that data. The drain reads only its own
  wheel's lane, the candidate path reads a wheel's lane only in the cycle
  after its own head read (the address step), and the filing commit reads
  it only in the cycle after its classify step and keeps it in
  commit_head from then on. A head macro's output is unknown in a cycle
  after no read, so no reader can rest on an older read.
- Where the drained wheel's own port is taken in a head step, the design
  waits a cycle and the mutant reads the other request's bucket as the
  drain's head. The drain would then walk the wrong list and clear the
  drained bucket with its tunnels still in it, which the bench would
  catch as a tunnel that is never served. This is the only change that a
  port could show.

3 Why the drained wheel's port is free in every head step
==========================================================

A drain enters its head step from idle, when it starts, or from its issue
step, when a later passed shaping fine bucket is set aside in front of it.
Both are decided in the cycle before the head step, and a granted head
step lasts one cycle, so the port must be free in the cycle after the
decision.

The filing engine reads a head only in its classify step (BACKEND_DECIDE).
It can be there in the head step only if it was in its target, probe,
classify or commit step a cycle earlier, which is exactly when
backend_file_hold is set. The start guard (drain_startable) and the
set-aside guard (later_claimed) both refuse the target's wheel then, or
every wheel of the calendar under filing in the target step, which holds
both wheels that the target can take.

The candidate path reads a head in the cycle after a trigger whose next
pick is a head, on the wheel of that pick. The pick can come from:

- a choose step: choose_ready refuses the scheduling coarse and shaping
  fine wheels while a drain of that wheel is needed or active, and a
  drain starts only on a wheel whose drain is needed;
- the shaping step after the last scheduling fine tunnel: refused in the
  same way;
- a pop or withdrawal of a stale candidate: the pick is the stale
  candidate's earliest bucket, which the claims hold against a drain when
  it is the wheel's current bucket, and a filing into an earlier bucket
  than the current one of the same wheel does not exist, since such a tag
  is filed into the current bucket;
- a pop of the last tunnel of a bucket: the pick is the lookahead bucket
  on the candidate's own wheel. A drain of that wheel needs an occupied
  current bucket other than the candidate's, since the candidate's own
  bucket is claimed. The current bucket never passes a claim, so it lies
  before the candidate's bucket, and a tunnel filed there after the load
  makes the candidate stale, which is the case above.

A pop with a link and a withdrawal without a stale flag pick no head.

So the design never meets the case in which it would hold the drain, and
the mutant's grant in every head step equals the design's. The argument
does not depend on which wheel's compare is mutated. This is an
argument from the RTL and from the simulations below. No proof was made:
the invariant spans the controller, the candidate and the four wheels, and
the sign-off command's own proof of the mutant ended undecided.

4 Figures
=========

The monitor's counts are listed below. Set-asides are those of bank 0,
where the sign-off bench places the mutant.

==============================  ======  ==========  ===========================
Scripts                         Runs    Set-asides  Head steps with the drained
                                                    wheel's port taken
==============================  ======  ==========  ===========================
every script, seed 1            48      1,546       0
16 drain scripts, seeds 2 to 5  64      3,118       0
==============================  ======  ==========  ===========================

With the mutant, the bank's twelve runs end BENCH PASS at seeds 1 and 2,
and so do wide, drain_row_order, c1_resumed_drain, c2_drain_order,
setaside_order, drain_eligibility, crowded_banks, race_phases and
line_rate_rounds at seed 1.

5 What failed or was not run
============================

- Mutant 97 has no killing case, because none can exist if the argument
  of section 3 holds. It stays a survivor of the sign-off check, which
  counts it against the bank's control bar (19 of 20 caught by the bank's
  own bench in this draw, with mutant 92 proved equivalent by
  tests/proofs).
- No formal proof of the invariant of section 3 was attempted within this
  run.
- setaside_rest_order fails on the design at seed 1 (cycle 20,817: tunnel
  0x1b8 departs 79 fine buckets out of F order). It is in no list of the
  bench.
- beyond_line_rate fails on the design at seeds 2, 4 and 5 (at seed 2,
  departures 992 to 5,975 came 3.009 cycles apart on average, limit
  3.000) and passes at seeds 1 and 3. Its list runs it at seed 1 only.
- The sign-off command's mutant check was not run again, since no bench
  file changed.
