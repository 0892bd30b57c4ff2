.. ============================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ============================================================================

==========================
Lenzburg-SHP Design Review
==========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each finding was shown with a failing
case and has been fixed in the Lenzburg-SHP Shaper Specification. The
findings of the first review are listed below. The last column gives the
state of the covering test or run. A bench run is named by its name in the
description of the top-level testbench, and "passed" means that it passed
in the top-level bench at seeds 1 to 4 on the current RTL. A layout run is
named by its run number, and "planned" means that it has not yet been run.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-01
     - A bank's last eligible tunnel departs, and its requeue is still on
       the way back when the bank ends its loop without a candidate. The
       selector sees nothing eligible and jumps V to a slow tunnel's start
       tag. The returning tunnel is filed far behind V, and the slow tunnel
       is served about as often as the fast one instead of 500 times less.
       An activation still in the crossbar or tag pipeline during a jump
       likewise becomes eligible far too early, and a jump could move V
       back.
     - high
     - V jumps only while no candidate is eligible, no departure awaits its
       requeue, and no event is on its way through the top or a bank. A
       jump only moves V later. S4 later replaced the wait for requeues by
       a bound.
     - Bench run jumps: two tunnels of inverse weights 2 and 1,000 in
       different banks, with the ratio of departures checked against the
       model, and an activation arriving as the last eligible tunnel
       departs.
     - passed
   * - DR-02
     - The fine shaping wheel's current bucket has moved 20 buckets ahead
       to a slow tunnel. A fast tunnel requeued into the bucket of V looks
       to lie beyond the fine span and is filed in a coarse bucket behind
       the coarse current bucket. It is found only after the slow tunnel
       has left, about 30 ms later.
     - high
     - A current bucket never passes the bucket of V. A tag before the fine
       current bucket is filed in that bucket, and only a tag beyond the
       fine span goes to the coarse wheel. A shaping coarse bucket that V
       enters is refiled.
     - Bench run wheels: a fast tunnel requeued behind a slow tunnel's
       shaping bucket, with the departure order checked against the model.
       Review run dr02_short_frames: the same case with the fast tunnel's
       frames shorter than its round trip, against the bound of the
       specification, section 2.9 (8 to 31 of the first 200 departures;
       13 at seeds 1 to 16).
     - passed
   * - DR-03
     - Candidate C is alone in its bucket. Tunnel X is filed into the same
       bucket and linked behind C through the candidate register's copy of
       the link. A better tunnel then displaces C without a grant, and the
       link copy is lost. When C departs later its table link is empty, and
       X is in no list.
     - high
     - A candidate that leaves the register without a grant has its whole
       entry written back with the link copy.
     - Bench run wheels: an insertion behind the candidate and a
       withdrawal, followed by a full drain in which all tunnels are
       accounted for.
     - passed
   * - DR-04
     - A tunnel that drained long ago, or whose entry holds data from
       before a reset, is activated. Its stored F reads as ahead of V
       through the compare window, so S is set up to 2^39 ahead and the
       tunnel waits for seconds. A reset sweep of the state field alone is
       not possible without a write mask, and would leave W at 0.
     - high
     - A fourth state, idle-stale, makes an activation take S = V. The reset
       sweep writes whole entries as idle-stale with the default W. The idle
       scrub marks an idle entry stale once its F precedes V. A write of
       W = 0 is refused.
     - Bench run wrap: activation after V has moved more than 2^39 past
       the old F. Bench run resets: core reset in mid-traffic. Bench run
       registers: a write of W = 0.
     - passed
   * - DR-05
     - Tunnel T drains (a requeue of length 0) and is activated in the next
       cycle. The activation reads T's state before the requeue's
       write-back lands, finds it in flight and is dropped, so T stays idle
       while the queue manager holds its frame. Two activations of an idle
       tunnel can also both pass, and a register write of W can overwrite
       an event's update.
     - high
     - An event or register access for a tunnel between another access's
       table read and write-back is held until that write lands. An
       activation and a requeue for one bank in one cycle are queued
       requeue first.
     - Bench run events: a requeue of length 0 and an activation of the
       same tunnel at every distance from 0 to 8 cycles, and a write of W
       during traffic on that tunnel. Bench run backpressure: activations
       and stray requeues for one bank in every cycle.
     - passed
   * - DR-06
     - A tunnel reaches the scheduling calendar with F = 400 while
       V = 1,100. Its F - V is negative and, compared as an unsigned number,
       loses to every candidate whose F follows V.
     - medium
     - The four differences are compared as signed 40-bit numbers.
     - Bench run jumps: a candidate whose F precedes V, checked against
       the model.
     - passed
   * - DR-07
     - With a 12-cycle loop, four banks give exactly one departure per 3.0
       cycles. A withdrawal costs a bank about 4 cycles, so one withdrawal
       in ten departures gives 3.1 cycles and misses the target.
     - high
     - The loop is designed at 10 cycles for all four banks, against the limit
       of 12.
     - Bench run workload, printing departure_interval_cycles with mixed
       weights. Bench run commit_loop, printing commit_loop_cycles and
       commit_loop_spread_cycles.
     - passed
   * - DR-08
     - The 48 macros draw 192 mW. Fed through one source point per bump at
       a 50 um pitch, and scaled from drops measured on this kit, the top
       alone drops 3.0 to 3.8%, above both a 2% share and the whole 3%
       limit.
     - high
     - The top is fed through source points along the straps under each
       16 um pad. The limit is shared as 2.4% for the top and 0.6% for each
       partition.
     - Sign-off IR check at shp_top and shp_bank, and the project's own sum
       of the two levels' drops.
     - open, bank 0.614% and top 17.1% (run r07)
   * - DR-09
     - Each table macro has all its pins on one 84 um side. Four macros
       need 336 um of outer edge to face the logic, which is more than a
       bank's outer edges offer, so at most two can face it.
     - medium
     - The table macros stand in two facing pairs (R0 and MY), each pair
       sharing a pin channel of about 10 um that opens toward the logic. The
       outline includes the channels and halos.
     - Floorplan check script (macro orientation, pin channel width) on
       the placed and final layouts, and the bank's detailed route.
     - passed, routed with 0 faults (run r05)
   * - DR-10
     - Shares of 20%, 60% and 20% leave nothing for the 25 ps uncertainty
       and 5% OCV. A top clock tree balanced to the partitions' clock pins
       leaves a bank's flops about 300 ps later than those of the top and
       the selector, which costs 150 to 300 ps of hold delay on each of
       about 320 nets.
     - medium
     - Shares of 20%, 50% and 20% with 10% kept back. The top tree is
       balanced to each partition's register latency from its timing view.
     - Flat timing across both levels with extracted parasitics, setup and
       hold, in both modes.
     - passed, +13.9 ps of hold across the partition edges (run r07)
   * - DR-11
     - The 283,000 cells of the estimate are synthesized cells, and leave
       2.5% for placement against a placed total of 290,000. Hold buffers
       at the SRAM inputs and tree and repair buffers add 15 to 25%, so
       BUCKETS = 1,024 would land near 340,000 placed cells.
     - medium
     - The placement overhead is measured on the first placed run, and
       BUCKETS is set from it. Run r01 kept BUCKETS at 1,024, as given in
       the Lenzburg-SHP Shaper Specification, section 1.1.
     - Run r01, first synthesis and placement, with the cell counts of
       each level.
     - done
   * - DR-12
     - A per-tunnel read A waits in a bank when a register port reset alone
       clears the front end, and a new write B is raised. The core then
       answers A, reg_ack rises with A's data as the result of B, and B is
       never written. The core can also read an address while the reset
       changes it.
     - medium
     - The core copies address and data when it takes a request. A request
       that falls before acknowledge is completed or drained without
       acknowledge before the next is taken. The register port reset's
       minimum length covers the crossing.
     - Bench run resets: a register port reset alone in each cycle of a
       register transfer, followed by an access in the first cycle after
       the reset ends.
     - passed

2 Second review
===============

A second review of the plan as fixed found the five further cases listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - One bank holds a fast tunnel among 500 slow ones. With fine buckets
       about 2^20 byte times wide, many finish tags fall into one bucket,
       which is served in list order rather than by F, so the fast tunnel
       waits behind slow ones and loses its share.
     - high
     - FINE_SHIFT = 10 makes a fine bucket 1,024 byte times wide. A tag
       beyond the coarse span is parked in the coarse bucket farthest ahead
       and refiled when V enters it. Scheduling coarse buckets are refiled
       into the fine wheel in the same way.
     - Bench run wheels: one fast tunnel among 500 slow ones in one bank.
     - passed
   * - S2
     - A register access to the bank's current candidate waits for the
       candidate to leave the register. When that candidate is a shaping
       head waiting for a jump, the waiting access keeps the bank's pending
       flag up, so the jump never comes, the candidate never leaves and the
       shaper stops.
     - high
     - Register reads and writes of the current candidate are served from
       the candidate register, and invalid events for it are dropped
       there, without waiting.
     - Bench run registers: reads and a write of W of a candidate that is
       never granted. An activation of the candidate is not tested.
     - passed
   * - S3
     - After a core reset the queue manager returns requeues for
       departures issued before it. They find their tunnels idle-stale and
       are dropped, but each still returns rq_done, so the selector's count
       of departures awaiting their requeues falls below the true number. A
       jump can then pass a requeue that is still on its way.
     - high
     - A bank raises rq_done only for a requeue that matched an in-flight
       tunnel.
     - Bench run resets: stray requeues after a core reset.
     - passed
   * - S4
     - The tunnels' rates add up to half of line rate. After each departure
       a bank has nothing eligible until the requeue has made the round
       trip through the queue manager, and a jump waits for it. The line
       idles for that round trip after each frame, and the departure rate
       falls far below the configured rates.
     - high
     - The jump is bounded by the finish tags of the outstanding
       departures, kept in a table of 16 for each bank in the selector,
       instead of waiting for their requeues. A bank can present its
       earliest shaping head for a grant together with the jump.
     - Bench run wide: 4,096 tunnels whose rates add up to 7/8 of line
       rate.
     - passed on seeds 1 to 4, at 3.467 cycles per departure at seed 1
   * - S5
     - A run of jumps moves V far faster than the idle scrub covers the
       table. An idle entry's F then falls more than 2^39 behind V before
       the scrub reaches it, reads as ahead of V, and the next activation
       of that tunnel waits for seconds.
     - high
     - The scrub guard ends an epoch when all banks have finished a whole
       scrub pass, and no jump moves V beyond 2^36 past the V at the start
       of the epoch.
     - Bench run wrap: V advanced in jumps of nearly 2^36.
     - passed

3 Later findings
================

Work on the bank and the register port after these reviews found the
weaknesses listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - Under heavy load, the transfer of shaping tunnels to the scheduling
       calendar lags V. Such a tunnel is then granted after tunnels with
       later finish tags. The bank unit bench, at seed 1, counted 124, 164
       and 70 grants out of finish-tag order at BUCKETS 256, 512 and 1,024.
     - low
     - Filings whose target comes from the tag skip the probe cycle, and
       only the filed calendar holds its current buckets. The counts fell
       to 0, 0 and 0 at seed 1, and to 13 at every size at seed 3.
     - Order count of the bank unit bench.
     - fixed, with the seed 3 residue listed
   * - L2
     - The register port alone is reset while a per-tunnel write of W to
       tunnel T waits in a bank. The front end takes the next request at
       once, and the core sends it to the bank as soon as the bank answers,
       so it reaches the bank 7 cycles after that answer instead of 46 or
       more. With filings queued ahead of it, the table write of T can land
       more than 20 cycles after its answer, so a write of W to another
       tunnel U is taken while T's is pending. The bank keeps the pending
       flag, the mark that the candidate register has loaded the tunnel
       and the latest W for one write only, and U's write replaces T's.
       T's table write can then land over a later write-back of T from the
       candidate register, so a granted T reads filed again and its
       requeue is dropped. A reload of T that read the old entry takes the
       old W, and its write-back undoes the write.
     - medium
     - None in the RTL yet. The rule and the spacing that the top gives are
       stated in the Lenzburg-SHP Shaper Specification, section 3.10. The
       core would have to hold its next per-tunnel write until the table
       write of a dropped one has landed.
     - None.
     - open

4 Review of the changed scheduling rules
========================================

The scheduling rules that changed after the second review (wheel parking
and refiling, accesses served at the candidate register, rq_done only for
a matched requeue, jumps bounded by the outstanding table and the scrub
epoch guard) were read again by working cases through the specification.
The three faults found are listed below. None of the fixes changes the
commit loop, which stays at 10 cycles in every bank, or the four-bank
departure interval of 2.530 cycles.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Sixteen tunnels, four in each bank, have W = 32 and L = 125, with
       start tags 250 byte times apart, so their rates add up to half of
       line rate. After each grant V lies 125 short of the next start tag,
       and every departure needs a jump. A jump waits for a whole clean
       pass of the outstanding table and then 12 calm cycles, and each
       returning requeue starts the wait again, so jumps come every 28 to
       85 cycles. Each tunnel is owed a frame every 96 cycles and gets one
       every 450 to 1,360.
     - high
     - Jumps no longer wait for a calm period: every bound stays valid as
       it ages, a bank's shape_start stays valid through its reload, and
       only an activation on its way makes a bank pending (specification,
       sections 2.4 and 3.4). A jump can then follow a grant within a few
       cycles.
     - Bench run r1_paced: the case itself, then paced tunnels of mixed
       weights in every bank, each tunnel's departures checked against
       1/W of line rate.
     - fixed in the specification
       (section 2.4); the RTL
       of 2dbcc57 still fails
       r1_paced
   * - R2
     - V is 1,000,000 when tunnel T departs with F = 1,004,000, and its
       requeue is dropped with a foreign base. Fifteen other tunnels wait
       for shaping with start tags from 1,004,250 to 1,008,000. V jumps to
       T's F and then no further, because the jump target equals V, so
       nothing departs again until a core reset. Sixteen lost requeues in
       one bank likewise fill its outstanding table and stop its grants.
     - high, on a bad event
     - The idle scrub ages each in-flight entry and expires the departure
       at its fifteenth visit, 12 to 205 us after the grant. The bank then
       pulses rq_done, so that the selector's entry stops bounding jumps
       and frees its slot, and REQUEUE_TIMEOUT counts the expiry. A requeue
       that comes after the expiry starts its tunnel at the later of V and
       F, and the scrub keeps an expired F inside the compare window.
     - Bench run r2_lost_requeue: the case itself, followed by T's own
       late requeue and a full drain.
     - passed
   * - R3
     - Candidate C in a scheduling fine bucket links to X, which has
       W = 4,096. A write of W = 100 to X reads X's entry and is
       acknowledged. C is granted and the reload picks X, which marks the
       write so that it skips the table. A requeue of Z is then filed into
       an earlier bucket and loaded in place of X. X stays in its bucket
       with W = 4,096, and a later write of W to another tunnel of the bank
       replaces the kept value.
     - medium
     - A write of W skips the table only when its tunnel has been loaded
       into the candidate register since the write read its entry. A write
       whose tunnel was only on its way there writes the table.
     - Bench run r3_weight_write: the write raced against the grant and a
       requeue that displaces the reload, over 81 pairs of delays, with W
       read back each time.
     - passed

5 Second read of the expiry and weight-write rules
==================================================

The rules that the fixes of R2 and R3 brought in were read once more, by
working cases through the specification alone, with the interaction of the
expiry with the outstanding table, the compare window, resets and the
weight write. The faults found are listed below. Cases that passed include
a requeue in the same cycle as its expiry, a freed slot taken by a new
grant before the late requeue, expiry across a wrap of V and under the
epoch guard, a core reset with departures in flight, and every race of the
weight write against a grant, a requeue, an activation, a drain and an
expiry.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - Tunnel A has W = 16 and 125-byte frames, the other 4,095 tunnels
       W = 4,368, so the configuration rule holds, and the queue-manager
       round trip is 192 cycles. A departs at most once a round trip, and
       its outstanding F bounds every jump, so V grows by 2,000 a round
       trip and the other tunnels depart once every 12 cycles, a quarter of
       what they are owed.
     - high
     - A departure bounds jumps only until line rate since its transfer
       has passed its F. It is then released, V moves on no faster than
       line rate, and its requeue starts at the later of V and F
       (specification, section 2.6).
     - Bench run e1_round_trip: tunnel A and 120 others at W = 128 whose
       frame time is four round trips, each share checked.
     - fixed in the specification
       (section 2.6); the RTL
       of 2dbcc57 still fails
       e1_round_trip
   * - E2
     - The queue manager holds dep_ready low for 16,000 cycles, which the
       interface allows. An undelivered departure expires at its fifteenth
       scrub visit in an idle bank, V jumps past its F, and its requeue
       then starts at V, 3.86 M byte times behind where it belonged.
     - medium
     - Only a released departure ages, and a departure is released no
       earlier than its transfer at the port (specification, section 2.7).
     - Bench run e2_dep_hold: dep_ready held low for 17,000 cycles.
     - fixed in the specification
       (section 2.7); the RTL
       of 2dbcc57 still fails
       e2_dep_hold
   * - E3
     - The specification did not say that the visit count stops at
       EXPIRY_VISITS. Read literally, it wraps after 16 visits and the
       departure expires again every 16 passes.
     - medium
     - The count stays at EXPIRY_VISITS, so a departure expires once
       (section 2.4). The RTL already stops the count there.
     - Bench run r2_lost_requeue (one expiry counted).
     - fixed in the specification
   * - E4
     - The stated latest expiry of 245,760 cycles is exceeded when the
       interlock passes over the entry in a pass, or when drains hold the
       filing queue.
     - low
     - The bound now names both terms (section 2.4).
     - None.
     - fixed in the specification
   * - E5
     - The bank's port stat_requeue_timeout is missing from the floorplan
       record's pin count and from the statistics group of the port
       budgets.
     - low
     - The floorplan record counts 280 bank ports, stat_requeue_timeout
       included, with 155 pins on the bank's south edge, and lists the port
       in the statistics group of the port budgets.
     - Run r10 (commit 1710840): the bank's abstract holds 280 signal pins
       and the final DEF places stat_requeue_timeout on the south edge.
     - fixed
   * - E6
     - A late requeue of an expired departure pulses rq_done a second
       time, for which the selector has no entry, and a requeue already
       waiting in the intake is expired when the scrub's guaranteed slot
       comes first.
     - low
     - An rq_done that matches no entry changes nothing, and a visit that
       would expire a departure waits while its requeue is in the intake
       (specification, sections 2.6 and 2.7).
     - Bench run e6_intake_expiry (requeues before the earliest expiry, and a
       late requeue whose second rq_done meets no entry).
     - fixed in the specification
       (section 2.7); passes on
       the RTL of 2dbcc57
   * - E7
     - The specification gave a jump at most 32 cycles after the last
       grant or rq_done. An insert in the first cycle of a pass makes the
       table current at cycle 32, and the 12 calm cycles follow.
     - low
     - The delay is now given as about 44 cycles (section 2.4).
     - None.
     - fixed in the specification

6 Read of the paced advance of V
================================

The advance of V was changed to close R1 and E1 (section 4 and 5): jumps
no longer wait for a calm period, a departure's F bounds jumps only until
the departure is released, and V is then paced at line rate
(Lenzburg-SHP Shaper Specification, sections 2.4 and 2.6). The changed
specification was read once more, by working R1, E1, DR-01, S4, S5, R2,
E2, E6 and a core reset in the middle of a jump through it alone, without
the RTL or the model. S4, S5, R2, E6 and the reset case passed. The faults
found are listed below, and each was fixed in the specification before the
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - An eligible candidate waits for credit while a shaping candidate in
       another bank starts 2^35 ahead. With no normal grant possible, V
       jumps 2^35, and a tunnel activated when credit returns starts
       there, far ahead of the waiting one.
     - high
     - A jump needs that no bank presents an eligible candidate, whatever
       holds back its grant (section 2.4).
     - Bench run backpressure (credit exhausted with shaping tunnels
       waiting).
     - fixed in the specification;
       its case passes on the
       RTL of 2dbcc57, which
       keeps the earlier rules
   * - P2
     - A tunnel filed ahead of a stale shaping candidate is bounded by
       nothing once the filing's pending flag falls, so V can pass its S by
       490,000 byte times.
     - medium
     - While the candidate is stale, shape_start is the start of the
       earliest bucket filed since its load (section 3.4).
     - Bench run jumps (activation ahead of a shaping candidate).
     - fixed in the specification;
       its case passes on the
       RTL of 2dbcc57, which
       keeps the earlier rules
   * - P3
     - R1 at the 192-cycle round trip that the interface allows, or with
       all sixteen tunnels in one bank, cannot reach 1/W: each tunnel is
       served once per round trip, and a bank once per commit loop.
     - high, as a promise
     - Section 2.1 states the limits of round trip, commit loop and
       outstanding slots under which 1/W holds, and section 2.8 works R1
       and E1 against them.
     - Bench runs r1_paced (30-cycle queue manager) and e1_round_trip.
     - fixed in the specification
   * - P4
     - A jump to a shaping candidate's start grants it in the same
       decision even with the departure queue full, and the lost
       departure's F then holds V for good.
     - high
     - The same-decision grant keeps every grant condition of section 5,
       and otherwise V moves to J with no grant (section 2.4).
     - Bench run e2_dep_hold.
     - fixed in the specification;
       its case passes on the
       RTL of 2dbcc57, which
       keeps the earlier rules
   * - P5
     - A release waiting behind drain reads in the bank marks the tunnel's
       next departure, which then ages while the queue manager has not
       taken it.
     - medium
     - The bank drops a queued release when it files or drains that
       tunnel's requeue (section 2.6).
     - None yet.
     - fixed in the specification
   * - P6
     - The depth of the selector's queue of departures not yet transferred
       was not given.
     - low
     - It holds every departure between grant and transfer (section 5).
     - None.
     - fixed in the specification
   * - P7
     - Grants can take V past the scrub limit, and a jump then stopped at
       the limit would move V back.
     - low
     - A capped jump stops at the later of V and the limit (section 2.4).
     - None.
     - fixed in the specification
   * - P8
     - After a jump with no grant to a held F that is then released, both
       terms of the pace limit lie behind V, and jumps stop until the next
       grant.
     - low
     - The pace limit counts from the last grant or jump (section 2.4).
     - None.
     - fixed in the specification
   * - P9
     - After a core reset alone, the queue manager was not told to
       activate its backlogged tunnels again, and the egress not told to
       return its credit again.
     - medium
     - Both duties are stated (Lenzburg-SHP Shaper Interface, section
       7.2).
     - Bench run resets.
     - fixed in the specification;
       its case passes on the
       RTL of 2dbcc57, which
       keeps the earlier rules

7 Third read of the advance rules
=================================

The changed rules of sections 2.1 to 2.8, 3.4, 3.8 and 5 were read once
more by working cases through the specification alone, without the RTL or
the model. DR-01 at the queue manager's stated latency, an activation on
its way during a jump, A's own service in E1, R1 at round trips of 30 and
192 cycles, the parameter arithmetic and the state that a core reset
leaves inside the shaper passed. The faults found are listed below, with two more that the cycle model of the advance rules showed
while the fixes were settled (V13 in the bench run r2_lost_requeue, V14 in
the model). Each fix was written into the specification and the
reference model before the RTL. Model runs are named by their case in
model/shp_pace.py (specification, section 2.8), and each passed its check
that no jump passes a waiting start tag by more than one fine bucket.
None of the fixes changes the commit loop of eligible candidates.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1
     - E1 with 125-byte frames and start tags 133 byte times apart: every
       departure needs a jump, and a jump with its grant could follow the
       previous grant only by 6 cycles, one departure per 6 cycles where
       one per 3.2 is owed, so the other tunnels got at most 53% of 1/W.
       In R1 the cadence of 6 equalled the demand with no margin.
     - high
     - Fast grant in the commit path: cycle 2 compares every bank's
       shape_start with V, the other banks, the covers, H and P, and
       cycle 3 grants the earliest and sets V to S + L, 3 cycles after
       the previous change of V and 10 after the bank's last grant. The
       selector takes a candidate as eligible from its own compare, the
       bank presents its first occupied shaping fine bucket beside an
       eligible candidate, and cand_more is new (sections 2.4, 3.4, 5).
     - e1_every_jump, r1_paced, e1_round_trip, bank case bench
       +jump_bound; model r1 (1.101 of 1/W), e1_125 (0.853), e1_full
       (0.728), the least shares since run r16
     - fixed; the RTL of commit 7207ef3 follows it
   * - V2
     - One published bound served as hard bound and as pace bound. A pace
       bound that trails V hid a held F_A, V passed F_A by line rate while
       A was held, and A was filed behind V, so DR-01's ratio fell to
       about 210.
     - high
     - The tables publish the two earliest held F, and P takes no pace
       bound (sections 2.4, 2.6).
     - v2_hidden_held
     - fixed; the RTL of commit 7207ef3 follows it
   * - V3
     - A held F passed by the grants of other tunnels still blocked every
       jump until the next pass without it, 17 to 47 cycles, once in each
       round trip of A in E1.
     - high
     - Each pass publishes the two earliest held F that do not precede V,
       and the selector takes the earlier that still follows V at once.
       With both passed it keeps the second until the next pass, which
       blocked 36 cycles in 90,000 of the model's full E1 (section 2.6).
     - v3_passed_held; model e1_full
     - fixed; the RTL of commit 7207ef3 follows it
   * - V4
     - V that reached a held F exactly stood there until the release,
       30 to 100 cycles without a departure in 8 of 133 phases of E1.
     - medium
     - A held F that V reaches through a grant is passed. V stands only
       at a held F that it jumped to, until the requeue or the release,
       and sections 2.1 and 2.4 give that bound.
     - held_release, jumps (DR-01); model held, dr01_30
     - fixed; the RTL of commit 7207ef3 follows it
   * - V5
     - P's line term restarted at each grant and jump, so it credited the
       stall at a held F and counted a grant's L twice. DR-01 at a round
       trip of 150 cycles gave B 1.28 of 1/W.
     - medium
     - P is a track that advances at line rate and stays within
       PACE_AHEAD of V, is not moved by grants, and takes V's value while
       the pace does not apply (section 2.4).
     - r2_pace_cap, jumps; model r2 (V at 1.000 of line rate), held
     - fixed; the RTL of commit 7207ef3 follows it
   * - V6
     - The release distance was taken from V before the grant, while the
       mark counts from the transfer, so a departure held at the port
       while later grants moved V was released about 400 cycles after its
       pace.
     - medium
     - D is taken from V when the selector learns of the transfer
       (dep_sent), which is at least S + L for a fast grant (section 2.6).
     - None yet.
     - fixed; the RTL of commit 7207ef3 follows it
   * - V7
     - The release-time figures did not follow from the mark rule.
     - low
     - 113 to 144 cycles after the selector learns of the transfer for
       D = RELEASE_HOLD, 115 to 146 after the transfer at the port, at
       most 3,178 (sections 2.6, 2.7 and the Lenzburg-SHP Shaper
       Interface, section 3.3).
     - None.
     - fixed; the RTL of commit 7207ef3 follows it
   * - V8
     - A core reset in the middle of a jump left V, C, the pace, the
       tables and the requeue of an earlier departure unstated.
     - medium
     - Sections 2.2, 2.4 and 2.6 give the state after a core reset, that
       dep_valid is 0 from the first cycle after the top's core logic
       has entered reset, and that a requeue of an earlier departure is
       dropped as DROP_RQ_IDLE, with the queue manager's duty.
     - resets
     - fixed; the RTL of commit 7207ef3 follows it
   * - V9
     - A reload substitute that was the earliest bound was neither a
       target nor said to stop the jump, so E1 could wait 12 to 13 cycles.
     - low
     - A jump is made to the earliest target only when no cover is
       earlier, a tie goes to the shape_start, and a cover never moves V
       (section 2.4).
     - e1_every_jump; model e1_125
     - fixed; the RTL of commit 7207ef3 follows it
   * - V10
     - A tunnel limited by its round trip held one of its bank's slots
       and lowered its bank-mates below 1/W.
     - low
     - Section 2.1 states the held slot, and section 2.8 gives the
       bank-mates' share, which the model finds equal to the other
       banks' (mean 0.932 in full E1).
     - e1_round_trip; model e1_full
     - fixed; the RTL of commit 7207ef3 follows it
   * - V11
     - Section 2.8 gave one bank's R1 loop as 10 cycles, where a jump
       through the search took 13, and named a 192-cycle round trip as
       the interface's.
     - low
     - A bank alone receives a fast grant every 10 cycles, so 160 cycles
       per tunnel holds, and 192 is named as an example beside the
       interface's 188.
     - None.
     - fixed; the RTL of commit 7207ef3 follows it
   * - V12
     - Three statements contradicted the rules: bounds never later than
       the earliest S, shape_start never later than any shaping S, and a
       filed requeue covered with no stated margin.
     - low
     - Bounds are at most one fine bucket later (sections 2.4 and 3.4),
       and the margin of one cycle between the covering shape_start and
       the removal is stated (sections 2.6 and 3.8).
     - Bank case bench +jump_bound
     - fixed; the RTL of commit 7207ef3 follows it
   * - V13
     - r2_lost_requeue: T's released departure stopped giving a pace
       bound once its mark lay more than 128 units behind, and with it the
       pace limit, so V ran at about 6.5 times line rate (92 times in the
       model, whose waiting tunnels never drain).
     - high
     - The pace applies while any departure is released or passed,
       whatever its mark reads (section 2.4).
     - r2_pace_cap, r2_lost_requeue; model r2
     - fixed; the RTL of commit 7207ef3 follows it
   * - V14
     - DR-01 with a passed held F bounding nothing: a grant of B carries V
       past A's held F, V jumps straight to B's next S a million byte
       times on, and A's requeues are filed far behind V. The model gave
       a ratio of 1 at a 30-cycle round trip with V3's fix alone, and 4 at
       a 150-cycle round trip with the rules of the previous round.
     - high
     - A passed held F paces V as a release does, until its requeue is
       filed (section 2.4). The model keeps 500 at round trips of 30 and
       54 cycles, 475 at 150. When A's round trip exceeds its frame time
       at 1/W, one grant past its F can leave V at line rate and A's
       requeues behind it, and the ratio falls toward 24,000 divided by
       the round trip (324 at 88 cycles), with B at its 1/W.
     - jumps; model dr01_30, dr01_54, dr01_88, dr01_150, dr01_250
     - fixed; the RTL of commit 7207ef3 follows it

8 Fourth read of the advance rules
==================================

The rules of section 7 were read afresh from the specification and the
interface alone, by working cases through them by hand. R1 at round trips
of 60 and 188 cycles, E1's tunnel A, DR-01 at a queue-manager latency of
4 with the stand as intended, a lost requeue, a core reset in the middle
of a jump, a fast grant against a full departure queue and the commit
loop passed. The faults found are listed below, with one more (W10) that
the cycle model showed in the longer DR-01 runs made for W2, and one
(W11) that was found while the RTL of W2 was built. Each fix was written
into the specification, and the advance rules into the reference model,
before the RTL. The pass point of W2 was then changed to the one that the
RTL builds, because the first rule failed dr01_long_trip. Model runs are
named by their case in
model/shp_pace.py (specification, section 2.8). dr01_long_trip,
wrap_fast and reset_stale_requeue are top-level bench runs, and
+test=reload_commit is a case of the bank case bench.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - W1
     - DR-01 at a round trip of 34 cycles: V jumps to A's held F, and the
       next H, formed from h1 = V, is no bound, while the pace condition
       "h1 no longer follows V" holds. V moves off A's F at line rate
       and A's requeue is filed behind V. The stand that section 2.4
       relied on could not be built from section 2.6.
     - high
     - The stand flag as the selector has it: set when a jump takes its
       target from a held F, cleared by every grant and every other
       jump. H is h1 while h1 follows V or equals V with the flag set,
       and the pace applies while h1 precedes V or equals V without it
       (sections 2.4, 2.6).
     - jumps (DR-01), dr01_long_trip; model dr01_30, dr01_38, held
     - fixed; the RTL of commit 7207ef3 follows it
   * - W2
     - DR-01 with B at W = 1,000: V stands at A's held F after every jump
       to it until A's requeue or the release, 113 to 144 cycles after
       the transfer, although line rate passes A's F about 24 cycles
       after it. B was held to 0.843 of 1/W at a round trip of 54 cycles
       and 0.313 at 150 in the model of section 7's rules.
     - high
     - The departure is passed once its pace, V_t advanced by C, has
       passed F, and its requeue is still filed at S = F. A departure
       with D0 below RELEASE_HOLD is given a pass point at dep_sent, the
       first whole unit of C beyond C_t + F - V_t in steps of 128 byte
       times, never early. Every visit that finds C there notes the pass,
       and a note of the F that V stands at ends the stand in that cycle.
       A longer departure's release is its pass. RELEASE_HOLD governs
       only the release and the expiry (sections 2.1, 2.4, 2.6). The rule
       first written, a pass point C + 1 + D0 from the first visit acted
       on at the end of a pass, ended the stand 35 to 98 cycles after the
       transfer and failed dr01_long_trip (B 11 of 16 frames). The model
       now gives B 0.988 of 1/W at round trips of 46, 62, 72 and 88
       cycles, 0.867 at 54, 0.916 at 150 and 0.940 at 250 (section 2.8).
     - dr01_long_trip, jumps, held_release, passed on the RTL of commit
       7207ef3; model dr01_46 to dr01_250
     - fixed; the RTL of commit 7207ef3 follows it
   * - W3
     - A requeue committed into the shaping fine wheel during the reload
       after a fast grant: rq_done ends the selector's cover, and the
       reload bound, ranked before the commit rule, lets shape_start
       stand a whole coarse span beyond the filed S, so a fast grant of
       another bank passes it by about 18 fine buckets.
     - medium
     - The commit rule comes before the reload bound, and a commit to
       either shaping wheel ends the reload bound for the rest of the
       reload, as the bank's RTL does (section 3.4).
     - bank case bench +test=reload_commit
     - fixed; the RTL of commit 7207ef3 follows it
   * - W4
     - A tunnel drains before a core reset and the queue manager
       activates it again after the sweep while its owed requeue of
       length 0 is still queued. The stale requeue ends the new
       departure, the real requeue is dropped as DROP_RQ_IDLE, and the
       tunnel stays idle while the queue manager holds its frames.
     - high
     - The queue manager returns or discards every requeue owed for a
       departure taken up to the core's entry into reset before it
       activates that tunnel again. In one cycle the requeue is served
       first, so the stale requeue is dropped (section 2.2, the
       Lenzburg-SHP Shaper Interface, section 7.2).
     - reset_stale_requeue
     - fixed; the RTL of commit 7207ef3 follows it
   * - W5
     - E1 at 125-byte frames with the rates adding up to 1: section 2.1
       promised 1/W, and section 2.8's own figures gave the others 0.874
       to 1.019 of it.
     - medium
     - Section 2.1 states the shortfall where every departure needs a
       jump, with the model's figures and the bench's (13 or 14 of 16
       frames, 0.867 to 0.869 of 1/W), and says where the slots go:
       drains, the current-bucket bound of a bank that chooses its next
       candidate, the covers of fast grants and the pace without credit.
       Run r16 traced the gap between the model (0.906) and the RTL to the
       model, which had left out a rule of section 3.4 and the choose
       step's timing; on the run's own start tags it now gives 0.834.
     - e1_every_jump; model e1_125, e1_bench, e1_full
     - stated in section 2.1; the shortfall stays (open), the gap
       between model and RTL is closed
   * - W6
     - R1 at a round trip of 90 cycles: section 2.1 promised 1/W because
       the frame time (96 cycles) is longer, but the filing of a requeue
       is followed by about 10 cycles before the next grant, so a tunnel
       gets at most 0.97 of 1/W.
     - low
     - The round trip is defined as grant to filing, and the threshold
       is the round trip plus 10 cycles (section 2.1, the Lenzburg-SHP
       Shaper Interface, section 3.3).
     - None.
     - fixed; the RTL of commit 7207ef3 follows it
   * - W7
     - The expiry bound of 248,958 cycles did not hold when the scrub
       passes over an interlocked entry or yields its slot to drains and
       release marks, the latest release left out the 2 cycles to
       dep_sent, and sections 3.7 and 3.8 disagreed on whether an
       interlocked scrub visit waits.
     - low
     - Expiry at least 14,336 cycles, and at most 248,960 when no
       interlock or drain delays the scrub; latest release 3,180. The
       bank passes an interlocked scrub visit over without waiting,
       which sections 3.7 and 3.8 now both say (sections 2.6, 2.7 and
       the Lenzburg-SHP Shaper Interface, section 3.3).
     - None.
     - fixed; the RTL of commit 7207ef3 follows it
   * - W8
     - The pin record gave every row 0.192 um, which r10's selector
       middle row (0.144 um) and the top's queue-manager row (0.096 um)
       did not keep, and at which the 374 north pins of the release 1.1
       selector do not fit. The outline spoke of a 2 um halo where the
       gaps are 1.82 and 1.78 um.
     - medium
     - The record gives each row's pitch as the pin placement sets it,
       and the rows of the first release 1.1 floorplan, whose north bank
       groups take 0.144 um. The outline states the gaps (section 10).
     - None.
     - fixed; the RTL of commit 7207ef3 follows it
   * - W9
     - Case S5 with fast grants: tunnel K moves V by nearly 2^36 at each
       fast grant, which no compare held at the scrub limit, so V passed
       an idle tunnel's F by more than 2^39 inside one scrub epoch.
     - high
     - The fast grant's cycle-2 compares include S not later than the
       scrub limit, which the selector's RTL already has, and the search
       then stops at the limit (sections 2.4 and 5).
     - wrap_fast
     - fixed; the RTL of commit 7207ef3 follows it
   * - W10
     - DR-01 at round trips of 150 and 250 cycles, found in the model: A
       is released while V is below its F, its requeue is filed ahead of
       V at max(V, F), and once the removal turns the pace off nothing
       bounds it until shape_start does. A fast grant of B then passed
       A's S by 997,000 byte times. The rules of section 7 fail the same
       way at 250 cycles in a run of 10^6 cycles.
     - high
     - The pace stays on for 16 cycles after the removal of a released
       or passed entry, so P bounds the requeue until its bank's
       shape_start covers it (sections 2.4 and 2.6).
     - model dr01_150, dr01_250, which fail without the hold (a pass of
       997,000 byte times). dr01_long_trip does not cover it: it passed on
       an RTL without the hold, and the model's
       dr01_72 passes without the hold too.
     - fixed; the RTL of commit 7207ef3 follows it
   * - W11
     - DR-01 with A's round trip between its frame time at 1/W and its
       release, found while the RTL of W2 was built: A's departure is
       passed in every frame and its requeue filed at S = F while V moves
       on at line rate, so A's tags fall about 917 byte times further
       behind V with every frame, 5 x 10^6 after 384,000 cycles of
       dr01_long_trip, without limit. Section 2.5's bound of 2^28 on how
       far an eligible F trails V breaks after about 3 x 10^5 frames of A,
       and the compare window later.
     - high
     - A held departure whose F trails V by more than RELEASE_LAG = 128
       units (2^17 byte times) at a visit is released at that visit,
       through the release port and with the refiling at max(V, F). A
       start tag then trails V by at most RELEASE_LAG and one frame's
       L x W, plus a margin of about 1,000 byte times at line rate. A
       tunnel that keeps up with its share, and a single bank at its loop
       rate, are not affected (sections 1.2, 2.5, 2.6). The model releases
       A 110 times in 10^6 cycles at a round trip of 72 cycles and keeps
       B at 0.988 of 1/W. At 54 cycles the releases return A to V, where
       its stands hold B to 0.867 (section 2.8).
     - dr01_long_trip, its check of A's start tag against V; model
       dr01_54 to dr01_88, of which dr01_72 fails that bound without the
       release
     - fixed; the RTL of commit 7207ef3 follows it

9 Review of the shared issue stage, the jump compare and the line track
=======================================================================

Three later changes were read against the rules by working cases through
the RTL, and the cases were then run in the bank case bench and the
top-level testbench. The changes are the bank's shared issue stage with the
drain of a later passed shaping bucket ahead of a running drain
(Lenzburg-SHP Shaper Specification, sections 2.3, 3.3 and 3.5), the jump
search's second compare and the pace's line track (sections 2.1, 2.4 and
2.9), and the departure output stage of the top (section 6) with the
candidate load's take of a write of W issued in its cycle (section 3.8).

For the output stage a stall of dep_ready that fills both entries, a
transfer from every state of the two entries, back-to-back intake and a
core reset with a departure at the port were worked through, and for the
candidate load a write of W issued one cycle before, in and one cycle after
the load of its tunnel, followed by a grant or a withdrawal. No fault was
shown in either. A set-aside drain meeting a write of W to the tunnel where
it stopped, an activation, core resets from 0 to 150 cycles into it and a
wrap of V across 2^40 lost or duplicated no tunnel, requeue or rq_done, and
no tunnel was granted before its S. A stand meeting a jump, a cover
ending in the cycle of the second compare and the scrub limit were worked
through the jump search without a fault. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - One bank holds 20 tunnels in each shaping fine bucket from 96 to
       103, filed by requeues at S = F with L = 100 and W of 984 to 1,055,
       so that V passes a bucket every 10 grants while the bank drains. The
       drain of bucket 97 is set aside at tunnel 41 for bucket 98, and
       then 5 times more, once for each later bucket, without reading
       tunnel 41 in between. After each resume the drain waits about 6
       cycles for fewer than two entries in the filing queue, which the
       later bucket's tunnels and the requeues still fill, and the search
       finds the next passed bucket in that time. Tunnel 41 waits from V = 0x18c18 to
       V = 0x1ac84, about 830 cycles. Section 3.3 said that a third passed
       bucket waits for the next tunnel of the resumed drain.
     - medium
     - A resumed drain reads its next tunnel before it can be set aside
       again (section 3.3).
     - Review run c1_resumed_drain, the bank case above at the ports,
       which holds every two reads of one bucket to at most one later
       bucket drained between them.
     - fixed; the RTL of commit 7ce1c9f follows it
   * - C2
     - The case of C1. Tunnels of buckets 98 to 103 are drained and
       granted ahead of the rest of bucket 97, so tunnel 147 (S = 0x19834,
       F = 0x33068) is granted at V = 0x1ac84 while tunnel 41 (F =
       0x30890) waits with its S passed, 9 fine buckets out of F order.
       Section 3.3 stated that a bank's departures follow F to within one
       fine bucket. The bank of release 1.2, without the set-aside, grants
       the same case in F order, and its latest departure comes when V is
       8 fine buckets past the tunnel's S, against 10 with the set-aside.
       With C1's fix the inversion is still 8 fine buckets.
     - medium
     - From the first set-aside of a drain until its bucket is drained,
       the bank shows its candidate only while the candidate's F lies
       less than two fine buckets after the earliest F read from that
       bucket, and never while the drain is set aside (sections 3.3 and
       3.4).
     - Review run c2_drain_order, the bank case of C1 with each grant's
       F compared with that of every waiting eligible tunnel; review
       runs setaside_order (200 tunnels of bucket 96 against 30 later
       buckets of one tunnel each, whose F lie 40 or more fine buckets
       later) and drain_row_order (256 backlogged tunnels in each bank at
       line rate).
     - fixed; the RTL of commit 7ce1c9f follows it
   * - C3
     - Bench run round_trip_share with the queue manager's latency at 100
       cycles in place of 40, a round trip of at most about 164 cycles
       where the Lenzburg-SHP Shaper Interface, section 3.3, allows 188.
       B (W = 100, 200-byte frames, a frame time of 480 cycles at 1/W)
       departs 58 times in its 29,772-cycle window at seeds 1 to 4, where
       62 less 2 are owed, and 55 times at a latency of 120. Sections 2.1
       and 2.4 size PACE_CREDIT for a round trip of at most 88 cycles, with
       24 in the queue manager, which the interface does not bound, so the
       stops in which no tunnel waits outlast the credit. With PACE_CREDIT
       at 8,200 byte times B departs 62 times at a latency of 100 and 59
       at 120.
     - medium
     - While the pace applies, a held F lies ahead and no tunnel waits,
       V follows the line track once it leads by PACE_DRIFT, so a round
       trip of any length leaves V at most PACE_DRIFT behind line rate
       (sections 2.1 and 2.4).
     - Review runs c3_long_round_trip, round_trip_share at queue-manager
       latencies of 100 and 120 cycles, and long_trip_share at 139, 109
       and 420 cycles.
     - fixed; the RTL of commit 7ce1c9f follows it
