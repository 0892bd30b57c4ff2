.. ============================================================================
.. specification.rst  Shaper design, floorplan and clocking
.. ============================================================================

==================================
Lenzburg-SHP Shaper Specification
==================================

1 Design
========

The shaper schedules the 4,096 tunnels of one 400G egress pipeline of a
VXLAN gateway by WF2Q+. The queue manager reports each tunnel that becomes
backlogged (an activation) and the next frame of each tunnel that has just
sent one (a requeue). The shaper answers with one departure per frame,
chosen by finish tag among the tunnels that are eligible, and holds the
egress within the credit that it returns. The design is built in ASAP7 for
1.2 GHz at the slow corner.

Tunnels are spread over four identical bank partitions by the two low bits
of the tunnel number. A bank keeps the tags of its 1,024 tunnels in a
tunnel table, files each backlogged tunnel in one of four timing wheels,
and presents its smallest eligible finish tag as its candidate. The
selector partition takes the smallest of the four candidates, advances
virtual time and issues the departure. The top holds the queue-manager
interface, the crossbar with one event queue per bank, the register port
with its clock-domain crossing, and the reset and clock distribution.

The ports, the register map and the outcome of colliding requests are given
in the Lenzburg-SHP Shaper Interface.

1.1 Levels
----------

The design has two levels of hierarchy, listed below with the cell counts
of the first synthesis and placement at BUCKETS = 1,024 (run r01).

============  ======  ==========================================  ======================  ===========  ===========  ===========
Level         Copies  Contents                                    Macros per copy         Synthesized  Placed       Utilization
============  ======  ==========================================  ======================  ===========  ===========  ===========
shp_bank      4       event intake, tag unit, four wheels,        4 fakeram_256x128,      51,657       65,130       62%
                      tunnel table, bank controller, candidate    8 fakeregfile_128x64
shp_selector  1       candidate inputs, minimum of four,          none                    14,033       16,032       68%
                      virtual time, credit, outstanding
                      departures, departure queue
shp_top       1       queue-manager interface, crossbar, event    none of its own         8,226        not counted  not set
                      queues, register port, register block,
                      resets
============  ======  ==========================================  ======================  ===========  ===========  ===========

Placement in r01 added about 23% at the bank and 14% at the selector,
before clock tree and repair buffers. The placed total of about 286,500
cells lies nearest the planned 290,000 at BUCKETS = 1,024, so BUCKETS stays
there. At 512 buckets the bank synthesized to 32,266 cells, which would
leave the design near 190,000. The counts move with the RTL, and the
latest synthesis of the bank gave 51,321 cells. That synthesis has not been
placed.

1.2 Parameters
--------------

The shared parameters of the RTL are listed below.

===============  =========================  ===================================================
Name             Value                      Meaning
===============  =========================  ===================================================
TAG_W            40                         width of tags and of virtual time V
WEIGHT_W         20                         width of the inverse weight W
LEN_W            16                         width of the frame length L in bytes
BANKS            4                          bank partitions
BANK_TUNNELS     1,024                      tunnels per bank (10-bit local index)
BUCKETS          1,024                      buckets per wheel, a power of two from 256 to 1,024
FINE_SHIFT       10                         a fine bucket is 1,024 byte times wide
COARSE_SHIFT     FINE_SHIFT + log2 BUCKETS  a coarse bucket is one fine span wide
DEFAULT_WEIGHT   4,096                      inverse weight written by the reset sweep
MAX_OUTSTANDING  16                         departures per bank awaiting their requeue
EXPIRY_VISITS    15                         scrub visits after which a departure expires
RELEASE_SPAN     2^17                       byte times after its transfer by which a
                                            departure is released
PACE_SHIFT       10                         marks and pace bounds count units of
                                            2^PACE_SHIFT byte times
MARK_W           8                          width of a release mark in units
MARK_LIMIT       127                        largest release distance in units
RELEASE_HOLD     4                          smallest release distance in units
RELEASE_LAG      128                        units by which a held F may trail V before
                                            its departure is released
PASS_FINE_W      3                          a pass point is found in steps of
                                            2^(PACE_SHIFT - PASS_FINE_W) byte times
PACE_AHEAD       459                        byte times by which the pace limit may
                                            lead V
PACE_CREDIT      4,000                      byte times by which the line track may
                                            lead V
PACE_DRIFT       2,000                      lead of the line track at which V follows
                                            it with no tunnel waiting
DEP_QUEUE_DEPTH  8                          entries of the selector's departure queue
EVQ_DEPTH        8                          entries of each event queue in the top
INTAKE_DEPTH     8                          entries of each bank's intake buffer
===============  =========================  ===================================================

BUCKETS is a parameter of shp_bank with its default taken from the package.


2 Scheduling
============

2.1 Tags and virtual time
-------------------------

Virtual time V and all tags are 40-bit numbers in byte times at line rate.
At 400 Gb/s one byte time is 20 ps. Tag a precedes tag b when bit 39 of
a - b is set, so two tags are compared by the sign of their 40-bit
difference. The compare is correct while the two tags lie within
2^39 of each other.

The inverse weight W runs from 1 to 1,048,575 and the length L is at most
65,535 bytes, so one frame advances a tag by L x W, which is less than
2^36. A backlogged tunnel is given at least 1/W of the egress rate while
the configuration rule of section 2.5 holds, as long as its own requeues
can keep up with that rate, with the two limits below.

The round trip of a requeue runs from the grant of the departure to the
filing of its requeue in the bank (the Lenzburg-SHP Shaper Interface,
section 3.3). A tunnel is not granted again until that filing, and its
bank and the selector then take about 10 cycles more to present and grant
it (section 4). A tunnel whose frame time at 1/W, L x W / 41.67 clk
cycles, is shorter than its round trip plus 10 cycles is therefore given
one frame in each round trip plus 10 cycles instead. Each bank also serves
at most one frame in each commit loop of 10 cycles and holds at most
MAX_OUTSTANDING departures, so the tunnels of one bank together are given
at most one frame per 10 cycles and MAX_OUTSTANDING frames per round trip.
This holds for shaping grants too, which a bank alone receives every 10
cycles (section 2.4).

Where every departure needs a jump, because each tunnel's next start tag
lies ahead of V, the departures are fast grants (section 2.4), and tunnels
whose rates add up to nearly line rate fall short of 1/W. No lowest share
is guaranteed in this case. E1 at 125-byte
frames, with start tags 133 byte times apart and the rates adding up to 1,
gives the other tunnels 0.853 to 0.864 of 1/W in the model with 120 of
them and 0.728 to 0.874 with all 4,095 (section 2.8, e1_125 and e1_full).
The bench run e1_every_jump of the same case with 120 tunnels gives them
0.867 to 0.869 of 1/W over the 5,000 cycles from 500 cycles after A's
first departure, and each of them 13 or 14 of the 16 frames owed in its
rate window, at seeds 1 to 16 on the RTL of commit 79bd26a. The model
given the bench's own start tags gives 0.834 (section 2.8, e1_bench).
The slots go in four places. Most are lost while a bank is pending
because V has passed a shaping bucket that still holds its candidate or
another of its tunnels, which stops every fast grant until the bucket is
drained or emptied by grants (section 3.8). A bank whose register is
empty bounds the other banks with its current bucket, which V has
reached, so no other bank takes a fast grant until it presents its next
candidate. After a drain, or after the grant of a tunnel that leaves no
next one in its wheel, that candidate comes from the choose step of
section 3.4, 5 cycles later than a reload's. The pop of the last tunnel of
DF is the exception while DC is empty, because it reloads from SF at once.
A fast grant covers its bank for up to 7 cycles with the start of a later
bucket, which holds back the start tags of other banks that lie behind the
cover until the bank presents its next candidate. The line track of
section 2.4 makes up the time that V stands still, up to PACE_CREDIT, but
only at the rate that jumps capped by PACE_AHEAD allow.

A tunnel limited by its round trip slows the others in two ways. Its
departure holds one of its bank's MAX_OUTSTANDING slots almost
throughout, so its bank-mates share the other slots. And V stands still
while the selector waits on it. While the departure is held, V can stand
at its F after a jump to it, until the requeue is filed or the
departure's pace, line rate since its transfer, has passed F (section
2.6). The pass is found in steps of 128 byte times and noted at a visit
of the entry's slot, so the stand outlasts line rate by up to 47 cycles.
Each of its grants and filings also stops the jump search for up to
about 20 cycles, and while both its requeue and that of the other
tunnel are away, no tunnel waits and V moves only behind the line track
(section 2.4).

The line track of section 2.4 moves on at line rate through every stop
of the search and every time with no tunnel waiting, up to PACE_CREDIT
(96 cycles) ahead of V, and later jumps make the stop up. They move V by
at most PACE_AHEAD in each 8 cycles, 57.4 byte times a cycle, or 15.7
more than line rate, so a stop of s cycles is made up in about 2.7 s
cycles. Where no tunnel waits while a held F lies ahead of V and the pace
applies, V follows the line track once it leads by PACE_DRIFT (48
cycles), so such a stop leaves V at most PACE_DRIFT behind it however
long it lasts, and the rest of the credit is kept for the stops of the
search. A stand at a held F gives no credit while it lasts, because line
rate may not yet have reached F, and the credit held when it began is
dropped, because the jump to F can have taken V past line rate. When the
note ends the stand, C has passed the pass point by less than the 16
cycles since the slot's last visit, and that part becomes the credit.
The part between the pace's pass of F and the pass point, 2 to 1,322
byte times, is not made up.

As long as the line track does not reach PACE_CREDIT ahead of V, it has
advanced at line rate over any window, less the parts lost in stands,
and V trails it by less than PACE_CREDIT at the end, while V can lead it
by one frame at the start. V's advance over the window therefore falls
short of line rate by at most PACE_CREDIT, one frame L' of the tunnels
granted in it, and for each stand in it the credit held when the stand
began and, where a note ends it, 1,322 byte times.

The bound on the slowing follows. Let B be backlogged with requeues that
keep up, so that its frame time at 1/W is longer than its round trip
plus 10 cycles. A stop of the search lasts about 20 cycles. B's own
round trip, in which no tunnel may wait, has no upper bound, but B's
departure is held through it, so V follows the line track at PACE_DRIFT
behind it once the pace applies, and the line track keeps the time of
every such stop. The other PACE_CREDIT - PACE_DRIFT cover the stops of
the search, and the line track stays below PACE_CREDIT while they take
less than about a quarter of the time. While the pace does not apply, no
jump is held back, and V reaches B's start tag at the first jump after
its filing. B becomes eligible at most one fine
bucket after V passes its S (section 2.3), so over any window without
stands B is given its 1/W less (PACE_CREDIT + 1,024 + L') / (L x W)
frames, and less one frame for the ends of the window. That is less two
frames when L x W is at least 5,024 + L'. Each stand in the window can
cost up to PACE_CREDIT + 1,322 byte times more. Where the stops take more of
the time, the credit grows from stop to stop until the line track
reaches PACE_CREDIT, and V then falls behind line rate by the rest of
each stop. A tunnel limited by its round trip stands at V only while it
starts at V, after its activation or after a release by RELEASE_LAG
(section 2.6), and then for each frame until a requeue comes back after
the note.

With A at W = 2 and B at W = 100 in two banks, 200-byte frames, line
rate credit and the configuration rule held over all 4,096 tunnels, B
takes 62 or 63 of the 62.5 frames owed over 29,772 cycles with the queue
manager's latency at 40, 100, 109, 120, 139 and 420 cycles (round trips
of about 70 to 450 cycles) in the bench runs round_trip_share,
c3_long_round_trip and long_trip_share at seed 1 on the RTL of commit
7ce1c9f.

The model figures for DR-01 in section 2.8 come from the pace without
the line track.


2.2 Start and finish tags
-------------------------

A tunnel's tags are computed on each activation and on each requeue by the
rules in the table below. S and F are the start and finish tags, and the
stored F is the one held in the tunnel table.

================================  ===============================  ============
Event                             Start tag S                      Finish tag F
================================  ===============================  ============
activation of an idle tunnel      the later of V and the stored F  S + L x W
activation of an idle-stale       V                                S + L x W
tunnel
requeue after a departure, L > 0  the stored F                     S + L x W
requeue after a released or       the later of V and the stored F  S + L x W
expired departure, L > 0
requeue with L = 0                tunnel becomes idle              unchanged
================================  ===============================  ============

The idle-stale state marks an entry whose stored F may no longer compare
correctly with V. An activation of such a tunnel therefore starts at V.

A departure is released when its requeue has not come back by the time
that line rate would have carried V past the departure's F, and it expires
later if the requeue is lost (sections 2.6 and 2.7). V may since have
passed its F, so the requeue of a released or expired departure starts its
tunnel as an activation of an idle tunnel would. The tunnel then takes no
long run of departures ahead of the others, and its tags stay inside the
compare window.

A core reset clears every departure that the shaper has issued (section
8.2). dep_valid is 0 from the first cycle after the top's core logic has
entered reset, so a departure that the queue manager takes up to that
cycle was issued and is answered by a requeue. A requeue that answers a
departure issued before the reset finds its tunnel idle-stale once the
reset sweep has ended, and is dropped and counted as DROP_RQ_IDLE, as
long as it comes before the tunnel's next activation. One that came after
would be taken as the requeue of the tunnel's next departure. The queue
manager must therefore return or discard every requeue owed for a
departure taken up to the core's entry into reset before it activates that
tunnel again, and then activate every tunnel that still has a backlog (the
Lenzburg-SHP Shaper Interface, section 7.2).

2.3 Eligibility
---------------

A tunnel is eligible when its S does not follow V. When its tags are
computed, an eligible tunnel is filed by F in the scheduling calendar, and
any other tunnel is filed by S in the shaping calendar. A shaping fine
bucket is transferred to the scheduling calendar, head first, once V has
passed the bucket. A tunnel can therefore become eligible up to one fine
bucket late, but never early, and no tunnel departs while its S follows V.
The transfer takes the bank some cycles, 4 for each tunnel ahead of the
tunnel in its bucket, and V can move on by the grants of those cycles
(section 3.3).

2.4 Advance of virtual time
---------------------------

V advances by the rule of WF2Q+. On each grant V advances by the granted
length L, modulo 2^40. When no tunnel is eligible after that, V moves on
to the earliest start tag that a waiting tunnel can have, so that one
becomes eligible. This move is a jump. The selector takes it from bounds
that are at most one fine bucket later than the true earliest start tag
(section 2.3), and a jump never moves V earlier.

A jump is made only while a tunnel waits for shaping, which the selector
sees as a bank with shape_valid set. With no such bank, V stays where the
last grant left it, because no tunnel would become eligible, unless the
pace applies, a held F lies ahead of V and the line track leads V by
PACE_DRIFT (below). V then follows P toward the held F, so that a round
trip of any length leaves V behind line rate by no more than PACE_DRIFT
(section 2.1). V never moves to the F of a departure whose requeue is on
its way, since that requeue can drain its tunnel.

The bounds are listed below. A bound that is a target can be the value
that V jumps to, and every bound holds V back.

===========================  ==========================================  ============================
Bound                        Value                                       Target
===========================  ==========================================  ============================
shape_start of a bank        the bank's bound on its waiting S           yes
                             (section 3.4)
held bound H                 the earliest F of the held departures that  only below every waiting
                             V has not passed (section 2.6)              shape_start
pace limit P                 the line track, within PACE_AHEAD of V,     only below every waiting
                             while a departure is released or passed     shape_start and H, or below
                                                                         H with no shape_start
                                                                         while the line track leads
                                                                         V by PACE_DRIFT
cover of a bank              the bank's bound for 7 cycles after a fast  never
                             grant (below)
scrub limit                  V_mark + 2^36 (below)                       V stops there
===========================  ==========================================  ============================

J is the earliest target. A jump to J is made only when no cover is
earlier than J. A tie between a cover and a shape_start goes to the
shape_start, a tie between a shape_start and H or P goes to the
shape_start, and banks tied at J are taken in bank order, bank 0 first. A
cover never moves V.

A held F is passed once V has reached or passed it through a grant, or
once the departure's pace, line rate since its transfer, has passed it
(section 2.6). From then on it bounds nothing and paces V (below), and its
requeue is still filed at S = F. A held F that V reaches by a jump is not
passed by that jump. The selector keeps a stand flag, which is set when a
jump takes its target from a held F (H, or the F of one of the last two
grants, which the search takes as sources of their own before they reach
H) and is cleared by every grant and every other jump. It is also
cleared in the cycle in which an outstanding table notes the F that V
stands at as passed by its pace (section 2.6). While it is set, V stands
at the held F with J equal to V. The stand therefore ends when the pass
of that F is noted, or when the departure is released or its requeue is
filed and the published pair has dropped the F. This stand is what keeps
the ratio of DR-01 while the requeue comes back within the line-rate time
from V_t to F. Its length is given in section 2.6, and RELEASE_HOLD does
not lengthen it.

Fast grant
~~~~~~~~~~

A shaping candidate is granted at the jump that makes it eligible, in the
commit path. In cycle 2 the selector compares every bank's shape_start
with V, with the other banks' shape_start, with the covers, with H, with
the scrub limit and, while the pace limit applies, with P, and registers
the result and S + L. A bank with cand_valid = 1, elig = 0, shape_valid =
1 and shape_below = 0 presents its candidate's own S on shape_start, and
such a bank is offered for a fast grant when its S follows V, is not later
than H, the scrub limit or (while paced) P, is the earliest shape_start of
the banks that are not covered, ties going to the lower bank, is not later
than any cover, and the bank itself is not covered. When its S does not
follow V, the candidate is eligible by the selector's own compare and is
offered as a normal candidate, without waiting for the bank's elig.

In cycle 3 the offered bank is granted when no normal grant is made, no
bank presents an eligible candidate that is fresh or that has cand_more
set, no bank is pending, V has not changed since cycle 1 of this
decision, and every grant condition of section 5 holds for the bank. V is
then set to S + L, which is the V' = max(V + L, J) of WF2Q+ with the jump
carried by the grant, and the departure's F enters the held bound in the
next cycle. A fast grant can follow the previous change of V by 3 cycles,
and a bank alone receives a fast grant every 10 cycles.

This is the jump cadence that the 1/W promise of section 2.1 needs where
every departure needs a jump. Tunnels whose rates add up to r of line
rate and whose frames are L bytes need a departure every 3L/(125 r)
cycles. The cadence of 3 cycles covers that for r up to L/125 while no
cover or pace holds a decision back, and a bank alone covers tunnels that
together need a departure every 10 cycles or more. Section 2.1 gives the
shares that remain when the rates add up to 1.

A bank granted in a fast grant presents the granted S until its reload
bound (section 3.4) reaches the selector. For 7 cycles after such a grant,
or until that bank's rq_done, the selector takes in place of that bank's
shape_start a cover: the start of the bucket after the granted S's
bucket, or of the bucket after that when the bank reported the candidate
as the last of its bucket (cand_last). The bank itself presents this
bound during the reload. The selector cannot tell whether the bank has a
next shaping tunnel, so the cover bounds jumps but is never a target.

Jump search
~~~~~~~~~~~

A jump without a grant, to H, to P, to a shape_start or to the scrub
limit, is found by a search that samples its sources and takes five
registers. It is made in any cycle in which all of these hold:

- no bank presents an eligible candidate (elig = 1, or S not following V
  by the selector's compare), whatever holds back its grant (credit, a
  full departure queue or a full outstanding table)
- no grant has been made in the 5 cycles before, because a grant's F
  reaches the search in the cycle after the grant, and the search and its
  compare with V take five registers
- no jump has been made in the 3 cycles before, so that the target has
  been compared with the V after that jump
- no bank is pending, which here means that an activation is on its way to
  the bank or its shaping or scheduling calendar is being changed
  (section 3.8)

A J taken from a bank's shape_start is dropped, and no jump is made, when
the bank presents another shape_start in the cycle before the decision.
J is also compared in that cycle with every source as it is presented
then, each bank's shape_start or cover and the earlier of H and P, and
no jump is made when one of them precedes J. The sources were sampled
four cycles before that compare, when a bank could still have been
pending with its shape outputs unsettled, for example with shape_valid
low while it drained a coarse bucket, or could have presented a later
shape_start before a fresh shaping candidate made it fall to its current
bucket. pending alone covers that only in the cycle of the compare. The
search grants nothing. If J follows V, V is set to J, but no further
than the scrub limit.

With that compare no wait for a calm period is needed, because every
bound in the cycle before the decision stays valid as it ages by one
cycle. A bank's shape_start stays valid through the reload of its
candidate (section 3.4). A grant's F bounds every jump after the grant,
and a requeue that is on its way is bounded by its outstanding departure
until the bank has filed it. Only an activation can bring a start tag
that no bound covers, so a bank is pending while one is on its way. The
selector sees a bank as pending while the bank raises pending, while that
bank's event queue in the top holds an activation, or while the
queue-manager interface holds an activation for it.

Pace limit
~~~~~~~~~~

The selector keeps a line count C, which advances by 125 byte times in
every 3 cycles (41, 42 and 42 in turn), so that it follows line rate. The
pace applies while any outstanding departure is released or has a passed
F, which the selector sees as soon as the earlier published held F
precedes V or equals V without the stand flag, and for 16 cycles after the
entry of such a departure has been removed. It applies whether or not the
departure's mark still reads correctly. The 16 cycles are needed because
the requeue of a released or passed departure can be filed ahead of V, at
max(V, F) or at S = F, and is then bounded by P alone until its bank's
shape_start covers it (section 3.8). Without them a fast grant of another
bank could pass its S by a whole frame of that other tunnel.

The selector keeps a line track of 40 bits, which advances by the step
of C in every cycle but is never more than PACE_CREDIT ahead of V, tested
against V a cycle old, and stops up to one step short of it. While the
pace applies a grant does not move it, and while the pace does not
apply, the line track is raised to V a cycle old whenever it trails
that. While the
stand flag is set, the line track takes V a cycle old. In the cycle
after a visit notes the F that V stands at as passed, it takes that V
plus the low PACE_SHIFT bits of C at the visit, which is how far C has
passed the pass point (section 2.6). The line track therefore holds the
time that V has stood still in a stop of the search or with no tunnel
waiting, and the part of a stand after the pass point, up to
PACE_CREDIT (section 2.1).

The selector also keeps a track T of 40 bits. While the pace does not
apply, T takes the value of V in every cycle. While it applies, T takes
the line track's next value but is never more than PACE_AHEAD ahead of
V. P is T.

P bounds every jump and every fast grant, so that V's advance by jumps and
fast grants is at most line rate, plus PACE_CREDIT and one frame, over any
time in which the pace applies, and no single jump or fast grant moves V
more than PACE_AHEAD and one frame beyond the V that capped it. A grant
that takes V beyond the line track is counted against it, since no jump
or fast grant moves V again until T has passed V. PACE_CREDIT, 96
cycles of line rate, covers the stops of the search and the PACE_DRIFT
(48 cycles) by which V trails the line track after a stop with no tunnel
waiting. Normal grants of eligible candidates are not held back by P,
and the credit holds them to line rate. PACE_AHEAD covers the loop from
V through T and the search back to V. T is a register that takes its
ceiling from V, and the search takes P through one more register ahead
of its five, so the V that a jump sets comes 8 cycles after the V that
capped the jump's target. The next jump follows at least 4 cycles later.
While V follows T, T therefore leads the V that caps it by up to 11
cycles of line rate, 458.3 byte times, and PACE_AHEAD is 459, so T is
never capped and V moves at line rate. A grant, or a bank's pending, that
stops the search for longer than that lead leaves T capped meanwhile,
while the line track moves on, so the jumps after the stop make it up
(section 2.1). A released or passed departure therefore never stops V,
and V moves on toward the waiting start tags at line rate. With a lead of
9 cycles (375 byte times) and no line track, T was capped in every round
of jumps, and V moved at 0.83 of line rate (section 2.8, R2).

Scrub guard
~~~~~~~~~~~

Jumps are also held back by the scrub guard, because the idle scrub of
section 3.7 must visit each entry before V has moved too far. The selector
keeps a scrub limit, which is V_mark + 2^36 for the value V_mark of V at
the start of the current epoch. An epoch ends when all four banks have
pulsed scrub_wrap twice since it began, so that each bank has finished one
whole pass inside it. The limit is then set to V + 2^36 and a new epoch
begins. A jump whose target lies beyond the limit stops at the later of V
and the limit and grants nothing, and a shaping candidate whose S lies
beyond the limit is not offered for a fast grant (above), so the jump
that the search then makes stops at the limit. Normal grants still
advance V as usual.

Age of the bounds
~~~~~~~~~~~~~~~~~

The search may act on bounds and a pace limit that are up to 40 cycles
old, and its target is then compared with the sources of the cycle before
the decision (above). A bound can only become earlier through a grant, whose F bounds every
jump and fast grant after it, through a filed requeue, which its
outstanding departure covers until shape_start does (through the held
bound, or through P when the departure was released or passed), or through
an activation, for which its bank is pending. Any other bound that is late
is therefore never later than the true one, so it can delay a jump but
never lets V pass a start tag early.

State after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset leaves V, C and T at 0, the pace off and its 16-cycle hold
clear, the stand flag clear, no held F published or collected, every
outstanding table entry free with its marks, distances and notes cleared,
the scrub limit at 2^36 with V_mark = 0, the send-order queue and the
departure queue empty, no cover, and no fast grant offered. The selector,
the top's core logic and the banks' ports leave reset in the same cycle
(section 8.2), so no grant, jump or release decided before the reset
survives it.


2.5 Configuration rule
----------------------

The sum of 1/W over all 4,096 tunnels must not exceed 1, so the tunnels'
rates add up to at most line rate. With all tunnels at DEFAULT_WEIGHT the
sum is 1.

Under this rule each filed tag lies within 2^38 of V. A tunnel is granted
only while its S does not follow V, so its next S leads V by less than
2^36 and its next F by less than 2^37. An eligible tunnel's F trails V by
less than one largest frame of each tunnel (4,096 x 65,535 byte times,
which is less than 2^28). The compare window of 2^39 is twice the bound
on a leading tag.

A tunnel limited by its round trip is refiled at S = F while V moves on
at line rate (section 2.6), so its tags can trail V further, and would
do so by more on every frame. A held departure whose F trails V by more
than RELEASE_LAG units is therefore released, and its requeue starts the
tunnel at V. While such a tunnel has a departure outstanding, its F
trails V by at most RELEASE_LAG units and its start tag by at most that
and its L x W, both plus a margin: the advance of V between two visits
of the entry's slot (16 cycles) and while the release goes on to the
bank. The start tag in the
tunnel table therefore trails V by less than 2^17 + 2^36 and the margin,
and an eligible tunnel's F by less than 2^28 + 2^17 and the margin. At
line rate the margin is about 1,000 byte times. Such a trailing tag and
any filed tag, which leads V by less than 2^38, therefore lie within the
compare window of 2^39.

When the rule is broken, the tags of the oversubscribed tunnels fall
further and further behind V. Once a tag leaves the window its compares
give the wrong answer, and the order of departures among those tunnels
becomes unreliable. No state is lost and nothing hangs, and all backlogged
tunnels are still served.


2.6 Outstanding departures
--------------------------

A departure is outstanding from its grant until its bank has filed or
drained the requeue, or until the departure expires. The selector keeps a
table of up to MAX_OUTSTANDING outstanding departures for each bank, each
with its tunnel, its F, its release distance and mark, and its released
and passed notes. A grant adds an entry, and the bank's rq_done pulse
removes the entry of that tunnel. An rq_done that matches no entry changes
nothing. A bank with a full table is not granted.

Every departure of a tunnel is answered by a requeue, and the tunnel is
not granted again until that requeue has been filed. A tunnel therefore
has at most one departure outstanding, and can take at most one frame in
each round trip of its requeue, whatever V does. A departure is held from
its grant until it is released. While it is held and its F has not been
passed, its F bounds jumps, because its requeue will give the tunnel
S = F. Its pace is V_t advanced by C since V_t, where V_t is V in the
cycle in which the selector learns of the departure's transfer on the
departure port (dep_valid and dep_ready both 1), two cycles after it,
through dep_sent. The pace tells where line rate would have carried V by
now. The departure is passed once its pace has passed F (or once V has
passed F through a grant, section 2.4), and it is released once its pace
has passed F and has also advanced by RELEASE_HOLD units, once it has
advanced by RELEASE_SPAN, or once its F trails V by more than
RELEASE_LAG units. A departure therefore bounds V for at least the time
that line rate needs to carry V from V_t to F, and is released at most
3,180 cycles after its transfer (2 cycles to dep_sent, a first visit
within 16, RELEASE_SPAN of 3,146 cycles and a visit of its slot within
16).

The table keeps each F whole, and counts marks in units of 2^PACE_SHIFT
byte times. When dep_sent names the entry, which is the oldest of the
send-order queue (section 5), the selector takes V_t and the line count
C_t of that cycle. The distance D0 is the unit of F less the unit of V_t,
plus one (F and V_t shifted right by PACE_SHIFT), so it is never less
than F - V_t in units. The release distance D is D0 but at least
RELEASE_HOLD. For a fast grant V_t is at least S + L, so neither counts
from before the jump that the grant carried. The first visit of the table
after the selector learns of the transfer writes the release mark
C + 1 + D in units, from C of the cycle before the visit, and a later
visit at which C has reached the mark releases the departure. A
departure whose D0 is above MARK_LIMIT is given the mark C + 1 +
MARK_LIMIT instead, and is released at the visit after the one that finds
C there, about RELEASE_SPAN after its transfer. Each mark is taken at a
visit of the entry's slot, every 16 cycles. For D = RELEASE_HOLD the
release therefore comes 112 or 128 cycles after the first visit, 113 to
144 cycles after the selector learns of the transfer. Once released, an
entry no longer reads its marks, so the MARK_W bits read correctly for as
long as they are used.

A departure whose D0 is RELEASE_HOLD or more has no pass point of its own.
Its release mark lies beyond the count at which its pace passes F, because
D is at least D0, so its release is its pass. A departure whose D0 is
below RELEASE_HOLD, a short departure, is given a pass point P at
dep_sent, from V_t, C_t and F in steps of 2^(PACE_SHIFT - PASS_FINE_W)
(128) byte times::

    P = floor((floor(C_t / 128) + floor(F / 128) + 1 - floor(V_t / 128)) / 8) + 1

P is the first whole unit of C beyond C_t + F - V_t with C_t and V_t
rounded down to a multiple of 128 and F raised to the next multiple above
it. C reaches it between 2 and 1,322 byte times (32 cycles) after its
pace has passed F, so the pass point is never early. The entry keeps P in
its mark field until the first visit, which writes the release mark and
keeps P as a lead of up to seven units before the mark. A longer lead is
kept as seven, which can only make the note later. Every visit from the
first on that finds C at or past P notes the departure passed. The note
therefore comes at most 47 cycles after line rate since V_t has carried V
past F. For the F of DR-01's tunnel A, about 1,000 byte times ahead of
V_t, that is 24 to 71 cycles after dep_sent.

A held departure whose F trails V by more than RELEASE_LAG units at a
visit after the selector has learned of its transfer is released at that
visit, through the release port and with the refiling at max(V, F) of any
release. The compare is exact, so the release comes at the first visit
at which V - F exceeds 2^17 byte times. Only a passed departure
can trail V so far, since an F that has not been passed bounds V. It is
the departure of a tunnel whose round trip lies between its frame time at
1/W and its release: such a tunnel is refiled at S = F on every frame
while V moves on at line rate, and without this release its tags would
fall further behind V on every frame, without limit (section 2.5). A
tunnel whose requeues keep up with its share, and a single bank at its
loop rate, never trail V by RELEASE_LAG and are not affected.

RELEASE_HOLD governs only the release, and with it the refiling at
max(V, F) and the expiry that ages from it. It covers the round trip of a
requeue through the design and the queue manager (64 + 24 cycles), so
that a requeue answered in that time is filed at S = F also when F lies
only a few hundred byte times ahead of V. Without it, the departures of a
single bank at its loop rate would be released before their requeues came
back, and their refiling at V would break that bank's 10-cycle loop. A
passed departure is still refiled at S = F, so the pass keeps that loop.

A tunnel whose requeue comes back before its departure is passed is
served exactly as WF2Q+ serves a backlogged tunnel, since V has not been
taken past its F by a jump. A tunnel whose round trip is longer is limited
by its round trip. Holding V at its F would then give it nothing and
would slow every other tunnel, so the pass lets V go on, under the pace
limit, at line rate. Its requeue starts the tunnel at S = F until the
release, and at the later of V and F after it (section 2.2). Its tags
then fall further behind V on every frame, until a departure whose F
trails V by more than RELEASE_LAG is released and its requeue starts the
tunnel at V again.

The four tables visit their entries in step, one a cycle. A visit of a
held entry that carries no passed note and whose F does not precede V
enters that F into the running pair, the two earliest such F over all four
tables, and the running pair is published as h1 and h2 at the end of each
pass of 16 cycles. The same visit notes the entry passed when its F
precedes V or when C has reached its pass point. An F that V has reached
exactly is left to the selector's compare with the stand flag (below),
and a visit that notes that F passed by its pace clears the stand flag in
the same cycle, so that V does not wait for the end of the pass. The note
stays until the entry leaves or is released. The F of each grant
enters the published pair and the running pair in the cycle after the
grant, and a grant in the last two cycles of a pass also enters the next
pass, so that no insert is missed. Two registered flags tell whether any
entry of the four tables is released, and whether any held entry carries
the passed note. The tables publish no other bound.

From the published pair and the current V, the selector forms the held
bound H in every cycle. H is h1 while h1 follows V, or while h1 equals V
with the stand flag of section 2.4 set. Otherwise H is h2, or no bound
when h2 is empty. A held F that V reaches or passes through a grant
therefore stops bounding jumps at once while a second one is known, and
one that V has jumped to holds V there until its pass is noted. When both
have been passed, h2 lies at or below V and blocks every jump and fast
grant until the end of the pass, because a third held F may lie just
beyond V. The pace of
section 2.4 applies while either flag is set, while h1 precedes V or
equals V without the stand flag, and for 16 cycles after the removal of
a released or passed entry. H and that condition are registered together
from the same V.

A removed entry, and an entry found released, can stay in the published
pair until the end of the next pass. That bound is earlier than the true
one and only delays jumps. A removal changes the published pair no earlier
than the cycle after rq_done has reached the selector's input register,
and H is registered once more before the fast grant's compare and the
search sample it. The bank's shape_start covers the filed tunnel from the
cycle after its rq_done (section 3.8), so it reaches the selector's input
register in the cycle after rq_done does. Both the fast grant and the
search therefore see the covering shape_start at least one cycle before
they see the removal. An entry that is released or passed leaves the
published pair by the end of the next pass, and P bounds its requeue
instead. The pace stays on for 16 cycles
after the entry's removal, longer than the cycle that shape_start takes to
follow rq_done into the selector's input register. A released entry keeps
its slot until its rq_done or its expiry.

When the table finds an entry released, the selector sends the tunnel on
the bank's release port (release_valid and release_tunnel). The bank marks
the in-flight entry released, so that its requeue is filed by the rule for
a released departure and the idle scrub starts to age it. A release that
reaches the bank after the tunnel's requeue has been filed finds the
tunnel not in flight and is ignored. A release can wait in the bank's
release queue behind drain reads, so the bank drops a queued release for a
tunnel when it files or drains that tunnel's requeue. It also drops a
release of that tunnel that arrives in the 4 cycles after, which the
selector can have sent before it saw the rq_done. A release therefore
never marks a later departure of the same tunnel.

A core reset frees every entry of the four tables and clears the published
pair, the flags, the 16-cycle pace hold and the send-order queue (section
2.4), so no release is sent for a departure issued before the reset.


2.7 Expiry of a lost requeue
----------------------------

A requeue that never comes back, for example one dropped as foreign, would
otherwise hold its slot for good, and sixteen of them would close their
bank to grants. The idle scrub of section 3.7 therefore ages every
released in-flight entry. The departure writes the entry with a count of 0
in its link field, which an in-flight tunnel does not use, and each scrub
visit of a released entry adds one. A held entry is not aged, so aging
starts after the departure's transfer. The visit that brings the count to
EXPIRY_VISITS expires the departure, and the count stays there, so a
departure expires once. The bank then pulses rq_done for the tunnel as it
does for a filed requeue, so the selector's entry frees its slot, and it
pulses stat_requeue_timeout, which the REQUEUE_TIMEOUT counter of the bank
counts. The tunnel stays in flight, and a requeue that comes later is filed
by the rules of section 2.2.

A scrub pass takes from 1,024 cycles in an idle bank to 16,384 cycles under
a full event load, so a departure expires between 14,336 and 245,760
cycles after its release. The release comes at most 3,180 cycles after the
transfer (section 2.6) and reaches the bank within 20 cycles, so the expiry
comes at least 14,336 cycles after the transfer, and at most 248,960
cycles (207 us) after it when no interlock or drain delays the bank's
scrub. Each visit that the interlock passes over (section 3.7) adds a
pass, and drain reads and release marks, which come before the scrub's
guaranteed slot (section 3.5), lengthen the pass that they fall in. A
departure that the queue manager has not yet taken (dep_ready held low)
is neither released nor aged. A lost requeue does not stop V, since its
departure is passed or released like any other that outstays its pace,
so the expiry only frees its slot and counts the loss.

A visit that would expire a departure leaves the count one short while a
requeue for the same tunnel waits in the bank's intake, so that the
requeue is filed first and the departure does not expire.

2.8 Shares under the advance rule
---------------------------------

The cases below are those of the Lenzburg-SHP Design Review, sections 1,
2, 4, 5, 7 and 8. The figures use 41.67 byte times per cycle (line rate at
1.2 GHz) and a round trip, from grant to the filing of the requeue, of
30 cycles in the design plus the queue manager's latency. Shares are
departures x L x W over the measured cycles at line rate, so 1.0 is
exactly 1/W. Every figure marked as a model figure comes from the cycle
model of the advance rules in model/shp_pace.py, and the command that
gives it is named with it. The model has four banks with their shaping and
scheduling fine wheels, the 10-cycle commit loop, withdrawals, pending,
the drain of a passed shaping fine bucket, the reload bound and the bank's
shape_start, and the selector's normal and fast grants, search, covers,
outstanding tables, held bound, releases and pace limit. It leaves out the
coarse wheels, activations, register accesses, the departure queue and the
scrub guard. Its search takes P from the V of the cycle in which it
samples, two cycles younger than the RTL's (section 2.4), so it keeps the
pace limit's lead at 375 byte times, which bounds each jump as a
PACE_AHEAD of 459 bounds the RTL's. It has no line track, so its T gives
no credit for the time that V stands still, and its shares beside a
tunnel limited by its round trip are lower than the RTL's (section
2.1). A drain takes 5 cycles and 4 for
each tunnel in the bucket, and as in section 3.8 the bank is pending
while the drain is needed or runs. A candidate whose bucket V has passed
is withdrawn for the drain, and a grant within the 4 cycles after pops
it. A reload starts only from the granted candidate's link or its own
wheel's next bucket, and the choose step takes no bucket that a drain
needs (section 3.4). The choose step presents its candidate 4 model
cycles after a drain, and 5 cycles later than a reload would after the
grant of a tunnel that leaves no next one in its wheel. The RTL does the
same, except that the pop of the last DF tunnel reloads from SF at once
when DC is empty (section 3.4), so the model is up to 5 cycles late there.
A bank without an eligible candidate bounds its shaping fine wheel by the
wheel's current bucket, which never passes the bucket of V. It fails a run in
which a jump passes a waiting start tag by more than one fine bucket, or
in which a start tag refiled at S = F trails V by more than the bound of
section 2.5, taken as RELEASE_LAG, the tunnel's L x W, and V's advance
in the 20 cycles before the filing.

The model presents a tunnel that is filed into an empty bank as its
candidate two cycles before its grant, where the RTL takes about 10
(section 4). A model round trip therefore gives a tunnel limited by it one
frame per round trip plus 2 cycles, and stands for an RTL round trip about
8 cycles shorter.

The model figures are listed below, with the bench's figure where a run
of the top-level testbench measures the same case. Each case was run with
``python3 model/shp_pace.py CASE``, or all of them with
``python3 model/shp_pace.py all``. The bench figures were measured at
seeds 1 to 4 on the RTL of commit 7207ef3, and where a figure says so, on
an RTL built while the rules were settled, which had the pass point and
the end of the stand of section 2.6 but neither the pace hold of section
2.4 nor the release by RELEASE_LAG. Those of r2 and dr01_62 were
measured with PACE_AHEAD at 459 (commit 16a4e1b), the last at seeds 1 to
16, and those of e1_125, e1_bench and dr02 at seeds 1 to 16 on the RTL of
commit 79bd26a, which release 1.1 builds. The dr02 case takes the seed
of its latencies with ``--seed N``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 35 25

   * - CASE
     - Case
     - Model figure
     - Bench figure
   * - r1
     - R1, 16 tunnels, W = 32, L = 125, start tags 250 apart, round trip 60
     - share 1.101 to 1.104, a departure every 5.45 cycles where 6 are
       owed
     - r1_paced: each tunnel at least 16 of the 16 frames owed
   * - e1_250
     - E1 scaled, A beside 120 tunnels at W = 128, L = 250, round trip 190
     - others 1.003 to 1.024 (mean 1.010), A 178 frames of 189.5 round
       trips
     - e1_round_trip: each other tunnel at least 16 of 16 frames
   * - e1_125
     - E1 scaled at L = 125, start tags 133 apart, every departure needs a
       jump
     - others 0.853 to 0.864 (mean 0.861), a departure every 3.65 cycles
     - e1_every_jump: 13 or 14 of 16 frames (0.81 or 0.88), 14 for 99 to
       105 of the 120 tunnels at seeds 1 to 16
   * - e1_bench
     - e1_every_jump's own start tags and candidates, latency 152 for the
       bench's 160, 5,000 cycles after 500
     - others 0.768 to 0.845 (mean 0.834), a departure every 3.76 cycles
     - e1_every_jump: mean 0.867 to 0.869 over the same cycles from A's
       first departure, at seeds 1 to 16
   * - e1_full
     - E1, A beside 4,095 tunnels at W = 4,368, L = 125
     - others 0.728 to 0.874 (mean 0.849), A's bank-mates mean 0.849, a
       departure every 3.70 cycles where 3.2 are owed, A 453 frames of
       473.7 round trips
     -
   * - dr01_30
     - DR-01, round trip 30
     - A:B 500, B 1.494 of 1/W
     -
   * - dr01_38
     - DR-01, round trip 38
     - A:B 500, B 1.181
     -
   * - dr01_46
     - DR-01, round trip 46
     - A:B 500, B 0.988
     - jumps, at round trips of 34 to 54: passes
   * - dr01_54
     - DR-01, round trip 54
     - A:B 491, B 0.867 (36 of 41.5 frames), 5 releases by RELEASE_LAG
     -
   * - dr01_62
     - DR-01, round trip 62
     - A:B 376, B 0.988 (41 of 41.5 frames), A 15,562 frames (one in 64
       cycles), 77 releases by RELEASE_LAG
     - dr01_long_trip (round trip about 70): B 16 of the 16 frames owed in
       its rate window at seeds 1 to 16, A 5,402 to 5,407 frames in
       384,117 cycles (one in 71 cycles)
   * - dr01_72
     - DR-01, round trip 72
     - A:B 325, B 0.988, 110 releases by RELEASE_LAG
     -
   * - dr01_88
     - DR-01, round trip 88
     - A:B 268, B 0.988, 145 releases by RELEASE_LAG
     -
   * - dr01_150
     - DR-01, round trip 150
     - A:B 171, B 0.916
     -
   * - dr01_250
     - DR-01, round trip 250
     - A:B 100, B 0.940
     -
   * - r2
     - R2, T's requeue lost among 15 waiting tunnels
     - V at 1.000 of line rate while T is released
     - r2_pace_cap: V at line rate within 4,125 byte times over every
       pair of reads, 41.46 to 41.49 byte times a cycle
   * - held
     - held_release, a held F at 100,000 and a waiting S 10,000 beyond it
     - V leaves the held F 2,484 cycles after the transfer, the later
       tunnel departs at 2,716
     - held_release passes
   * - dr02
     - DR-02 with 64-byte frames of the fast tunnel, latencies 4 to 24
       drawn from the seed (section 2.9)
     - near tunnel 16 of the first 200 departures at every seed 1 to 16
     - dr02_short_frames: 13 at every seed 1 to 16, within 8 to 31

R1 (16 tunnels with W = 32 and L = 125, start tags 250 byte times apart).
Each tunnel's frame time at 1/W is 4,000 byte times, or 96 cycles, and
each departure needs a jump. The fast grant of section 2.4 can follow the
previous grant by 3 cycles, so the cadence of 6 cycles that the rates need
is met with room. The tunnels take more than 1/W, because WF2Q+ lends them
the half of line rate that is not used and V is held only by each tunnel's
held F until its requeue is filed. A tunnel gets its share while its round
trip plus 10 cycles is under its 96 cycles (section 2.1), that is while
the round trip is under about 86 cycles. At 192 cycles, a round trip
chosen as an example, each tunnel is limited by its round trip to one
frame in about 200 cycles, and the other tunnels are not slowed by it. The
same 16 tunnels in one bank receive a fast grant every 10 cycles, one
frame per 160 cycles each.

E1 (tunnel A with W = 16 and L = 125, the other 4,095 tunnels with
W = 4,368, a round trip of 190 cycles). V after A's grant is at least
S + 125, and the grants and jumps of the other tunnels carry V past A's
F = S + 2,000 within about 45 to 85 cycles, before A's pace passes it. From
then on A's F bounds nothing and the pace applies until A's requeue is
filed, so V moves at line rate at most, which is what the
other tunnels owe together (0.9375 of line rate with A's 1/W). Their
start tags lie 133 byte times apart with 125-byte frames, so every
departure needs a jump, and a fast grant every 3.2 cycles on average
keeps up. A holds its bank's slot for most of each round trip, and its
bank-mates share the other 15. In the model they got the same mean share
as the other banks' tunnels. Most of the loss comes from drains. V
crosses a fine bucket every 8 departures or so, and each crossing that
finds a bank's candidate or another of its tunnels still in the passed
bucket makes that bank pending until the bucket is empty (section 3.8),
which stops every fast grant. The bank then bounds the others with its
current bucket until the choose step has presented the drained tunnel,
and again after that tunnel's grant when it leaves no next one in its
wheel. The other losses are decisions that the held bound or a fast
grant's cover holds back. A
takes one frame per round trip less the stalls, all that its round trip
allows: 453 frames in the model, where one per round trip would be
473.7, and in the RTL at most one per round trip plus 10 cycles, 450.

DR-01 (tunnel A with W = 2 and L = 1,000, tunnel B with W = 1,000 and
L = 1,000, in two banks). V after A's grant is S + 1,000 and A's F is
S + 2,000. With nothing else eligible, V jumps to A's held F and stands
there until A's requeue is filed at S = F, so V moves 2,000 per frame of
A and the ratio is 500, as in the reference model. That holds while A's
round trip plus the path from filing to grant is shorter than its frame
time at 1/W (48 cycles), so that B also keeps its 1/W, as at round trips
of 30 and 38 cycles in the model. With a longer round trip, the table
notes A's departure passed 24 to 71 cycles after dep_sent, and the stand
ends in that cycle (section 2.6). Once a requeue comes back after the
note, V has moved on at line rate, and A's requeue is filed at S = F
behind V. A's next F then lies behind V at its grant, so no stand
follows. A takes one frame per round trip and the path, and B takes its
1/W, so the ratio falls to about 24,000 divided by the round trip plus 10
cycles in the RTL (plus 2 in the model). The model gives 376, 325 and 268
at round trips of 62, 72 and 88 cycles, with B at 41 of its 41.5 frames.
In dr01_long_trip, at a round trip of about 70 cycles, which stands for
about 62 in the model, A took one frame in 71 cycles, and B took 17 of
the 16 frames owed in its rate window on the RTL without the pace hold
and RELEASE_LAG, and 14 on the RTL of commit 7207ef3, which has both,
where the run needs 13. On that RTL T was capped at V + 375 in each round
of jumps after A's departure was passed (section 2.4, and R2 below), and
the pace hold lengthened those stretches. With PACE_AHEAD at 459 B takes
16 frames at every seed from 1 to 16, as the model's 0.988 at 62 cycles
gives.

Once A has fallen behind, its tags fall further behind V on every frame,
by V's advance at line rate over A's round trip and path, less its L x W.
Without RELEASE_LAG the model at 72 cycles leaves A's F 14.6 x 10^6 byte
times behind V after 10^6 cycles (about 1,080 a frame), and
dr01_long_trip, on RTL without the release, left A about 5 x 10^6 behind
after 384,000 cycles (about 917 a frame). With RELEASE_LAG, A's departure
is released once its F trails V by 128 units, 77, 110 and 145 times in
the runs at 62, 72 and 88 cycles. Its requeue starts A at V, and the
stands at A's F that follow, until A has fallen behind again, take 5,096
to 7,175 cycles of each run. The largest lag of a held F behind V in the
DR-01 runs is 131,709 byte times, and of a start tag 133,500, within the
bound of section 2.5. At 62 to 88 cycles the releases change neither B's
share nor the ratio by more than 1.

At 54 cycles, just above A's frame time, A has two steady states. While A
starts at V, its requeue mostly comes back before the note, V stands at
each of A's F, the ratio stays near 500, and B gets V's rate, about 0.86
of 1/W. Once a requeue comes back after the note, A falls behind V and
stays there, and B gets 0.988 with a ratio of 430, as the model gives
without RELEASE_LAG. Each release by RELEASE_LAG returns A to V. In the
model run A came back 5 times and spent most of the run at V, with a
ratio of 491 and B at 0.867.

At 150 and 250 cycles A's departure is released by its mark before its
requeue comes back, so each requeue starts A at V. V jumps to A's next F
and stands there until the note, 28 to 29 cycles in each of A's frames.
The note comes up to 47 cycles later than line rate would carry V past F,
and the model's pace does not make up that delay. V moves at 0.92 and 0.95 of
line rate, and B gets 0.916 and 0.940 of 1/W. The queue manager's
latency of 4 to 24 cycles in the bench's jumps run gives round trips of
34 to 54 cycles, which stand for 26 to 46 in the model, below A's frame
time, and the model gives the ratio 500 with B at 0.988 at 46 cycles.

R2 (lost requeue of T with F = V + 4,000, fifteen tunnels waiting for
jumps). T's distance is RELEASE_HOLD, so it is passed and released
together, 113 to 144 cycles after the selector learns of its transfer,
and V then moves on under the pace limit at line rate, so the
fifteen waiting tunnels depart at their rates. The pace applies for as
long as the released departure is outstanding, whatever its mark reads.
The expiry at least 14,336 cycles after the release counts the loss and
frees T's slot. The bench run r2_pace_cap measured V at 0.83 of line rate
while T was released (34.52 byte times a cycle) on the RTL of commit
7207ef3, whose pace track led V by 375 byte times. Its jumps came every 4
cycles, and each set V 8 cycles after the V that had capped its target,
so T was capped at V + 375 in every round of jumps (section 2.4). With
PACE_AHEAD at 459 the run reads 41.46 to 41.49 byte times a cycle at seeds
1 to 4, over a span that includes one read more than V's advance, and it
holds every pair of reads to line rate from above and from below, within
PACE_CREDIT and one frame.

Held release (a held departure with F 100,000 byte times ahead, a tunnel
waiting 10,000 byte times beyond it). V stands at the held F until the
pace passes it, which at this distance is also the release. The visit that
releases the entry still enters its F into the running pair, so V leaves
the F at the end of the next pass, and then moves at line rate to the
waiting start tag, about 240 cycles, since the pace gives no credit for the
time that V stood.

S4 (rates adding up to 7/8 of line rate) and S5 (jumps of nearly 2^36)
keep their rules. A jump still waits for nothing but its bounds, and the
scrub limit and the 2^36 bound of section 3.7 still hold, because P only
slows jumps and no fast grant is offered beyond the scrub limit (section
2.4).


2.9 Share beside a tunnel faster than its round trip
----------------------------------------------------

The bound below is the one that the review run dr02_short_frames checks.
It is the DR-02 case of the wheels run with the fast tunnel's frames cut
to 64 bytes. Three tunnels are activated together at V0, with unlimited
egress credit and requeues returned 4 to 24 cycles after each departure.
The tunnels are listed below.

============  ====  ======  =====  =========  ======
Tunnel        Bank  W       L      L x W      Frames
============  ====  ======  =====  =========  ======
N (0x1e0)     0     21      1,000  21,000     40
Q (0x1e1)     1     16      64     1,024      400
R (0x1e2)     2     1,000   1,600  1,600,000  3
============  ====  ======  =====  =========  ======

Q's frame time at 1/W, 1,024 byte times or 24.6 cycles, is shorter than
its round trip, so Q is limited by its round trip (section 2.1). Its
departures are passed at their grant or soon after (section 2.6), and V
moves on under the pace (section 2.4). The run counts N's departures
among the first 200, written n below, with q for Q's and r for R's, so
that n + q + r = 200.

R departs once in the window. Its first start tag is V0, and its second
lies 1,600,000 byte times beyond, further than V gets in the window
(below 720,000, from the upper bound).

Lower bound. Q's start tag advances by 1,024 with every frame, because a
passed departure is refiled at S = F and a released one at the later of V
and F (section 2.2), and Q departs only while its S does not follow V
(section 2.3). After q departures of Q, V has therefore advanced by at
least (q - 1) x 1,024. N's requeue comes back within 88 cycles (64 in the
design and 24 in the queue manager), far inside the 504 cycles in which
line rate carries V across N's 21,000, so N's start tags lie 21,000
apart from V0 and each becomes eligible at most one fine bucket after V
passes it. V advances no slower than that when it stands at every held F
until the requeue is filed, which is the order of WF2Q+, and that order
gives N 10 of the first 200 departures. Two frames are allowed for the
fine bucket of lateness and the ends of the window, as for every count
over a prefix of departures (testbench, section 4), so n is at least 8.

Upper bound. N departs only while its S does not follow V, so n is at
most 1 + floor(dV / 21,000), where dV is V's advance over the window. V
moves no faster than line rate (41.67 byte times a cycle). While the pace
applies, the pace limit holds its advance to line rate plus PACE_CREDIT
and one frame (section 2.4), and while it does not, V stands at a held F
until line rate since the departure's transfer has passed it, which the
pass point never notes early (section 2.6). A new stretch of the pace
starts only after Q has returned to V, which needs a release by
RELEASE_LAG, and so V's gain of 2^17 byte times on Q's tags, so the window
holds at most six stretches, and with one frame of Q at its end the
allowances come to at most 6 x (4,000 + 1,600) + 1,024 = 34,624 byte
times. Q departs at least once in
each of its round trips of at most 88 cycles, so the window lasts at
most (q + 1) x 88 cycles, and

    dV <= 41.67 x 88 x (q + 1) + 34,624

With q = 199 - n, n = 31 allows dV up to 654,291, or 31 frames of N, and
n = 32 allows 650,624, or 30, so n is at most 31. The transaction model
with the pace track (model/shp_model.py, PacedQueueManager) gives the two
ends of the range as 10, with V standing at each held F, and 30, with V
at line rate and Q's round trip at 88 cycles. The script takes 8 and 31
from them, the upper end with one frame for the allowances.

The counts that the RTL and the models give are listed below. The RTL
and the cycle model were run at seeds 1 to 16, whose latencies are drawn
from the same range but not the same stream, and the transaction model
at the two ends of the range.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Source
     - N of the first 200
     - Range checked
   * - RTL of commit 79bd26a, dr02_short_frames
     - 13 at every seed
     - 8 to 31
   * - RTL with the line track, dr02_short_frames, seeds 1 to 4
     - 16 at every seed
     - 8 to 31
   * - cycle model, dr02
     - 16 at every seed
     -
   * - transaction model with the pace track, V at line rate, Q's round
       trip 88 cycles, passes noted at once
     - 30
     - upper end 31
   * - transaction model with V standing at each held F, the earlier
       check
     - 10
     - 8 to 12

On the RTL of commit 79bd26a V moved at about 0.77 of line rate in this
case, because each of Q's grants and the pending of its requeue's filing
stopped the jump search for 13 cycles or so, longer than the lead of
PACE_AHEAD covers, so that T was capped and V lost about 10 cycles of line
rate in each of Q's round trips. N then departed once in about 640
cycles. The line track of section 2.4 makes those stops up, so V moves at
0.97 to 0.99 of line rate at seeds 1 to 4, and N departs once in 506 to
516 cycles, where line rate gives one in 504.

3 Bank
======

3.1 Tunnel table
----------------

The tunnel table is held in four fakeram_256x128 macros. Bits [1:0] of the
local index select the macro and bits [9:2] the word. An entry holds the
fields in the table below, packed from bit 127 down in the order given.

==========  ====  ====================================================
Field       Bits  Content
==========  ====  ====================================================
start       40    start tag S
finish      40    finish tag F
weight      20    inverse weight W
length      16    head length L
link        10    next tunnel in the same bucket, or for an in-flight
                  tunnel the count of scrub visits in bits [3:0] and
                  the released flag in bit [4]
state       2     idle (0), idle-stale (1), filed (2), in flight (3)
==========  ====  ====================================================

The macros have no write mask, so a table write is always a whole entry. A
filed tunnel is in a wheel or is the candidate, and an in-flight tunnel has
departed and awaits its requeue.

3.2 Wheels
----------

Each bank has the four wheels listed below. A calendar is a fine and a
coarse wheel.

==================  ====  ==========  ==========
Wheel               Name  Calendar    Ordered by
==================  ====  ==========  ==========
shaping fine        SF    shaping     S
shaping coarse      SC    shaping     S
scheduling fine     DF    scheduling  F
scheduling coarse   DC    scheduling  F
==================  ====  ==========  ==========

Each wheel has a BUCKETS-bit occupancy bitmap in flops, a summary bitmap
with one bit for every 32 buckets, and two fakeregfile_128x64 macros for
the bucket heads. Bit 0 of the bucket number selects the macro, bits [9:3]
the word and bits [2:1] a 16-bit lane. The head index sits in lane bits
[9:0] and the other lane bits are written 0. The write mask writes one
lane. With BUCKETS = 512 the upper half of each head macro is unused.

The fine bucket of a tag t is (t >> FINE_SHIFT) mod BUCKETS, and its coarse
bucket is (t >> COARSE_SHIFT) mod BUCKETS. The table below gives the
resulting widths and spans for the accepted range of BUCKETS. A span is
the tag range that one turn of a wheel covers.

=======  ============  ==========  ============  ====================
BUCKETS  Fine bucket   Fine span   Coarse span   Coarse span at 400G
=======  ============  ==========  ============  ====================
1,024    2^10          2^20        2^30          21.5 ms
512      2^10          2^19        2^28          5.4 ms
256      2^10          2^18        2^26          1.3 ms
=======  ============  ==========  ============  ====================

Each wheel searches its bitmap from a start bucket in two registered
stages. The first stage takes the bits of the start group at and above the
start bucket and the summary bits of the groups above it, and failing
those the first occupied group from bucket 0, so the ring search needs no
rotator. The second stage finds the first set bit in the chosen group. A
group that has emptied between the stages gives an invalid result, and the
user waits for the next one. The candidate's wheel searches from the
bucket after the candidate, and every other wheel from its current bucket.
Bitmap updates are registered once before they reach the bitmap, and the
probes of the current and target buckets count them as already done.

Each wheel has a current bucket, which advances over empty buckets towards
a bound and never passes it. The bound of a fine wheel is the bucket of V,
and that of a coarse wheel is the current coarse bucket of its fine wheel.
A current bucket moves to the nearest bucket that is occupied or claimed
(section 3.8), or to its bound when none lies before it. It moves only on a
complete search result from the current bucket, and at most once every
three cycles after a move of that wheel or a commit into it. It also holds
while that wheel is drained and while the filing engine is between the
target and commit steps of a tunnel for that wheel's calendar.

3.3 Filing
----------

A tag is filed in a calendar by these rules:

- a tag that precedes the fine wheel's current bucket is filed in that
  current bucket
- a tag within the fine span ahead goes to the fine wheel
- a tag beyond the fine span but within the coarse span goes to the coarse
  wheel
- a tag beyond the coarse span is parked in the coarse bucket farthest
  ahead (the current coarse bucket less 1, mod BUCKETS)

Buckets hold singly linked lists with insertion at the head, and the last
tunnel of a list links to itself. The order of the tunnels in one bucket is
free. A bank's departures therefore follow F to within one fine bucket, or
to within one coarse bucket when its earliest F lies beyond the fine span,
with the exception behind a set-aside drain given below.

The filing engine files one tunnel at a time from a queue of four entries,
which the tag unit and the event decisions fill. It takes the steps below,
4 cycles for a tunnel whose target comes from its tag, and 5 when the
target is the current or the parking bucket.

========  ==================================================================
Step      Action
========  ==================================================================
compare   S against V, and the key (F when eligible, else S) against the
          current buckets of the fine and coarse wheels, registered
target    wheel and bucket from the filing rules, registered, or compare
          again when a current bucket moved at the end of the compare
probe     only for a target in the current or parking bucket: the target
          wheel reads the target's 32-bit group word (for other targets
          every wheel reads the group word of its tag's bucket in the
          target step)
classify  the target bucket is empty, holds a list, or holds the candidate,
          and a head read is issued for a list
commit    table write of the entry with its link, and the head write and
          bitmap set that its class needs
========  ==================================================================

A tunnel filed into an empty bucket links to itself and becomes its head.
One filed into a list links to the old head and becomes the new head. One
filed into the candidate's bucket takes the candidate's link and becomes the
candidate register's link, and no head is written. The classify step waits
while the target is claimed, and goes back to compare when the target is
being drained. The commit checks the claim and the candidate again, because
the candidate can have moved, and waits for its table macro and, for a head
write, for the wheel's write port. A requeue of length 0, a register write
and a scrub write skip the first four steps and only write the table.

When V has passed the current bucket of SF, or has entered the current
bucket of DC or SC, that bucket is drained. The bank reads its head, then
reads each tunnel's entry in list order and files it again through the
filing engine, and clears the bitmap bit at the tunnel that links to
itself. The bucket stays claimed for 4 cycles after the clear, until the
searches no longer show it. A drain of the candidate's bucket withdraws the
candidate first, and no drain starts on a claimed bucket.

A drain reads its next tunnel only while fewer than two entries wait in
the filing queue. That keeps the filing engine busy at one tunnel every 4
cycles, and leaves the rest of the queue to events, which share the issue
stage with the drain (section 3.5). A bucket of n tunnels therefore takes
at least 4n cycles to drain, and longer while requeues are filed between
its tunnels.

V can pass later buckets of SF during such a drain. While SF is drained,
it searches from the bucket after the drained one, and a bucket that it
finds there, that V has passed and that is not claimed, is drained ahead
of the rest. The running drain is set aside before its next tunnel, the
later bucket is drained from its head, and after that bucket's 4 cycles
of claim the drain resumes at the tunnel where it stopped. One drain is
set aside at a time, and a resumed drain reads its next tunnel before it
can be set aside again. A tunnel of a later passed bucket is therefore
filed again some 20 cycles after V has passed its bucket, whatever the
length of the running drain, unless the two drains change places as
described below, and every bucket that V has passed moves on by at least
one tunnel between two drains of later buckets.

The later bucket's tunnels can follow the unread rest of the set-aside
bucket in F, and the bank cannot see the rest's tags. It estimates them
from the tunnels read so far: each tunnel read from the set-aside bucket
gives its F less the offset of its S within the bucket, which is the F
that it would have with its own L x W from the bucket's start, and the
least of these stands for the rest. From the first set-aside of a drain
until the last tunnel of its bucket is read, a candidate whose S lies
after the set-aside bucket is held back (section 3.4). It is not shown
before a tunnel of the bucket has been read, and then only while its F
lies at most one fine bucket after the estimate. Other candidates, the
set-aside bucket's own tunnels among them, are shown as behind a drain in
list order.

A candidate held back while the drain is set aside leaves the bank
without a candidate to show until the set-aside bucket is read. The two
drains therefore change places once: the set-aside bucket is drained to
its end, and the later bucket then resumes at its next tunnel as the
running drain, which can itself be set aside once it has read a tunnel.
The set-aside bucket keeps its bitmap bit until its drain clears it, and
it is the bucket that the candidate's searches are checked against while
both drains are open, because any search from the candidate meets it
before the later one.

The estimate holds for every tunnel of the rest whose L x W is at least
the least one read. A tunnel of the rest with a smaller L x W can be
overtaken by tunnels of later buckets whose F lies between its own and
the estimate. In the case of bench script setaside_rest_order, that of
setaside_order with bucket 96 holding 100 tunnels R whose F (1,040,384)
follow every Q's, read first, and 100 P read after them, 25 of the 30 Q
depart before the first P, where behind a drain in list order (release
1.2) none does.

3.4 Candidate
-------------

The candidate register holds a copy of the whole entry of the bank's
current candidate, and cand_seq toggles each time a new candidate is
presented. The candidate stays at the head of its bucket. Wheels rank DF
first, then DC, then SF, and buckets within a wheel rank by their offset
from its current bucket.

When the register is empty and no reload is under way, the bank chooses
the first occupied bucket of DF. If DF is empty it takes that of DC, and
if DC is also empty that of SF. A DC or SF bucket is not chosen while that
wheel needs or runs a drain. SC never supplies a candidate. An SF candidate
is presented with elig = 0, and shape_start then carries its S, so the
selector can jump and grant it in one decision, unless a tunnel of the
shaping coarse wheel may start earlier (shape_below, below).

shape_start is a bound for the jumps and fast grants of section 2.4. It
is at most one fine bucket later than the S of any tunnel in the shaping
calendar, in the candidate register or on its way between them. It can be
later because a bucket is filled at its head, so a tunnel of smaller S can
lie behind the candidate in its bucket, and because of the reload bound
below. It is the first of these that applies:

- the S of the candidate, while the register holds a shaping candidate
  that is not stale, or the start of the shaping coarse wheel's first
  occupied bucket when that wheel holds a tunnel and the bucket starts
  no later than the candidate's fine bucket
- the start of the shaping fine wheel's current bucket in the cycle after
  a commit to either shaping wheel
- the start of the bucket after the next tunnel's bucket, while the reload
  after the grant of a shaping candidate is under way, the lookahead or
  the granted candidate's link shows the next tunnel, and no commit to
  either shaping wheel has been made since the pop, or the start of the
  shaping coarse wheel's first occupied bucket when that is not later.
  The next tunnel's bucket is the granted candidate's own when it links
  to the next tunnel, and the lookahead bucket otherwise. The bound is
  formed in the cycle after the pop, and the bounds below stand for it in
  that cycle. A commit ends it for the rest of the reload, because the
  committed tunnel can start earlier than the next tunnel's bucket.
- the start of the shaping fine wheel's first occupied bucket, while that
  wheel holds a tunnel, the register holds an eligible candidate and the
  wheel's search from its current bucket is complete
- the start of the shaping fine wheel's current bucket, while that wheel
  holds a tunnel. This also covers a stale shaping candidate and the
  earlier bucket that made it stale.
- the start of the shaping coarse wheel's first occupied bucket

The shaping fine wheel holds tags up to one fine span ahead of its
current bucket (section 3.3), which reaches into the coarse bucket after
the current one. A tunnel filed in the shaping coarse wheel while the
current bucket was earlier can wait in that coarse bucket, so a shaping
candidate or a reload bound alone could lie beyond it by up to one fine
span. The first two bounds are therefore capped at the start of the
shaping coarse wheel's first occupied bucket, taken from a register a
cycle old. Only a commit to the shaping coarse wheel makes that bucket
earlier, and pending covers the lag after it (section 3.8).

shape_below is 0 only while shape_start carries the candidate's own S,
and the start of the second bucket after the candidate's lies at or
before the first occupied bucket of the shaping coarse wheel, or that
wheel is empty. The selector grants a shaping candidate in a fast grant
only while shape_below is 0 (section 2.4), so that the cover that it then
takes for the bank, up to two buckets after the candidate's, never passes
a tunnel that waits in the shaping coarse wheel. A candidate in the last
two fine buckets before that wheel's first bucket is granted once V has
reached its S.

During the reload, the tunnels of the next tunnel's bucket are bounded only
by the start of the bucket after it. V can therefore pass their S by up to
one fine bucket before they are presented, which is the lateness that
section 2.3 already allows, and they are then presented with elig = 1. A
bound that follows V is what lets a jump go on while a bank reloads after
a grant.

cand_last is 1 while the candidate is the last tunnel of its bucket, that
is while the register's link copy names the candidate itself. A tunnel
linked behind the candidate clears it. The selector uses it to cover a bank
granted in a fast grant until the bank's own reload bound arrives (section
2.4).

cand_more is 1 while the scheduling fine or coarse wheel holds a tunnel
besides the candidate, and is registered with the candidate outputs. An
eligible candidate with cand_more set keeps the selector from a fast grant
or a jump even after it has been granted, because the bank's next
candidate will be eligible too. Without it, a grant of the last eligible
candidate would block fast grants until the bank's elig has fallen.

The candidate's wheel keeps a lookahead, the next occupied bucket after the
candidate. It is the nearer of the search from the bucket after the
candidate and the filing commits of the last five cycles, which that search
does not yet show. Without a complete search from the bucket after the
candidate there is no lookahead, since a recent commit alone could lie
beyond an occupied bucket.

On a grant the candidate is popped. If it links to another tunnel, that
tunnel is read from the table and becomes the next candidate. If it is the
last tunnel of its bucket, the bitmap bit is cleared and the head of the
lookahead bucket is read first. If a DF candidate is the last of its
bucket, a complete search of DF finds no later tunnel and DC is empty, the
pop reads the head of the first occupied SF bucket on the choose step's
terms (no drain of SF needed or under way). No reload starts when the
popped tunnel is the last of its bucket and neither applies, or when it
links to another but a drain needs their bucket. The register then stays
empty until the choose step finds a bucket. The pop still takes the
candidate path for the write-back of the popped entry, so the choose step
starts after that, and the bank's next grant comes at the earliest 15
cycles after this one, 5 more than the loop of a reload (section 4). After
a drain the choose step presents the first drained tunnel 5 cycles after
the drain's last cycle. A tunnel filed at the head of any bucket while the
reload is under way is held whole, and it is loaded instead of the
reload's tunnel when its bucket ranks earlier.

A filing commit into a bucket that ranks before the candidate's makes the
candidate stale, and the bank keeps the earliest such bucket. A stale
candidate is withdrawn. After a stale candidate leaves, by grant or by
withdrawal, the next pick goes to the earliest bucket filed since its
load.

While the order hold behind a set-aside drain keeps the candidate back
(section 3.3), cand_valid is 0 and the candidate stays loaded. A grant
that arrives in the first 4 cycles pops it, and cand_valid returns with
the same cand_seq once the hold ends.

A bank withdraws its candidate when it is stale or when a drain needs its
bucket. It lowers cand_valid, waits 4 cycles for any grant still in flight,
and then writes back the whole entry with the register's link copy, with
state filed, so that a tunnel linked behind it stays in the list. A grant
that arrives in those 4 cycles pops the withdrawn candidate. elig is taken
each cycle from S and vt, and is 0 while the register is empty.

3.5 Memory access schedule
--------------------------

Each table macro serves at most one access a cycle, in the order of
priority below.

========  ==================  ============================================
Priority  Access              Macros
========  ==================  ============================================
1         reset sweep         all four, until init_done
2         candidate path      write-back on the entry's macro in cycle 5,
                              read on all four in cycle 6, because the
                              macro is known only from the head read data
3         filing commit       the filed tunnel's macro
4         issue-stage reads   the accessed tunnel's macro
========  ==================  ============================================

At the issue stage a drain read comes first, then a release mark
(section 3.8), then the scrub in its guaranteed slot, then the event at
the head of the intake, and then the scrub in a free cycle. After each
drain read, the event at the head of the intake goes ahead of the next
drain read, until that event issues, the intake is empty or the interlock
holds the event. A bank therefore keeps filing its requeues, raising
rq_done and taking grants while it drains a long bucket. An access issues
only when its macro is free in the next cycle and the filing queue has
room for every access on its way, and a drain read also needs the room of
section 3.3.
An event that is answered from the candidate register (section 3.8) needs
no table read.

Each wheel's two head macros share one read address and one write address,
and bucket bit 0 selects the macro. The users of each port are listed
below in order of priority.

==========  ======================================================
Port        Users
==========  ======================================================
read        candidate path (cycle 5), filing classify step, drain
write       candidate path (cycle 5, the popped tunnel's link as the
            new head), filing commit
==========  ======================================================

Head read data is used only in the cycle after the read. The lane mask and
the value of each head write are decoded a cycle ahead into registers, to
keep the decode off the macro pins.

The tag unit computes L x W with a radix-4 Booth multiplier and adds and
compares tags with 40-bit Han-Carlson prefix adders, in a pipeline of three
stages.

3.6 Reset sweep
---------------

Each unit of the bank registers the bank's rst_n once before use. After
reset, each bank writes all 1,024 table entries whole in 256 cycles, four
macros in parallel. Each entry is written with state idle-stale, both tags
0, W = DEFAULT_WEIGHT, length 0 and link 0. The bitmaps are flops and clear
with the reset, so the head macros need no sweep. init_done rises 257
cycles after the bank's rst_n rises. A core reset therefore sets all
inverse weights back to DEFAULT_WEIGHT.

3.7 Idle scrub
--------------

An idle entry's stored F would age out of the compare window as V moves
on. The scrub reads one entry in every free cycle at the issue stage, and
takes a guaranteed slot once 15 cycles have passed without one. It writes
the entry back as idle-stale if it is idle and its F precedes V. It writes
a released in-flight entry back with its visit count raised by one, which
expires the departure at EXPIRY_VISITS (section 2.7), and leaves a held
one as it is. Once the departure has been released, it moves a stored F
that precedes V up to V, so that the late requeue's compare of F with V
stays correct however late it comes. A visit that would expire a
departure while a requeue for that tunnel waits in the intake writes the
entry back unchanged.

A visit of an entry that the interlock of section 3.8 holds is passed
over. The scrub does not wait for the tunnel, and moves on to the next
entry without an access, so the entry is next visited a pass later and the
visit passed over neither ages nor scrubs it. A pass over the 1,024
entries takes at most 16,384 cycles while no drain read or release mark
takes the guaranteed slot, and scrub_wrap pulses when the scrub passes
entry 1,023.

Within one epoch of the scrub guard (section 2.4), jumps move V by at most
2^36. The epoch lasts at most two passes. Grants come at most four in 10
cycles, one for each bank's loop, and each moves V by at most 65,535, so in
two passes they move V by less than 2^30. Between two visits of one entry V
therefore advances by less than 2 x (2^36 + 2^30). This is far inside the
2^39 window, so an idle F that falls behind V is marked before it can
compare wrongly, and so is the F of a released or expired departure.

3.8 Hazards and pending
-----------------------

An event, register access, drain read or release mark for a tunnel is
held at the issue stage while any later stage holds that tunnel, and a
scrub visit of that tunnel is passed over (section 3.7). These
stages are the two table read stages, the three stages of the tag unit,
the filing queue up to the commit, the candidate path's write-back in
flight and the reload of the candidate path. Two accesses to one tunnel therefore never overlap.

The candidate register is the current copy of the candidate's entry. A
register read of the candidate is answered from the register, a write of W
is written into the register, and an activation or requeue of it is
invalid and is dropped and counted. None of these waits for the candidate
to leave. An event for a candidate that leaves in that cycle waits one
cycle, and the interlock then holds it until the write-back lands. The
latest written W is kept and applied again when that tunnel is loaded into
the register, so a reload that read the old entry still takes the new W. A
write of W issued in the cycle of the load is applied by the load too. A
write of W whose tunnel has been loaded into the register since the write
read its entry does not write the table, because the register's write-back
carries the new W. Every other write of W writes the table, also when its
tunnel was on its way into the register and a newer insertion was loaded
in its place.

A bucket is claimed while it holds the candidate, while a tunnel from it is
on its way into the candidate register, while it holds the held newer
insertion, or while it is a stale candidate's earliest bucket. A bucket whose head the candidate path writes in a cycle is
claimed in that cycle too, since a head read of it then would return the
old head. The filing engine does not read the head of a claimed bucket,
and a drain does not start on one.

pending tells the selector that shape_start may not yet bound a start tag
that the bank will soon hold. A bank raises pending while any of these
holds:

- the reset sweep runs
- an activation is in the intake, in a read stage, in the tag unit or in
  the filing queue
- a drain or a refile is busy or needed
- DF or DC holds a tunnel while the register holds no eligible candidate
  that is loaded, not stale and not withdrawing, for example during a
  reload
- fewer than 8 cycles have passed since a commit to the shaping coarse
  wheel, whose search for its first occupied bucket lags the commit

Requeues, register accesses, release marks and the scrub do not raise
pending, and neither do the reload and withdrawal of a shaping candidate,
because shape_start and the outstanding departures bound them. pending
stays high for 2 cycles after its last cause, so that the candidate and
shape outputs have settled when it falls. A requeue that is filed into the
shaping calendar is covered by shape_start no later than the cycle after
the one in which the bank raises rq_done for it, or for the shaping coarse
wheel by pending. The removal of its outstanding departure reaches the
selector's held bound at least one cycle later than that shape_start
reaches the selector's input register (section 2.6), which is the margin
that the fast grant and the search both keep. The selector's cover of a
bank ends at the same rq_done, and the bank's own shape_start covers the
requeue from the next cycle. A commit shows in the wheel's bitmap two cycles after
the commit step, so in the cycle after the commit shape_start takes the
shaping fine wheel's current bucket (section 3.4), and a candidate that
the commit makes stale is known by then.

A bank pulses rq_done when a requeue that matched an in-flight tunnel
leaves the filing engine, filed for L > 0 or written idle for L = 0. It
also pulses rq_done when the scrub's write that expires a departure leaves
the filing engine. A dropped requeue raises no rq_done.

A release from the selector (release_valid with release_tunnel) is taken
into a queue of MAX_OUTSTANDING entries, which cannot overflow because the
selector sends at most one release for each outstanding departure. At the
issue stage a release mark comes after a drain read and ahead of the
scrub and the event at the head of the intake (section 3.5). It reads the entry and, if the tunnel is
in flight, writes it back with the released flag of its link field set,
and otherwise writes nothing. A requeue that is filed after the mark takes
the rule of a released departure. When a requeue and a release of one
tunnel meet, either can go first. A requeue that goes first is filed at
S = F and the release is then ignored, so the tunnel is filed at most a
few cycles of line rate behind V.
Register writes to the read-only fields of a tunnel are ignored and
answered with 0.

3.9 Units
---------

The bank is built from the units in the table below.

=======================================  =========================================
Unit                                     Module
=======================================  =========================================
event intake, credit return              shp_bank_intake
tag computation                          shp_tag_unit, shp_booth_mul,
                                         shp_prefix_add
wheel bitmap, summary and search         shp_wheel (four instances)
table and head access schedule           shp_bank_ctrl
candidate, lookahead and withdrawal      shp_candidate
memory wrappers                          shp_sram_sp_256x128, shp_sram_tp_128x64
=======================================  =========================================

3.10 Bank ports
---------------

The ports of shp_bank are listed below. Outputs are driven by flops and
inputs go straight into flops.

==============================  ===  =====  =================================================
Port                            Dir  Width  Function
==============================  ===  =====  =================================================
clk, rst_n                      in   1      core clock, synchronous reset held low for at
                                            least 6 cycles
scan_en, scan_mode              in   1      test controls
scan_in, scan_out               in,  12     scan chains
                                out
ev_valid                        in   1      one event in this cycle
ev_data                         in   48     {kind[2:0], field[2:0], index[9:0], data[31:0]}
ev_credit                       out  1      one intake slot freed
rsp_valid, rsp_data             out  1, 32  answer to a register event, in order
cand_valid                      out  1      candidate register holds a grantable tunnel
cand_seq                        out  1      toggles with each new candidate
cand_last                       out  1      the candidate is the last tunnel of its bucket
cand_more                       out  1      DF or DC holds a tunnel besides the candidate
cand_tunnel                     out  10     local index of the candidate
cand_finish                     out  40     F of the candidate
cand_length                     out  16     head length of the candidate
elig                            out  1      candidate is eligible
shape_valid, shape_start        out  1, 40  a shaping tunnel waits, and the bound on its S
shape_below                     out  1      a jump to shape_start grants no candidate
pending                         out  1      shape_start may not yet bound a start tag on
                                            its way (section 3.8)
rq_done, rq_done_tunnel         out  1, 10  a matched requeue was filed or drained, or a
                                            departure expired
scrub_wrap                      out  1      the idle scrub finished a pass
init_done                       out  1      the reset sweep has finished
grant_valid                     in   1      grant of the presented candidate
release_valid, release_tunnel   in   1, 10  an outstanding departure of this tunnel was
                                            released
vt                              in   40     virtual time
stat_drop_act_busy,             out  1      drop, refusal and expiry pulses for the
stat_drop_rq_idle,                          counters
stat_weight_refused,
stat_requeue_timeout
==============================  ===  =====  =================================================

The event kinds in ev_data are activation (1), requeue (2), register read
(3) and register write (4). For an activation or a requeue, data[15:0]
holds the length. The top sends no activation of length 0, and the bank's
handling of one is free. The top's event queue starts with INTAKE_DEPTH
credits, and each ev_credit pulse returns one. A register write is
answered with data 0.

A register write of W must reach the bank only after the table write of
the one before it has landed, because the bank keeps the state of one such
write only. The top's register crossing leaves at least 46 cycles between
a bank's answer and its next register event at the rated clocks, and as
few as 7 after a reset of the register port alone (Lenzburg-SHP Design
Review, section 3, L2).


4 Commit loop
=============

The commit loop runs from a bank's candidate register, through the
selector's choice, to that bank's next candidate. It is designed at 10
cycles for all banks, against the limit of 12. Four banks at a 12-cycle
loop would give one departure per 3.0 cycles with no margin, so each slot
lost to a withdrawal would miss the throughput target. Each step in the
table below is a flop-to-flop transfer.

=====  ==========  ==========================================================
Cycle  Place       Step
=====  ==========  ==========================================================
0      bank        cand_valid and cand_seq registered
1      top wiring  candidate registered at the selector input
2      selector    six pairwise compares of the candidates' F registered
3      selector    minimum of four, credit and queue checks, grant and
                   departure registered
4      top wiring  grant registered in the bank's input register, pop
                   decision, next tunnel from the candidate's link or else
                   the lookahead bucket
5      bank        write-back of the popped entry in flight, head write,
                   head read of the lookahead bucket
6      bank        head read data through the lane multiplexer to the table
                   address, all four table macros reserved
7      bank        table data registered, choice against a newer insertion
                   registered
8      bank        candidate register loaded, filing commits held
9      bank        elig taken from S and vt
10     bank        new candidate presented
=====  ==========  ==========================================================

Virtual time reaches all four banks through the same number of registers, and the
candidate and grant paths have the same registers for all banks, so the
loop is the same for all four.

The testbench reports the figures below, which the sign-off limits name.
Each has the limit shown.

==============================  =============================================  =========
Figure                          Definition                                     Limit
==============================  =============================================  =========
departure_interval_cycles       sustained cycles per departure, with eligible  at most 3
                                tunnels spread over all banks, and with
                                egress credit beyond line rate only with up
                                to 16 tunnels in each bank
wide_departure_interval_cycles  sustained cycles per departure, with all       at most 3
                                4,096 tunnels backlogged
commit_loop_cycles              the largest of the four banks' departure       at most 12
                                intervals when that bank alone holds eligible
                                tunnels
commit_loop_spread_cycles       the largest of those intervals less the        0
                                smallest
==============================  =============================================  =========


5 Selector
==========

The selector registers the four candidates (cycle 1). In cycle 2 it
compares the F of every pair of candidates, six compares in all, and
registers the results. The order of two candidates' F is the order of their
F - V as signed 40-bit numbers while both tags lie within the bound of
section 2.5, so the compares need no V.

Also in cycle 2 it compares every bank's shape_start with V, with the
other banks' shape_start, with the covers, with the held bound H, with
the scrub limit and with the pace limit P, six pairwise compares of
shape_start among them, and
registers for each bank whether its shaping candidate is due (S does not
follow V) or offered for a fast grant, together with S + L and the cover
that a fast grant would start (section 2.4). A due candidate is eligible
for cycle 3 as if the bank had raised elig, which the bank does up to
4 cycles later.

In cycle 3 it picks, among the eligible candidates, the one with the
earliest F, with ties going round-robin, and registers the grant and the
departure. A candidate whose F precedes V therefore wins against any
candidate whose F follows V. With no eligible candidate granted, it makes
the fast grant of section 2.4, or the jump that the search has found.

A bank is granted only while all of these hold:

- its cand_valid is 1 and its cand_seq has changed since the bank's last
  grant
- the credit count is above 0
- the departure queue is not full
- the bank has fewer than MAX_OUTSTANDING outstanding departures
- all four banks have raised init_done

On a grant, V advances by L, the credit count falls by L, the departure
enters the queue and the bank's outstanding table records the tunnel and
F. Departures leave the queue and the top's output stage in grant order,
and the top pulses dep_sent for each one transferred at the departure port.
The selector keeps the bank and table slot of each departure not yet
transferred in a queue of the same order, with 16 entries, room for every
departure between a grant and its transfer (DEP_QUEUE_DEPTH, the top's
output stage and the grants on their way), and at each dep_sent marks the
entry of the oldest as transferred, which starts its pace (section 2.6).
Returned credit is added to the count one cycle after the selector's
input register, so that each bank's debit can be formed a cycle ahead. The
credit count and its limits are given in the Lenzburg-SHP Shaper
Interface, section 4. Jumps, the pace limit and the scrub guard are
described in section 2.4, and the outstanding tables and releases in
section 2.6.

The departure queue has DEP_QUEUE_DEPTH entries. It registers its pop
input before it moves, and withdraws its head for the cycle after each
transfer so that the head is not taken twice, so it passes on at most one
departure every 2 cycles. The selector registers its rst_n port once
inside, like its other inputs.

The ports of shp_selector are listed below. Per-bank buses are packed with
bank b at [W*b +: W] for a field of width W, so bank b of cand_finish is
at [40*b +: 40].

=====================================  ===  ======  =============================================
Port                                   Dir  Width   Function
=====================================  ===  ======  =============================================
clk, rst_n, scan_en, scan_mode         in   1       clock, synchronous reset, test controls
scan_in, scan_out                      in,  8       scan chains
                                       out
cand_valid, cand_seq, cand_last,       in   4       one bit for each bank
cand_more, elig, pending, rq_done,
shape_valid, shape_below, scrub_wrap,
init_done
cand_tunnel, rq_done_tunnel            in   4 x 10  local indices
cand_finish, shape_start               in   4 x 40  tags
cand_length                            in   4 x 16  head lengths
grant_valid                            out  4       one grant bit for each bank
vt                                     out  40      virtual time
dep_valid, dep_data                    out  1, 12   departure queue head, {index[9:0], bank[1:0]}
dep_ready                              in   1       pop of the departure queue head
dep_sent                               in   1       a departure was transferred at the top's
                                                    departure port
release_valid                          out  4       one release bit for each bank
release_tunnel                         out  4 x 10  local index of the released departure
credit_in                              in   16      registered copy of egr_credit
stat_credit                            out  24      credit count
stat_departure                         out  1       one pulse for each grant
=====================================  ===  ======  =============================================


6 Top
=====

The top contains the units in the table below.

=====================  =======================================================
Module                 Function
=====================  =======================================================
shp_qm_if              input registers and skid buffers for activation and
                       requeue, output stage for departures
shp_crossbar           steers events by tunnel[1:0] into the four event queues
shp_event_queue        four instances, EVQ_DEPTH entries, three write ports
                       (requeue, activation, register), sends to its bank on
                       credits
shp_reg_frontend       register port on reg_clk
shp_reg_block          crossing, global registers, per-tunnel events, bank
                       responses
shp_reset_ctrl         reset synchronizers, scan bypass and distribution
shp_sync_2ff           two-flop synchronizer wrapper
shp_clock_gate         clock gate wrapper
=====================  =======================================================

Each top input except dep_ready is registered by a flop near its pin
before any logic, and each top output is driven by a flop. act_ready and
rq_ready are flops, so two transfers can already be under way when one
falls, and each input has a skid buffer of 3 entries behind its pin
register. This keeps ready high at one transfer a cycle. The activation,
the requeue and a register event can all reach one event queue in one
cycle, and are written in the order requeue, activation, register. The
bank's intake buffer covers the credit round trip.

The candidate, grant and vt paths between the banks and the selector are
flop to flop, with no top register between them, and so are the release
paths from the selector to the banks. The pending input of the selector
for each bank is the OR of that bank's pending, the activation flag of its
event queue and the activation flag of the queue-manager interface. An
event queue raises its flag while it holds an activation and for 3 cycles
after it sends one, which covers the bank's delay in raising pending. The
queue-manager interface raises its flag while an activation is in its pin
register or skid buffer. This OR is the only gate between a bank port and
a selector input register.

The departure queue head feeds a two-entry output stage in the top, whose
head register drives dep_valid and dep_data and holds them until dep_ready
is seen high. dep_ready goes straight into that stage and drives only the
load select of the head register, to keep within its input budget. The
head register stays empty for the cycle after each transfer and refills
from the spare entry or the queue in the next, so a departure leaves at
most every 2 cycles even after a stall has filled both entries. The
stage takes a departure from the queue only while its spare entry will be
empty. The stage registers each transfer at the port (dep_valid and
dep_ready both 1) and drives dep_sent to the selector from that flop.

The register port front end runs on reg_clk and crosses to the core with a
level handshake through two-flop synchronizers. Address, data and direction
are held stable while the request is up, and the core copies them when it
takes the request. Per-tunnel accesses travel to the owning bank as
register events through its event queue, and read data returns on the
bank's response port. Each bank's answer is taken into a register of its
own before the read data register, which adds one clk cycle to every
per-tunnel access. The departure counter is kept as two 16-bit halves with
a registered carry, and a read of DEPARTURES waits while a carry is
pending.


7 Memories
==========

The design uses two macro types from the kit, listed below.

===================  ============  ======================  ============  ====  ===================
Macro                Words x bits  Ports                   Size (um)     Used  Wrapper
===================  ============  ======================  ============  ====  ===================
fakeram_256x128      256 x 128     one read or write,      16.72 x 84.0  16    shp_sram_sp_256x128
                                   no write mask
fakeregfile_128x64   128 x 64      one read and one        8.36 x 33.6   32    shp_sram_tp_128x64
                                   write, bit write mask
===================  ============  ======================  ============  ====  ===================

Both macros have all signal pins on one long side, on M4, and obstruct M1
to M4. The two-port wrapper drives both macro clocks from clk and turns a
lane write into the bit mask.

The project simulates both macros with models of its own, written from
their Liberty views. The kit's models OR the write data into the old word,
and the kit's 128x64 model has single-port pins where its LEF and Liberty
views have separate read and write ports. The models behave as listed
below.

====================================  ======================  ======================
Case                                  fakeram_256x128         fakeregfile_128x64
====================================  ======================  ======================
write                                 replaces the word       replaces the bits
                                                              under the mask
read                                  data after the edge     data after the edge
                                      that samples it         that samples it
read and write of one word            old word                old word
in one cycle
cycle without a read                  output unknown          output unknown
====================================  ======================  ======================

A head read that meets a head write of the same bucket would therefore
return the old head. The bank never issues such a read, because a bucket
whose head is being written is claimed (section 3.8). The kit gives the macros'
Liberty at the typical corner only, so macro timing at the slow and fast
corners is an estimate.


8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The design has two clocks, asynchronous to each other, as listed below.

=======  =======  ========  ========  ===========================================
Clock    Port     func      shift     Logic
=======  =======  ========  ========  ===========================================
clk      clk      0.833 ns  10 ns     everything except the register front end
reg_clk  reg_clk  5.0 ns    10 ns     register port front end in the top
=======  =======  ========  ========  ===========================================

Two modes are timed. In func, scan_en and scan_mode are 0. In shift, both
are 1 and both clocks run at 100 MHz. The uncertainty is 25 ps for setup
and 8 ps for hold in both modes, with 5% OCV on cells and nets. Timing is
closed at the corners below.

======  =======  ===========  ========================================
Corner  Supply   Temperature  Use
======  =======  ===========  ========================================
SS      0.63 V   100 C        setup and hold
FF      0.77 V   0 C          hold
TT      0.70 V   25 C         power and static IR drop
======  =======  ===========  ========================================

Only two-flop synchronizers (shp_sync_2ff) cross between clk and reg_clk.
Data that crosses is held stable while its level handshake is up and is
copied by the receiver after its synchronized edge.

8.2 Resets
----------

Each clock has its own active-low reset, rst_n and reg_rst_n, asynchronous
at the pin. ASAP7 scan flops have no asynchronous reset, so flops have a
synchronous reset or none. Each reset passes a two-flop synchronizer in
the top. The core reset then passes a registered distribution with one
chain for each bank, one for the top's own core logic and one for the
selector, so that layout can place the last stage beside its partition.
The bank and top chains have two stages. The selector registers its rst_n
port once inside, so its chain has one stage. The top's core logic, the
selector's logic and the banks' rst_n ports therefore leave reset in the
same cycle, four clk cycles after the pin. Each unit of a bank registers
its rst_n once more (section 3.6) and leaves reset one cycle later, and all
four banks alike. The partitions' rst_n ports are synchronous. In
scan_mode every reset output of the top follows its pin directly, past the
synchronizer and the distribution. The bypass is placed behind the last
stage of each chain, so that in func mode a reset pin reaches only the
first flop of its synchronizer.

A core reset alone clears all scheduling state, V, the credit count and the
counters, and starts the reset sweep (section 3.6). A register port reset
alone clears only the front end. The register crossing survives a reset of
either side alone. If the synchronized request falls before the core has
acknowledged, the core completes or drains that access without raising
acknowledge and returns to idle before it takes another. The minimum reset
lengths and the outcome of an access after each reset are given in the
Lenzburg-SHP Shaper Interface, section 7.


9 Test and cells
================

Full scan uses SDFH flops, which have only a QN output, so each stage of a
chain inverts. A chain holds at most 1,024 flops and stays within one clock
domain. Each partition brings its chains to its own scan ports, and the top
connects them to its scan ports. The RTL ties all scan_out bits low, and
the chains are stitched in layout. The stitch drives each scan_out bit with
the AND of its chain's last flop and scan_en, so every scan_out bit is 0 in
func mode. The 61 chains are listed below.

=============  ======  =======  ===========================  ============
Level          Chains  Clock    Top-level scan_in, scan_out  Count at top
=============  ======  =======  ===========================  ============
shp_bank b     12      clk      [12*b + i], i = 0 to 11      48
shp_selector   8       clk      [48 + i], i = 0 to 7         8
shp_top        4       clk      [56] to [59]                 4
shp_top        1       reg_clk  [60]                         1
=============  ======  =======  ===========================  ============

The pipelined bank synthesized to 9,889 flops, so it has twelve chains.
The selector of release 1.0 had 5,092 flops in six chains. The fast grant
and the held pair of section 2.4 take it to about 7,200 flops, more than
seven chains hold, so it has eight.

Clock gates are ICGx1_ASAP7_75t_R cells behind the wrapper shp_clock_gate,
with the test enable on scan_en. They are used on wide register groups
that load with an enable (queue storage, candidate and lookahead entries,
tag pipeline data, the outstanding tables and the register block).
Synthesis may use RVT, LVT and SLVT cells, with SLVT at most 25% of the
cells.


10 Floorplan
============

10.1 Sizes
----------

The floorplan solves each partition's outline from its synthesized cell
area and macro area at the starting utilization, 62% for the bank and 68%
for the selector. Utilization is the cell and macro area over the
outline's area. The macro area of a bank is listed below.

=================================  ========
Macros of one bank                 um2
=================================  ========
4 fakeram_256x128 (1,404.5 each)   5,617.9
8 fakeregfile_128x64 (280.9 each)  2,247.2
total                              7,865.1
=================================  ========

The bank's core is the area that its macros block plus its standard-cell
area at 62%. The cells are counted with every flop as its scan twin,
because the scan swap follows the floorplan. The blocked area is that of
the two table pairs and the two rows of head pairs, each with its pin
channel, halos and the gaps between them (section 10.3). The die is two
bank widths and the spine wide, and two bank heights and one channel
high, so the bank's width W and height H follow from

    2 W + 76.0 = 1.3 (2 H + 11.88),   W H = core area of a bank.

The width is then rounded up to 1.08 um (20 sites) and the height to the
nearest pair of rows that keeps the area, so that a mirrored bank keeps
its rail order. The selector's die is 3.60 um narrower than the spine,
which leaves a gap of 1.80 um on each side (section 10.2), so its core
width is fixed at 71.28 um, and its height holds its cells at the
level's setting, 68% up to release 1.2, 69.5% in release 1.3, 70% in
release 1.4 and 68% from release 1.5. Every
level keeps a margin of two rows (0.54 um) between core and die.

The outlines of main are those of run r13, `make signoff` of commit
75d2339 from a clean checkout, and run r15, the release run of release
1.2 (commit 79ef4ea), keeps them: it rebuilt the partitions' final DEFs
of r13 byte for byte and lays out the top in the same die with its new
clock tree (12,118 placed cells against 11,470). Run r14b, the release run of release 1.1
(commit ba7c81d), rebuilt r13's final DEFs byte for byte, as run r14 did
before it, so the figures of r13's layout are those of release 1.1. Release
1.0 was laid out in run r10 (commit 1710840), and run r11, the sign-off
run of release 1.0 (commit 6041680), rebuilt r10's final DEFs byte for
byte, so the figures of r10 in this section are those of release 1.0.
Both are listed below. The cell area at floorplan of r13 is the outline
script's count in that run's floorplan log.

Release 1.3 (commit 50db6bb, release run r21, whose final DEFs equal
those of r19) keeps the bank's and the top's
dies. The pace's line track brought the selector to 4,830.6 um2 of cells
at floorplan, which at 68% would take a die of 7,307 um2 against the
selector's limit of 7,200 um2, so its cells are placed at 69.5% of the
core. The floorplan check then reads a starting utilization of 70.9%
against the plan's 68% within 2 points, which is listed as a miss.

Release 1.4 (sign-off run r22) is laid out again at every level. Its
synthesized selector brings 4,904.4 um2 of cells to the floorplan, which
at 69.5% would take a die of 7,229 um2, so its cells are placed at 70% of
the core, and the floorplan check reads a starting utilization of 71.6%.
The bank's cells at 62% with head pin channels of 8 um would take a die
of 26,706 um2 against its 26,700 um2, and with channels of 7.8 um its core
is one row pair lower. The top's die grows by that pair on each side of
the channel.

Release 1.5 (run r24) is laid out again at every level. The selector's
limit is now 7,400 um2, so its 4,904.4 um2 of cells are placed at the
plan's 68% (core 71.28 x 100.98 um, die 7,385 um2), and the floorplan
check reads a starting utilization of 69.6%. The drain swap brings the
bank to 8,793.5 um2 of cells at floorplan, which with head pin channels
of 7.8 um needs 286.2 row pairs of core and a die of 26,706 um2; with
channels of 7.2 um it needs 285.2 and keeps the die of release 1.4. The
top's die is unchanged.

============  ======  ===============  ===============  ===============  =========
Level         Run     Cells at         Core (um)        Die (um)         Die area
                      floorplan (um2)                                    (um2)
============  ======  ===============  ===============  ===============  =========
shp_bank      r24     8,793.5          170.64 x 153.90  171.72 x 154.98  26,613
shp_selector  r24     4,904.4          71.28 x 100.98   72.36 x 102.06   7,385
shp_top       r24     1,639.9          419.47 x 321.84  420.55 x 322.92  135,805
shp_bank      r22     8,741.4          170.64 x 153.90  171.72 x 154.98  26,613
shp_selector  r22     4,904.4          71.28 x 98.28    72.36 x 99.36    7,190
shp_top       r22     1,639.9          419.47 x 321.84  420.55 x 322.92  135,805
shp_bank      r19     8,677.0          170.64 x 153.36  171.72 x 154.44  26,520
shp_selector  r19     4,830.6          71.28 x 97.74    72.36 x 98.82    7,151
shp_bank      r13     8,646.1          170.64 x 153.36  171.72 x 154.44  26,520
shp_selector  r13     4,708.3          71.28 x 97.20    72.36 x 98.28    7,112
shp_top       r13     1,640.7          419.47 x 320.76  420.55 x 321.84  135,350
shp_bank      r10     8,103.0          167.40 x 151.20  168.48 x 152.28  25,656
shp_selector  r10     2,890.3          71.28 x 59.40    72.36 x 60.48    4,376
shp_top       r10     1,628.0          412.99 x 316.44  414.07 x 317.52  131,476
============  ======  ===============  ===============  ===============  =========

The r13 selector holds its 4,708.3 um2 of cells at 68% in 6,924 um2,
which at the fixed core width of 71.28 um takes 360 rows of 0.27 um
(97.20 um, 6,928 um2, 68.0%). The row cutter then removes the eight top
rows, under the half-density band of the north edge (section 10.4),
because it takes that band for a hard blockage. The selector therefore
places its cells in 352 rows (95.04 um, 6,774 um2), and the floorplan
check reads 69.5% against 68% within 2 points. It stands, like release
1.0's, with its top edge about 2 um below the channel, and reaches
35.7 um further south in the spine, which still holds it. Against release
1.0 the bank's cells grow by 6.7% and its die by 3.4%, and the top's die
by 2.9% with the banks. The outline goals of the specification's limits
were derived again from these areas (bank 26,700 um2, selector 7,200 um2,
top 136,000 um2), and run r13 meets them.

In run r13 the rows of the bank outside its macros hold 14,041 um2, so
its cells fill 61.6% of them, and the macros and their channels block the
other 12,128 um2 of the core (r10: 12,218 um2 and 61.9%). The selector's
cells filled 68.3% of its core in r10. The die is 1.307:1 east-west in
r13 (r10: 1.304:1). At the end of the flow of r13 the standard cells,
taps and fill aside, fill 68.6% of the bank's rows and 78.6% of the
selector's, after tree, repair and hold buffers. In r10 the cells and
macros filled 66.7% of the bank's core and 75.7% of the selector's, a
measure that was not read again on r13. The bank's two
outer edges add up to 324.0 um in r13 (r10: 318.6 um), less than the
336 um that four table macros would need to face the logic from the outer
edges alone (section 10.3).

10.2 Arrangement
----------------

The arrangement follows the commit loop. Every candidate goes from a bank
to the selector and every grant comes back, so the four banks' interface
corners meet at the selector, and vt fans out from the selector to all
four. The events come from the queue manager on the west edge through the
crossbar and event queues, which stand at the junction of the channel and
the spine, where all four banks' event pins are near. The four banks sit
in the quadrants, each turned so that its interface corner lies nearest
the die center. The placement of every partition in the final DEF of run
r13 is given below, with the die origin at its south-west corner and
release 1.0's origins (run r10) beside it.

==========  ==========  ===========  =================  =================
Instance    Place       Orientation  Origin, r13 (um)   Origin, r10 (um)
==========  ==========  ===========  =================  =================
u_bank0     north-west  R0           0.576, 166.848     0.576, 164.688
u_bank1     north-east  MY           248.256, 166.848   245.016, 164.688
u_bank2     south-west  MX           0.576, 0.576       0.576, 0.576
u_bank3     south-east  R180         248.256, 0.576     245.016, 0.576
u_selector  spine       R0           174.096, 54.720    170.880, 90.384
==========  ==========  ===========  =================  =================

A vertical spine of top-level logic, 75.96 um wide (x = 172.296 to
248.256 um in r13), runs north to south between the bank columns. From
north to south it holds the register port front end, with its pins on the
north edge, the keep-out, the crossbar and event queues at the junction
with the channel, and the selector south of the center. A horizontal
channel of 11.83 um (y = 155.016 to 166.848 um in r13) separates the
north and south banks on each side of the spine and carries the
queue-manager ports from the west edge and the egress credit from the
east edge to the spine. No plain channel between partitions is wider than
12 um.

The selector's top edge stands 2.0 um below the channel, so that its west
and east pins face the south banks' candidate pins across gaps of 1.80 um
(r10: 1.82 and 1.78 um). These gaps hold no cells, so the nets between
the south banks and the selector (274 in r13, each joining one bank pin
to one selector pin) are kept free of buffers and are timed on the
partitions' views. The north banks reach the selector's north edge
through the junction. Because the keep-out takes the center, the selector
lies nearer the south banks, and the longer wires to the north banks must
still fit the top wiring share of section 10.5.

The keep-out for the chip's process-voltage monitor is 30 x 30 um,
centered 35 um north of the die center. In run r13 it spans x = 195.276
to 225.276 um and y = 180.920 to 210.920 um (r10: x = 192.036 to 222.036
um and y = 178.760 to 208.760 um). The floorplan puts a placement
blockage and an obstruction on each of M1 to M7 over it, and the top's
rows under it are split. A ring of 3 um around it, the first 8 um of the
spine at each mouth of the channel and the channel's ends beside the
spine are covered by blockages with density limits of 30%, 40% and 20%,
to avoid global route overflow there. The row cutter splits the rows
under every blockage that is not soft, so in r13 these areas hold no
cells at all (record of run r13, section 3). In
r13 no cell and no shape on M1 to M7 lies in the keep-out, and the final
DEF keeps both the placement blockage and the obstruction on M1 to M7.

The floorplan of the top is drawn below from the final layout of run r13.

.. figure:: ../runs/pictures/r13/shp_top_floorplan.png
   :width: 640

   Floorplan of the top: banks, selector, memories, spine and keep-out (run r13)

10.3 Macros in the bank
-----------------------

Each fakeram_256x128 has its pins on one 84 um side, and each
fakeregfile_128x64 on one 33.6 um side. The macros stand along the bank's
two outer edges, north and west in the bank's own frame (u_bank0), so
that the logic between them keeps the inner corner. The four table macros
stand in two facing pairs, an MY and an R0 macro side by side with a pin
channel of 10 um between them that opens toward the logic, since two
tables alone would fill the outer edges. A pair is 43.4 um wide and 84 um
deep. The two pairs stand along the north edge, and M5 and M6 cross over
them. Each wheel's two head macros form one facing pair with a 7.8 um
pin channel (8 um up to release 1.3) and stand next to that wheel's bitmap: the pairs of wheels 0 and
1 along the north edge east of the tables, and those of wheels 2 and 3
along the west edge below the first table pair. Every macro has a halo of
2 um. In run r12 the east macro of wheel 3's pair, g_head[7], is turned
MY as well, so that its pins face the logic east of it instead of its
partner. The cells for its pins stood east of it, and some 120 of their
nets crossed it on M6, where global route overflowed. From r12 on, the
core's M5 straps are kept out of the macro channels, which hold no rows,
and each head macro's constant write-data pins share one tie cell.
The positions in the final DEF of run r13 are listed below, in the bank's
own frame. Every row stands 2.16 um further north than in release 1.0
(run r10), with the taller bank, and g_head[7] stands at x = 45.614 um
there, turned R0.

==========================  ===========  ===========  ==================
Instances                   Master       Orientation  Origin (um)
==========================  ===========  ===========  ==================
g_table[0], g_table[1]      256x128      MY, R0       0.552, 27.248;
                                                      y = 69.888
g_table[2], g_table[3]      256x128      MY, R0       47.986, 74.700;
                                                      y = 69.888
g_head[0] to g_head[3]      128x64       MY, R0,      95.420, 111.780,
                                         MY, R0       124.170, 140.512;
                                                      y = 120.288
g_head[4] to g_head[7]      128x64       MY, R0,      0.558, 16.912,
                                         MY, MY       29.272, 45.632;
                                                      y = 32.304
==========================  ===========  ===========  ==================

The read data of all four tables meet in one multiplexer below the second
table pair. The floorplan can hold cells to a lower density in a band
there, so that the multiplexer spreads out instead of crowding the
routing, but the band is off in runs r10 and r13, and the bank's final
DEF holds no placement blockage. M5 is blocked over each head macro's pin column, so
that every pin is reached along M4 from outside the macro.

10.4 Pins and layers
--------------------

A bank has 294 signal ports and the selector 672, counted in the final
DEFs of run r13 (release 1.0: 280 and 611). The pins stand on the tracks
of M4 on vertical edges and M5 on horizontal ones, which lie 0.048 um
apart, in the order that keeps the wires between two rows of pins from
crossing. Each row is given a span of its edge and is centered in it,
with the same number of tracks between neighbouring pins, at most four
(0.192 um) and otherwise as many as the span allows. The rows of the bank
and of the selector's west and east edges are given exactly four tracks a
pin, so that each bank pin faces its selector pin. The pin rows in the
final DEFs of run r13 are listed below, each with its first and last pin
measured from the low end of its edge in the level's own frame, and with
release 1.0's pin count (run r10).

============  =====  =====  ====  ====  ==================  ======  ==========================================
Level         Edge   Layer  Pins  Pins  First to last       Pitch   Ports
                            r13   1.0   pin (um)            (um)
============  =====  =====  ====  ====  ==================  ======  ==========================================
shp_bank      east   M4     139   125   3.132 to 29.628     0.192   candidate, grant, release (to the selector)
shp_bank      south  M5     155   155   141.084 to 170.652  0.192   events, responses, statistics, vt, clock,
                                                                    reset, scan
shp_selector  north  M5     139   125   4.044 to 23.916     0.144   u_bank0's candidate, grant and release
shp_selector  north  M5     96    95    27.084 to 45.324    0.192   vt, departure, credit, statistics
shp_selector  north  M5     139   125   48.444 to 68.316    0.144   u_bank1's candidate, grant and release
shp_selector  west   M4     139   125   70.716 to 97.212    0.192   u_bank2's candidate, grant and release
shp_selector  east   M4     139   125   70.716 to 97.212    0.192   u_bank3's candidate, grant and release
shp_selector  south  M5     20    16    34.380 to 38.028    0.192   clock, reset, scan
shp_top       west   M4     86    86    156.876 to 165.036  0.096   act\_*, rq\_*, dep\_* (in the channel)
shp_top       east   M4     16    16    159.516 to 162.396  0.192   egr_credit (in the channel)
shp_top       north  M5     85    85    202.236 to 218.364  0.192   reg\_*, reg_clk, reg_rst_n
shp_top       south  M5     126   122   198.300 to 222.300  0.192   clk, rst_n, scan\_*
============  =====  =====  ====  ====  ==================  ======  ==========================================

The 374 pins of the selector's north edge do not fit at 0.192 um. Its
middle row keeps four tracks a pin, so that global route does not
overflow where it meets the bank groups, and the two bank groups take
three (0.144 um). In release 1.0 the middle row took three tracks and the
bank groups four. The top's queue-manager row fits the channel only at
two tracks (0.096 um). Cells are held to half density in the eight rows
under the selector's north edge, so that the bank groups' wires, which
run along the edge past the middle row, keep their tracks (record of run
r13, section 3). In r13 the row cutter removes those rows altogether
(section 10.1).

Partitions route signals on M2 to M6, with the clock on M4 to M6, and
have their power pins on M6. The top routes signals on M2 to M7 and
carries power on M8 and M9. M1 holds only the cells' own shapes. The
routed wire on each layer in run r13 is given below in mm, from the wire
lengths of the sign-off report, with release 1.0's total (run r10, final
DEF) beside it.

============  =====  =====  =====  =====  =====  =====  =====  =========
Level         M2     M3     M4     M5     M6     M7     Total  Total 1.0
============  =====  =====  =====  =====  =====  =====  =====  =========
shp_bank      75.0   152.5  118.1  114.5  79.7   0      539.8  558.5
shp_selector  29.1   58.4   40.9   35.7   21.6   0      185.7  92.5
shp_top       22.1   30.2   38.5   23.7   23.4   22.7   160.6  150.2
============  =====  =====  =====  =====  =====  =====  =====  =========

10.5 Port budgets
-----------------

Each partition port is driven by, or drives, a flop inside the partition,
with at most a buffer between, and no combinational path crosses a
partition edge. The 833 ps period is shared between the levels as shown
below. Budgets count from the mean clock arrival at the registers.

=====================================  =====  =========
Share                                  Part   ps
=====================================  =====  =========
launching partition, flop to port      20%    166.6
top wiring, port to port               50%    416.5
capturing partition, port to flop      20%    166.6
kept back for uncertainty, OCV, skew   10%    83.3
=====================================  =====  =========

A partition's constraints therefore set an input or output delay of
641.4 ps on each port (833 ps less the 25 ps setup uncertainty and the
166.6 ps share), which leaves the partition's path its share. In
shift mode the same shares of the 10 ns period give 7,975 ps. scan_en and
scan_mode are constant in each mode and are not timed.

Every partition output is held for 25 ps after the mean clock arrival,
and every partition input counts on that, so its minimum input delay is
25 ps. The banks and the selector face each other across gaps of under
2 um that hold no cells, so the top cannot add hold delay to the wires
between them, and a flop's clock-to-output at the fast corner alone is
longer than 25 ps. Inputs that the top drives are held to the same by the
top's own timing against the partitions' views, and hold across the levels
is also judged in the flat timing.

In func mode scan_in is held steady by the tester and passed on from the
top's scan ports, whose budget is 100 ps, across the top's wiring share,
so it arrives at most 100 + 416.5 = 516.5 ps after the mean arrival. In
shift mode the same shares of the 10 ns period give 10,000 - 25 - 2,000 =
7,975 ps on every port. Inputs are budgeted with a BUFx4_ASAP7_75t_R
driver and outputs with a 10 fF load. The last column of each table gives
the largest wire capacitance of the top's nets on the group's ports in the
sign-off extraction of run r13 at the slow corner, pin capacitance
excluded, over the four banks. The bank's port groups are listed below,
with delays in ps.

=================  ========================================  ===  =====  =====  ====  =========  =====
Group              Ports                                     Dir  Max    Max    Min   Driver or  Top
                                                                  func   shift        load       wire,
                                                                                                 fF
=================  ========================================  ===  =====  =====  ====  =========  =====
events in          ev_valid, ev_data[47:0]                   in   641.4  7,975  25    BUFx4      9.4
grant and time in  grant_valid, vt[39:0], release_valid,     in   641.4  7,975  25    BUFx4      15.8
                   release_tunnel[9:0]
reset              rst_n                                     in   641.4  7,975  25    BUFx4      8.9
scan in            scan_in[11:0]                             in   516.5  7,975  25    BUFx4      15.7
candidate out      cand_valid, cand_seq, cand_last,          out  641.4  7,975  -25   10 fF      11.3
                   cand_more,
                   cand_tunnel[9:0], cand_finish[39:0],
                   cand_length[15:0],
                   elig, pending, rq_done,
                   rq_done_tunnel[9:0], shape_valid,
                   shape_start[39:0], shape_below,
                   scrub_wrap, init_done
responses out      ev_credit, rsp_valid, rsp_data[31:0]      out  641.4  7,975  -25   10 fF      11.4
statistics out     stat_drop_act_busy, stat_drop_rq_idle,    out  641.4  7,975  -25   10 fF      12.6
                   stat_weight_refused,
                   stat_requeue_timeout
scan out           scan_out[11:0]                            out  641.4  7,975  -25   10 fF      24.0
=================  ========================================  ===  =====  =====  ====  =========  =====

The selector's port groups are listed below in the same way. Each
candidate field holds one slice for each bank, bank b in slice b.

=================  ========================================  ===  =====  =====  ====  =========  =====
Group              Ports                                     Dir  Max    Max    Min   Driver or  Top
                                                                  func   shift        load       wire,
                                                                                                 fF
=================  ========================================  ===  =====  =====  ====  =========  =====
candidates in      cand_valid[3:0], cand_seq[3:0],           in   641.4  7,975  25    BUFx4      11.3
                   cand_last[3:0], cand_more[3:0],
                   cand_tunnel[39:0],
                   cand_finish[159:0],
                   cand_length[63:0], elig[3:0],
                   pending[3:0], rq_done[3:0],
                   rq_done_tunnel[39:0], shape_valid[3:0],
                   shape_start[159:0], shape_below[3:0],
                   scrub_wrap[3:0], init_done[3:0]
ready, credit in   dep_ready, dep_sent, credit_in[15:0]      in   641.4  7,975  25    BUFx4      17.8
reset              rst_n                                     in   641.4  7,975  25    BUFx4      0.3
scan in            scan_in[7:0]                              in   516.5  7,975  25    BUFx4      0.3
grant, time out    grant_valid[3:0], vt[39:0],               out  641.4  7,975  -25   10 fF      15.8
                   release_valid[3:0], release_tunnel[39:0]
departure out      dep_valid, dep_data[11:0]                 out  641.4  7,975  -25   10 fF      5.3
statistics out     stat_credit[23:0], stat_departure         out  641.4  7,975  -25   10 fF      4.2
scan out           scan_out[7:0]                             out  641.4  7,975  -25   10 fF      8.7
=================  ========================================  ===  =====  =====  ====  =========  =====

clk is each partition's clock, and scan_en and scan_mode are constant in
each mode, so they have no budget. The partitions' sign-off configurations
hold their constraints to the same figures.

The wires of vt, which run from the selector to all four banks, and of
the banks' scan_out, which run to the top's scan ports, carry the most
(15.8 and 24.0 fF in r13), and the bank's candidate, response and
statistics outputs carry a little more than the 10 fF assumed. The
partition's own timing therefore understates those outputs' delay. vt is judged with its real load by the top's timing
against the partitions' views, and both by the flat timing.

A chip team times the block at its top level with the partitions'
timing views, or flat with every level's netlist and parasitics. A view's
clock pin carries the mean register latency of its partition at that
corner, and its port arcs hold the partition's path from that point, so
the budgets above are already inside the top's timing. They are needed
again only to retime one partition alone, from its netlist, parasitics
and hand-off constraints, which set exactly these delays with the
reference register resolved. A partition that is changed must meet them
again before its views replace the old ones.

The top-level ports have the external delays below. The rightmost column is
what is left inside the top for the path between the pin and its flop.

===================  ==================================  ========  ==============
Interface            Ports                               Delay     Left in the top
===================  ==================================  ========  ==============
queue manager        act_*, rq_*, dep_*                  330 ps    478 ps
egress credit        egr_credit                          420 ps    388 ps
register port        reg_*                               2.5 ns    2,475 ps
===================  ==================================  ========  ==============

10.6 Power
----------

The macro power for IR analysis is 6 mW for each fakeram_256x128 and 3 mW
for each fakeregfile_128x64 at 1.2 GHz. The 16 table macros and the 32
head macros therefore draw 96 mW each, 192 mW in all (48 mW a bank), which
is about 1.4 W/mm2 over the r13 die before any logic (1.5 W/mm2 over
release 1.0's).

The static IR-drop limit is 3% of the supply on each rail. The drops of the
two levels add, so the limit is shared with most of it in the top, whose
grid carries the whole current. IR drop is analysed at the typical corner,
and the millivolts below are at its 0.70 V supply.

==========  =====  ========
Level       Share  Drop
==========  =====  ========
shp_top     2.4%   16.8 mV
partition   0.6%   4.2 mV
total       3.0%   21.0 mV
==========  =====  ========

In run r13 each bank draws 135.0 mW, the selector 8.9 mW and the top's
own cells 1.7 mW, 550.7 mW in all, by the sign-off power analysis at the
typical corner on the bench's workload. In run r11 (release 1.0) a bank
drew 133.0 mW, the selector 4.7 mW and the block 538.5 mW. A bank thus
draws 193 mA on each rail through its 29 M6 pins of that net, 6.7 mA a
pin (r11: 190 mA through 28 pins).

The chip's bumps are assumed to stand on a 50 um grid centered on the die,
at every site at least half a pitch inside the die's edge. On the r13 die
(420.55 x 321.84 um), as on release 1.0's, that gives 8 columns and 6
rows, 48 pads of 16 um.
VDD and VSS alternate in a checkerboard, with VDD at the south-west site,
so each rail has 24 pads. Each pad lies over two M9 straps of its net, and
the top is fed at points every 2 um along those straps over the pad's
height (16 points a pad, 384 a rail), not through one point per bump. The
sign-off configuration of the top lists these points as its sources.

The analysis draws a partition's current at the middle of each M6 pin, and
the pins cross the partition's whole width. An M6 pin (0.288 um wide, 1.32
ohm/um) loses about 100 mV when its nearest M7 straps are 20 um from its
middle, which is what r07 read with M7 straps every 43.2 um. M7 may be at
most 0.544 um wide (0.74 ohm/um), so each pin must also reach M8 within a
few microns. The top's grid layers are listed below. Resistances are those
of the sign-off analysis: 0.38 ohm/sq on M6, 0.40 ohm/sq on M7 to M9, 8.2
ohm a cut on V6 and V7 and 6.3 ohm a cut on V8.

=====  ==========  ===========  =================  ======================================
Layer  Width (um)  Pair pitch   Where              Reason
=====  ==========  ===========  =================  ======================================
M5     0.12        5.4          spine, channels    the top's own rows
M6     0.288       5.4          spine, channels    the top's own rows
M7     0.544       1.28         over the banks     every tenth track, a strap of each net
                                                   within 0.64 um of any point of a pin
M7     0.544       10.8         over the selector  leaves the top's signals room there
M7     0.544       43.2         spine, channels    clear of the keep-out
M8     1.6         5.4          whole die          one pair for each pair of pins
M9     2.0         6.25         whole die          widest strap that the deck allows,
                                                   eight pairs a bump pitch
=====  ==========  ===========  =================  ======================================

Every crossing of an M6 pin and an M7 strap holds 28 V6 cuts at a pitch of
0.078 um (0.29 ohm), every crossing of M7 and M8 holds 147 V7 cuts (0.056
ohm), and every crossing of M8 and M9 holds 252 V8 cuts at a pitch of
0.114 um (0.025 ohm). The M9 offset puts a VDD and a VSS strap 1.56 um
either side of each bump column's center.

The drop at a bank is derived in two parts. From the middle of a pin to
M9, a pin sees two M7 straps of its net no more than 0.64 um away (0.42
ohm), then V6, M7 and V7, and the 28 pins of a bank share its current,
which gives about 4 mV. In M8 and M9 the current spreads from the pads
through about 1.3 ohm/sq on each rail (0.40 ohm/sq x 5.4 / 1.6 on M8 and
0.40 ohm/sq x 6.25 / 2.0 on M9). From a pad of 8 um radius to a load 35
um away that is (1.3 / 2 pi) ln(35 / 8), about 0.31 ohm, and the four or
five pads of a rail over a bank, helped by those around it, give about
0.06 ohm, or 11 mV at 190 mA. The top's drop at a bank is thus about
15 mV, within its 16.8 mV.

The figures below were measured by the sign-off analysis in run r08, on
the top laid out with this grid against the r07 partitions' views, and on
the bank laid out with its 2.7 um M5 pitch, and in runs r11 (release 1.0)
and r13 on the final layouts of every level.

============  ====  =======  ===============  ===============  ===============
Level         Rail  r07      r08              r11              r13
============  ====  =======  ===============  ===============  ===============
shp_top       VDD   16.96%   1.81% (12.7 mV)  1.81% (12.7 mV)  2.06% (14.4 mV)
shp_top       VSS   17.09%   2.17% (15.2 mV)  2.16% (15.1 mV)  1.87% (13.1 mV)
shp_bank      VDD   0.614%   0.459% (3.2 mV)  0.461% (3.2 mV)  0.396% (2.8 mV)
shp_bank      VSS   0.50%    0.350% (2.5 mV)  0.477% (3.3 mV)  0.433% (3.0 mV)
shp_selector  VDD                             0.261%           0.364% (2.5 mV)
shp_selector  VSS                             0.299%           0.413% (2.9 mV)
============  ====  =======  ===============  ===============  ===============

In r13 the drops of the top and a partition add up to at most 2.46%
(VDD, top and bank), within the 3%.

Inside a partition, rows end at every macro halo. At an M5 pitch of 5.4
um the rail of a row beside a head macro ran 4.4 um from the halo to its
first M5 strap, and a clock buffer at that end read 0.614% in r07, so the
bank's M5 pairs repeat every 2.7 um. The selector, at 0.30% in r07, keeps
its pitch of 5.4 um.

10.7 Clocking
-------------

The clock enters at the south edge of the spine and runs north up it to the
partitions and the top's flops. The register port clock enters at the north
edge and serves only the front end. The top's clock tree is balanced to
each partition's register latency from its timing view, not to its clock
pin, so that the flops of all levels see one clock. Inside a bank, the
memories' clock pins are taken off the clock net while the tree is built
and then joined to the nearest leaf that carries the clock ungated, so
that they are clocked with the bank's flops and never behind a clock
gate. vt fans out from the
selector to the four banks and is registered in each on arrival. The reset
distribution of section 8.2 is placed along the same path, with its last
stage beside each partition.

Each level's tree is built by the clock tree synthesis of the layout
flow from the kit's buffers and inverters and routed on M4 and above. The
partitions' trees use RVT cells. The top's tree uses LVT cells, whose
delay falls from the slow corner to the fast one in about the ratio of
the partitions' trees (0.55 against 0.57), so that registers placed
against each other at one corner stay so at the other. The top does not
balance its registers at the edges to one figure per partition. Each of
them is given, as skew built into the tree, the middle of its own window
against the partition registers behind the pins that it meets, read from
a table of port register latencies that comes with each partition view.
The partitions' clock pins stay where the tree balances them against
their views, which keeps the paths between partitions within the limit
below. A clock gate of the top that takes its enable across an edge is
copied where more than 8 registers at the edge stand behind it, sized
up, and delayed after the tree so that it and its registers lie in their
windows together.

A path that crosses a partition edge runs from a launching register on
one side to a capturing register on the other, and its data takes 90% of
the period, 749.7 ps, by the shares of section 10.5. The 10% kept back,
83.3 ps, must cover the rest of that path's setup check, which is shared
as below.

=======================================  ======
Part of the kept share                   ps
=======================================  ======
setup uncertainty                        25.0
5% late derate on the 749.7 ps           37.5
skew between launch and capture clocks   20.8
=======================================  ======

The limit is therefore 20.8 ps on the difference between the clock
arrival at the capturing register of a crossing path and that at its
launching register, taken in the chip's time, through the top's tree and
the partition's own tree. A capture clock that is earlier than the launch
clock takes setup margin, and one that is later takes hold margin, so the
limit holds in both senses. A clock gate that takes its enable across an
edge captures like a register. The limit binds only the two ends of a
crossing path. Registers that share no path, such as a port register of
u_bank0 and one of u_bank3, are not bound by it. The same figure is held
at the port registers of each level.

The figures of run r15 (release 1.2) at the slow and fast corners are
given below, from the project's port skew target on the final layouts,
with run r13's (release 1.1) beside them. Insertion delay is the mean
late arrival at the port registers from the level's own clock pin, with
its range, and spread is the largest difference between them.

============  ======  ================  ======  ================  ======
Level         Corner  Insertion delay   Spread  Insertion delay   Spread
                      r15 (ps)          r15     r13 (ps)          r13
                                        (ps)                      (ps)
============  ======  ================  ======  ================  ======
shp_bank      slow    272 (268 to 287)  19.1    272 (268 to 287)  19.1
shp_bank      fast    153 (150 to 162)  12.1    153 (150 to 162)  12.1
shp_selector  slow    273 (268 to 287)  19.5    273 (268 to 287)  19.5
shp_selector  fast    149 (144 to 158)  14.2    149 (144 to 158)  14.2
shp_top       slow    402 (393 to 440)  47.0    413 (397 to 418)  20.9
shp_top       fast    240 (237 to 253)  16.8    220 (215 to 223)  8.1
============  ======  ================  ======  ================  ======

The partitions' port registers meet the 20.8 ps. The top's own port
registers face the queue manager, whose budgets count from the mean
arrival, so no limit is derived for them. In r15 they spread over 47.0 ps
at the slow corner, since 32 of the 105 also meet a partition and take
the latency that their windows ask for.

Across the partition edges the flat timing lists every launching and
capturing pair of the paths through the partitions' data pins, with the
clock arrival at both ends, and the port skew target judges capture less
launch for each pair, late arrival against late and early against early,
at the slow and fast corners. The figures of release 1.2 (run r15) and
of release 1.1's layout (run r14c) are given below, against the limit
of 20.8 ps.

=======  ======================  ======================  ======================
Corner   Capture early / late,   Without the clock       Capture early / late,
         r15 (ps)                gates, r15 (ps)         r14c (ps)
=======  ======================  ======================  ======================
slow     27.3 / 21.1             23.0 / 21.1             95.1 / 55.7
fast     17.2 / 13.1             9.9 / 13.1              66.8 / 47.4
=======  ======================  ======================  ======================

On release 1.1's layout the top's registers that face the partitions
were clocked up to 56 ps earlier than the partitions' port registers,
and its clock gates of the statistics counters and responses 47 to 95
ps earlier than the bank registers that drive their enables, since its
tree balanced them to one latency per view. With the tree of release
1.2, 25 pairs remain over the limit at the slow corner, 21 of them from a
bank output into such a gate, and none at the fast one. The clock
arrivals at each edge in r15 are listed below in the chip's time: those
of the top's registers and gates at the edge, and those of the partition
registers at the other end (for the pairs between partitions, both
partitions').

==========  ===  ================  ================  ================  ================
Edge        Dir  Top, slow (ps)    Partition, slow   Top, fast (ps)    Partition, fast
                                   (ps)                                (ps)
==========  ===  ================  ================  ================  ================
u_bank0     in   420.1 to 443.0    412.1 to 432.6    243.0 to 256.5    239.4 to 255.6
u_bank0     out  392.3 to 424.9    409.1 to 421.1    230.5 to 249.5    239.8 to 248.6
u_bank1     in   412.4 to 433.8    412.1 to 430.6    240.5 to 258.0    239.4 to 257.7
u_bank1     out  392.9 to 436.2    407.8 to 419.1    230.5 to 256.2    239.4 to 249.3
u_bank2     in   420.1 to 441.9    410.7 to 432.2    243.0 to 255.9    239.4 to 255.2
u_bank2     out  391.8 to 440.8    410.0 to 420.8    230.1 to 258.8    239.8 to 248.3
u_bank3     in   411.6 to 432.6    407.6 to 430.3    240.3 to 258.1    239.4 to 257.4
u_bank3     out  391.8 to 435.3    407.5 to 418.8    230.1 to 256.2    240.0 to 249.0
u_selector  in   406.9 to 425.5    407.5 to 420.7    237.5 to 249.6    239.4 to 248.9
u_selector  out  414.9 to 439.7    407.6 to 426.8    241.8 to 253.8    239.4 to 253.5
==========  ===  ================  ================  ================  ================

In r15 the top's tree reaches the banks' clock pins at 145.9 to 146.6 ps
and the selector's at 175.7 ps at the slow corner (91.5 to 94.7 ps and
109.5 ps at the fast one).

The pooled spread over all registers at both ends of the crossing paths,
with each partition's registers taken from its clock pin at the top, is
reported beside it. In r15 it is 37.3 ps at the slow corner and 21.9 ps
at the fast one over 2,441 registers (r13: 65.9 and 51.8 ps; r11: 44.2
and 36.0 ps over 2,327). The arrivals at the slow corner in r13 are
listed below in the chip's time, read from the arrivals of the same
target.

==========================================  ======================
Registers or pins                           Late arrival (ps, SS)
==========================================  ======================
top's registers facing the partitions       397.3 to 439.2
bank port registers (four copies)           431.1 to 452.0
selector port registers                     443.7 to 463.2
top's tree at the banks' clock pins         168.5 to 170.2
top's tree at the selector's clock pin      204.9
==========================================  ======================

The top's own facing registers spread over 41.9 ps, and the partitions'
port registers over about 19 ps each. The top's tree reaches the
selector's clock pin about 35 ps after the banks', because the selector's
view carries a shorter latency. The sign-off's mean clock arrival at the
registers of a level at the slow corner is 258.0 ps in the bank, 254.0
ps in the selector and 388.0 ps at the top in r13 (r11: 271.3, 192.5 and
397.0 ps), and reg_clk reaches its 84 port registers within 5.7 ps (r11:
5.5 ps).

10.8 Scan chains in the layout
------------------------------

Scan flops are swapped in after the floorplan and each level's chains are
stitched after the first global placement. Each chain runs through
serpentine bands of 5.4 um in the order of the flops' positions, and the
two stages of a synchronizer stay together, first stage ahead, so that a
first stage never ends a chain. Each scan_in is buffered at its port, and
each scan_out is gated by scan_en (section 9). The chains of run r13, as
the scan shift check counted and shifted them on the final netlists, are
listed below with those of run r10 (release 1.0).

============  ===========  =======  ==================  ======================
Level         Chains       Clock    Flops a chain, r13  Flops a chain, r10
              r13 (r10)
============  ===========  =======  ==================  ======================
shp_bank      12 (12)      clk      896 or 897          824, and 825 in chains
                                                        5 and 11
shp_selector  8 (6)        clk      931 or 932          883
shp_top       4 (4)        clk      674                 669 to 670
shp_top       1 (1)        reg_clk  90                  90
============  ===========  =======  ==================  ======================

Every one of the 61 chains at the top's ports shifted without a wrong bit
in r13. The longest chain holds 932 flops in r13 and 883 in r10, so one
load at 100 MHz takes 9.32 us and 8.83 us.


11 Fixed names
==============

The names below are used by the sign-off limits and must not change.

==============================  ==================================================
Kind                            Names
==============================  ==================================================
levels                          shp_bank, shp_selector, shp_top
clocks                          clk, reg_clk
modes                           func, shift
top-level port prefixes         act\_, rq\_, dep\_, egr\_, reg\_, scan\_
testbench figures               departure_interval_cycles,
                                wide_departure_interval_cycles,
                                commit_loop_cycles, commit_loop_spread_cycles
==============================  ==================================================


12 Deviations of the releases
=============================

Release 1.0 is built from the RTL of commit 2dbcc57, which was written to
this specification before the paced advance of V (sections 2.4 to 2.8)
and the fixes of the Lenzburg-SHP Design Review, sections 5 to 7, were given. Its
scheduler advances V by the rule that it replaced: a jump waits for a
whole clean pass of the outstanding table and then 12 calm cycles, and
every outstanding departure bounds jumps with its F until its requeue
comes back. The rows below are the places where release 1.0 departs from
this specification, each with the bench run that shows it and that run's
figure at seed 1. A run that release 1.0 fails is listed as a miss of the
release. Two rows show no failing run: the E6 race can't be set up from
the ports, and the drain's head read was examined for a fault that an
earlier record named and found to meet its rule.

Release 1.1 (commit ba7c81d, release run r14b) builds the rules of
sections 2.4 to 2.8 as they now stand, with the pace lead of 459 byte
times. The last column says whether release 1.1 still shows each
deviation of release 1.0, and which figure says so. A bench figure there
was measured at seeds 1 to 4 on the RTL of commit 7207ef3 (run r12) or,
where the row names it, of commit 16a4e1b, whose selector differs only in
the pace lead. The last two rows concern release 1.1 alone. The W5 row
stays open, and the DR-02 row is closed by the bound of section 2.9. No
row shows an RTL change as a candidate for a functional ECO: where the
cycle model and the RTL parted in W5, the model departed from section
3.4 (record of run r16). Release 1.2 (commit 79ef4ea, release run r15)
keeps the RTL of release 1.1 and changes the top's layout alone, so its
deviations are those of release 1.1's column, with the DR-02 row closed.

.. list-table::
   :header-rows: 1
   :widths: 10 19 20 18 18 15

   * - Rule
     - Specification
     - Release 1.0
     - Shows when
     - Bench run and figure
     - Release 1.1
   * - R1, paced tunnels
     - Every bound of a jump stays valid as it ages, so a jump may follow
       a grant within a few cycles and a paced tunnel departs at 1/W of
       line rate (section 2.4).
     - A jump waits for a clean pass of the outstanding table and 12 calm
       cycles, and each returning requeue starts the wait again, so jumps
       come every 28 to 85 cycles.
     - Tunnels whose start tags lie ahead of V after each grant, so that
       each departure needs a jump, and whose rates add up to less than
       line rate.
     - r1_paced: tunnel 0xc80 departs 2 times in its 1,537-cycle rate
       window, where 12 are needed (16 owed less a tolerance of 4).
     - Not shown. The fast grant follows a grant by 3 cycles where 6 are
       needed, and the model gives 1.101 of 1/W (section 2.8, r1). In release 1.1
       r1_paced gave each tunnel at least 16 frames where
       12 are needed.
   * - E1, long round trip
     - A departure bounds jumps only until line rate since its transfer
       has passed its F; it is then released and V moves on no faster than
       line rate (section 2.6).
     - An outstanding departure bounds every jump with its F until its
       requeue comes back, however long the round trip.
     - A tunnel whose round trip to the queue manager exceeds its frame
       time, while the other tunnels need jumps.
     - e1_round_trip: tunnel 0xb18 departs 3 times in its 12,293-cycle
       rate window, where 13 are needed (16 owed less 3).
     - Not shown beyond the shortfall that section 2.1 states where every
       departure needs a jump. The model gives the others 0.728 to 0.874
       of 1/W in full E1 and 0.853 to 0.864 at 125 bytes (section 2.8,
       e1_full, e1_125). In release 1.1 e1_round_trip gave each
       tunnel at least 16 frames where 13 are needed, and e1_every_jump 13
       or 14 of 16 where 13 are needed.
   * - E2, departures held at the port
     - Only a released departure ages, and a departure is released no
       earlier than its transfer at the port (section 2.7).
     - A departure ages from its grant at each scrub visit and expires at
       the fifteenth, at most 15,360 cycles after its grant in an idle
       bank, even while the queue manager holds dep_ready low; V then
       jumps past its F and REQUEUE_TIMEOUT counts it.
     - dep_ready held low for more than about 15,000 cycles with granted
       departures waiting in the departure queue.
     - e2_dep_hold: 17,000 cycles into the hold V reads 50,000 where the
       held F of 4,001 is expected, and REQUEUE_TIMEOUT reads 2, 2, 1 and
       1 in the four banks.
     - Not shown. The rule is unchanged, and e2_dep_hold passes in release 1.1.
   * - Held departure's release
     - A held departure stops bounding jumps once line rate since its
       transfer has passed its F, or after RELEASE_SPAN (section 2.6).
     - V stays at the held F until the requeue comes back.
     - A requeue that takes longer than the time that line rate needs to
       carry V from the departure's V to its F, while another tunnel
       waits for a jump.
     - held_release: 3,000 cycles after the transfer 4 departures have
       left where 5 are due (cycle 4,868).
     - Not shown. V leaves the held F once its pace has passed it and
       moves on at line rate, in the model 2,484 and 2,716 cycles after
       the transfer (section 2.8, held). held_release passes in release 1.1.
   * - E6, requeue in the intake against an expiring visit
     - A scrub visit that would expire a departure waits while that
       tunnel's requeue is in the bank's intake (section 2.7).
     - The visit expires the departure when the scrub's guaranteed slot
       comes before the intake's head: REQUEUE_TIMEOUT counts it, its
       rq_done lets V pass its F, and the requeue behind it starts at the
       later of V and the stored F.
     - A requeue that reaches the intake in the cycles of the departure's
       fifteenth scrub visit, at least 15,360 cycles after its grant.
     - e6_intake_expiry passes (requeues 450 cycles or more before the
       earliest expiry, and a late requeue whose second rq_done meets no
       entry). The race itself can't be set up from the ports, so no run
       shows it.
     - Unchanged rule. No run can show it.
   * - Jump bound of a shaping candidate
     - shape_start is never later than the S of any tunnel in the shaping
       calendar (section 3.4), so that a tunnel becomes eligible at most
       one fine bucket late (section 2.3).
     - While the bank presents a shaping fine candidate, shape_start
       carries that candidate's S without a compare with the first
       occupied bucket of the shaping coarse wheel, and pending stays low,
       so V can jump past a tunnel that waits in that wheel. The overshoot
       is below one fine span (2^20 byte times). The passed tunnel keeps
       its share, since its next S is its stored F, but frames whose S
       lies in the overshoot become eligible at once and may depart ahead
       of it.
     - A tunnel is filed in the shaping coarse wheel beyond the fine span,
       V stays in the coarse bucket before it, and a later tunnel is
       filed in the shaping fine wheel with S in the first tunnel's coarse
       bucket or later and becomes the candidate.
     - Bank case bench, +test=directed +seed=1 +jump_bound: at cycle 522
       V jumps to 0x148000, past tunnel 74's S of 0x108000 (262,144 byte
       times), and tunnel 74 departs 28 cycles after the jump. The same
       case gives the one order miss of +test=shaping +seed=1 (cycle
       17,011), which the run counts but does not fail on.
     - Not shown. The cap and shape_below of section 3.4 keep every jump
       within one fine bucket. The bank case bench's +jump_bound runs
       pass in release 1.1.
   * - Drain head read in its granting cycle
     - Each wheel's head read port serves the candidate path, then the
       filing's classify step, then the drain, and a drain's read is
       taken only on the drained wheel (section 3.5).
     - No deviation. The RTL grants the drain's head read only when the
       drained wheel's own port is free. The sign-off mutant 96, which
       grants it whenever the port of the scheduling fine wheel is free,
       survives because the state in which the two differ (the drained
       wheel's port taken in the drain's first head cycle) is kept out by
       the drain's start guard and the bucket claims (section 3.8). This
       rests on that argument and on simulation monitors, not on a proof.
     - Not reached: monitors counted no drain start with the drained
       wheel's port taken, over about 128,000 drain starts in unit runs
       and 7,581 in the top bench's runs.
     - Bank case bench, +test=drains: drains of the shaping fine, shaping
       coarse and scheduling coarse wheels while V moves, passes; it fails
       on a bank whose scheduling coarse drain is removed. Mutant 96
       survives it.
     - No deviation, as in release 1.0.
   * - W5, every departure needs a jump
     - Each tunnel gets at least 1/W of line rate (section 2.1), except
       where every departure needs a jump, for which section 2.1 states a
       shortfall.
     - Falls under rows R1 and E1 above.
     - Tunnels whose start tags lie ahead of V after each grant, while a
       tunnel with a long round trip takes fast grants of its own.
     - Release 1.1: e1_every_jump passes with 13 of 16 frames where 13
       are needed, at every seed 1 to 16 (commit 79bd26a), and gives the
       others 0.867 to 0.869 of 1/W. The model, given the run's own start
       tags, gives 0.834, and 0.861 at 125 bytes and 0.849 in full E1
       (section 2.8). It gave 0.937, 0.906 and 0.908 before run r16 found
       it departing from section 3.4 at the first grant where it parted
       from the RTL.
     - Shown, as section 2.1 states it (Lenzburg-SHP Design Review, W5).
       The RTL follows this specification where it parted from the
       model, so no RTL change is proposed.
   * - DR-02 with frames shorter than the round trip
     - A tunnel requeued behind a slow tunnel's shaping bucket keeps its
       place by its tags (section 3.4), and V follows the pace track at
       line rate while departures are passed (section 2.4).
     - Not run on release 1.0.
     - The fast tunnel's frame time at 1/W is shorter than its round
       trip, so its departures are passed and V moves at line rate.
     - dr02_short_frames: the near tunnel takes 13 of the first 200
       departures at every seed 1 to 16 (commit 79bd26a). The earlier
       check allowed 8 to 12 from a transaction model with no pace track,
       which keeps V standing at every held F, the slowest advance the
       rules allow. Section 2.9 derives 8 to 31.
     - Not shown. Within the bound of section 2.9, which the run checks
       since run r16, so the run passes and is no longer listed.
