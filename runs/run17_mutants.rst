.. ============================================================================
.. run17_mutants.rst  Mutant survivors of the own benches settled
.. ============================================================================

==================================================
Run r17: mutant survivors of the own benches
==================================================

1 What was run
==============

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic for each level, and the release bars (85% and
70%) bind on the design's own bench alone. After run r13 each level's own
bench caught exactly its bar, 26 of 30, and 14 (bank, top) or 16
(selector) of 20, and seven survivors had not been analysed (record of run
r13, section 6). r17 answers every own-bench survivor with a bench case,
a reason from the RTL, or a note that it stays open.

The RTL is frozen and was not changed. Every run below is the sign-off
command's mutant check alone (`--only mutants`), with 4 jobs (3 for the
selector and top runs of r17a), under `nice -n 10`, beside a full
sign-off run on the same machine. The mutant draw is the tool's. Its
mutants.csv gives the same numbers and changes in every run below, and
the numbers name the same mutants as the record of run r13, section 6.
The three runs are listed below.

=======  ======================================  ===========================================
Run      Commit and configuration                What it gives
=======  ======================================  ===========================================
r17a     ba7c81d (release 1.1 lists), normal     figures before, with the extra benches, and
         mode                                    the own-bench shares from the tool's notes
r17b     f91cf11, copies of the configurations   own-bench figures after, and the survivors
         without the extra benches               that bind at a release
r17c     f91cf11, normal mode                    figures after, with the extra benches
=======  ======================================  ===========================================

The release mode itself could not be run for the mutants alone: `signoff
run signoff/shp_bank.toml --only mutants --release` stops with "SIGNOFF
ERROR: a release runs every check: drop --only", and a whole release run
needs the layouts, which this clone does not build. The own-bench share
that the tool notes in normal mode, and r17b, stand for it.

2 Figures before and after
==========================

The own-bench figures, which bind at a release, are listed below with the
bars, as mutants caught of 30 and of 20.

=============  ===============  ===============  ===============  ===============
Level          All, r17a        All, r17b        Control, r17a    Control, r17b
               (bar 26)                          (bar 14)
=============  ===============  ===============  ===============  ===============
shp_bank       26 (86.7%)       26 (86.7%)       14 (70%)         18 (90%)
shp_selector   26 (86.7%)       28 (93.3%)       16 (80%)         16 (80%)
shp_top        26 (86.7%)       27 (90%)         14 (70%)         16 (80%)
=============  ===============  ===============  ===============  ===============

The figures with the extra benches follow. The extra benches count for
the normal mode only, never at a release.

=============  ===============  ===============  ===============  ===============
Level          All, r17a        All, r17c        Control, r17a    Control, r17c
=============  ===============  ===============  ===============  ===============
shp_bank       28               28               17               18
shp_selector   29               29               18               18
shp_top        27               27               16               16
=============  ===============  ===============  ===============  ===============

Lines from the r17b reports:

::

    shp_bank      all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
                  control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    shp_selector  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                  control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    shp_top       all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                  control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

On their own benches the selector stands two above both bars, the bank
four above its control bar and the top two above its control bar. Over
all modules the bank stands at its bar of 26 and the top one above it,
short of the aim of two. The bank's four survivors there are open or
settled by a reason, and the top's three are a change of timing alone
(8) and two proved equivalents (9, 31).

3 New cases and lists
=====================

Three runs were added to the bench, each a combined run whose phases
return the bench and both resets to their power-on state, and each passes
on the design at seeds 1 to 4. A new script operation, FILL_RACE, raises a
weight write against activations of three tunnels and the credit for a
grant, each at its own delay from the start of the write.

==============  ================================================================  ==============================
Run             Content                                                           Kills (own bench)
==============  ================================================================  ==============================
bank_edges      requeues of bank 0 whose S lies 16 to 100 byte times after V at   bank 92, 101, 102, 109
                four phases of V modulo 128; idle tunnels of bank 0 whose F
                differs from V first in each bit pair of the scrub's compare,
                read back idle after two scrub passes; 40 weight writes raced
                against the tunnel's own requeue; three fast-grant pairs with
                the follower one bucket after the leader
race_phases     stale_picks; in each bank a tunnel with V = F + 2 read back       top 12, 93, 95 (and 105, which
                idle-stale; an activation behind a burst of seven requeues; 9     stale_picks caught before)
                weight writes to the tunnel linked behind the candidate, raced
                against three activations and the credit for two grants
passed_slots    in each bank, held departures in the first 8 or 14 slots of the   selector 12, 28
                outstanding table and a passed one in the next slot, with a
                tunnel of the next bank waiting 20,000 byte times ahead, whose
                grant must come at line rate
==============  ================================================================  ==============================

The bank's list adds bank_edges (twelve runs), the selector's adds
passed_slots (eleven), and the top level's plays race_phases in place of
stale_picks (twelve). At seeds 1 to 4 the lists took 32.4 to 34.0 s
(bank), 29.1 to 32.2 s (selector) and 30.8 to 32.9 s (top) of the 40 s of
the bench, in `make bench-runs` beside the sign-off run. `make coverage`
on the top level's list gives 99.45% of lines and 98.39% of branches
against 99.45% and 98.23% with the list before, the one branch gained
being the taint of a weight write (shp_bank_ctrl.sv line 1005), which
race_phases reaches. On commit f91cf11 the sign-off command's design and
bench checks pass at every level, and its coverage check, with the extra
benches, gives the figures below (own bench alone in parentheses, as the
tool notes them).

=============  ========================  ========================
Level          Lines                     Branches
=============  ========================  ========================
shp_bank       99.27% (99.3%)            98.68% (98.0%)
shp_selector   100% (100%)               100% (100%)
shp_top        99.56% (99.4%)            98.49% (98.4%)
=============  ========================  ========================

Each kill was first seen with the sign-off command's own mutant model,
rebuilt with the new bench and run with +signoff_mutant=N, and then in
r17b. The failing checks were these:

::

    bank 92   departure of tunnel 0x000 (bank 0, index 0), which is not backlogged
    bank 101  2 departures after 30000 cycles, the model expects 3
    bank 102  register 0xa821 read 0x00000001, expected 0x00000000 under mask 0x00000003
    bank 109  departure 8 of tunnel 0xeb3 came 9 cycles after the one before, expected 1 to 4
    sel. 12   departure 36 of tunnel 0x9f9 came 2403 cycles after the one before, expected 444 to 517
    sel. 28   departure 10 of tunnel 0x9fd came 34 cycles after the one before, expected 453 to 527
    top 12    departure 36 is tunnel 0x7e9 (bank 1, index 506), the model expects tunnel 0x7d1
    top 93    register 0xa599 read 0x00000000, expected 0x00000001 under mask 0x00000003
    top 95    tunnel 0x089 (bank 1, index 34) not drained after 60000 cycles: 1 frames left, state 2

4 The survivors
===============

Every own-bench survivor of r13 and of r17b is listed below by level,
number and module, with what settled it.

Settled means killed by a case of the own bench, shown equivalent by a
proof, or given a reason from the RTL why no port of the shaper shows it.
Open means none of these.

=============  ========  ===========================================  ============================================
Level          Number    Place (module, change)                       Settled by
=============  ========  ===========================================  ============================================
shp_bank       5, 91     shp_bank_intake, requeue probe of an entry   open: reached only by the race of review
                         (a kind bit stuck, the probe inverted)       case E6, which no stimulus at the ports
                                                                      places (testbench description, section 7);
                                                                      the bank's extra bench catches 5
shp_bank       11, 16    shp_bank_ctrl, advance_known (one pair of    open: the current bucket advances a cycle
                         claims in the nearest-claim compare)         later, no run shows a difference
shp_bank       12        shp_wheel, second_group of the shaping       reason (section 5); the bank's extra bench
                         coarse wheel (group 29 read as 28)           catches it at shape_start
shp_bank       92        shp_bank_ctrl, event_busy (tag pipeline      bank_edges
                         stages left out of the compare)
shp_bank       96        shp_bank_ctrl, head_read_any (drain head     open: found unreachable in run r11 (record,
                         read on any free wheel port)                 section 6), without a proof
shp_bank       101       shp_prefix_add, eligibility compare (bit 6   bank_edges
                         generate stuck at 1)
shp_bank       102       shp_prefix_add, scrub compare (one group     bank_edges
                         generate of the first odd level)
shp_bank       109       shp_candidate, port_last (cand_last falls    bank_edges
                         a cycle after the load)
shp_selector   12        shp_outstanding, bank 0 slot 14 lead at      passed_slots
                         the transfer
shp_selector   17        shp_outstanding, bank 3 held ignores the     reason (section 5)
                         passed flag
shp_selector   20, 104   shp_outstanding, span of bank 2 slot 15      open: a release one scan pass (16 cycles)
                         inverted, span of bank 3 slot 11 kept        later or earlier, timing only
shp_selector   28        shp_outstanding, bank 0 slot 8 passed flag   passed_slots
shp_selector   90        shp_selector, held_published (second F not   open (section 5)
                         taken in mid-pass)
shp_selector   95        shp_selector, calm (bank 2's cand_more)      open (section 5)
shp_selector   98        shp_outstanding, bank 1 slot 8 stage taken   open: in passed_slots the waiting tunnel
                         at every visit                               departs 10 to 16 cycles sooner than on the
                                                                      design (474 to 491 cycles against 485 to
                                                                      502), inside the line-rate bound
shp_top        8         shp_outstanding, bank 2 slot 7 lead bit 0    open: a short departure is noted passed up
                                                                      to one pace unit later, within the design's
                                                                      own spread of that time
shp_top        9         shp_reg_block, rdata_load                    proof (tests/proofs, reg_block_rdata)
shp_top        12        shp_bank_intake, bank 1 activation flag      race_phases
shp_top        31        shp_selector, line_count bit 22              proof (tests/proofs, line_count_bits)
shp_top        91, 103   shp_bank_intake, bank 2 requeue probe        open, as bank 5 and 91
shp_top        93        shp_prefix_add, bank 3 scrub compare (bit    race_phases
                         1 propagate stuck at 1)
shp_top        95        shp_bank_ctrl, bank 1 tainted weight write   race_phases
                         writes the table
shp_top        104       shp_bank_ctrl, bank 1 drain start not held   open: a drain may start on the wheel that a
                         for the filing's wheel                       filing probes, no run shows a difference
shp_top        107       shp_bank_ctrl, bank 3 head_write_free (any   open: a filing commit waits a cycle more,
                         head write blocks the commit)                timing only
=============  ========  ===========================================  ============================================

5 Causes
========

The compares of bank 101 and 102 go wrong only in a narrow band. With bit
6 of the eligibility adder's generate stuck at 1, a requeue whose S lies
up to 127 byte times after V reads as eligible and departs ahead of an
eligible tunnel with a far later F. With one combine term of the scrub
compare's first odd level lost, the carry from one bit pair is dropped,
so an idle F ahead of V whose first bit that differs from V falls in that
pair reads as behind V and the entry is marked idle-stale. The tool does
not name the pair, so bank_edges places one idle F in each of the nine
pairs that reach the sign bit (bits 2 and 3 up to 34 and 35). Bank 92
leaves the three tag pipeline stages out of the event interlock, so a
weight write that meets its own tunnel's requeue reads the entry before
the requeue's write-back. Bank 109 drops cand_last a cycle after the load,
so the cover after a fast grant reaches one bucket instead of two, and a
follower one bucket after the leader waits for the leader's reload bound.

The top's three come from cases of its extra bench (shp_top_cases_tb:
order, waiting_activation and linked_write), now played at the top's
ports by the own bench. FILL_RACE gives the activations 7 to 9 cycles and
the credit 16 to 18 cycles after the start of the write, a reg_clk period
before reg_req rises. Under top 95 the linked tunnel's entry is written
back as filed while the tunnel is in flight, and its next frame never
departs.

Selector 12 and 28 change one slot's flags. A departure that V has passed
but that is not yet released paces V only through its passed flag. With
28 the flag of slot 8 stays low, the pace does not apply, and V jumps to
the waiting tunnel 34 cycles after the transfer. With 12 slot 14 takes
the last visit's lead at its transfer in place of its own, so the short
departure is taken as an ordinary one, is not noted passed, and stands as
a held bound until a release at a mark that the lost lead has moved. The
waiting tunnel departs 2,403 cycles after it.

Two survivors are settled by a reason from the RTL, and a third by a
reason and a proof:

- Bank 12. When the search of the shaping coarse wheel wraps to group 29,
  the mutant reports group 28, so shape_start is 32 coarse buckets early.
  V jumps there, where nothing is filed and no tunnel becomes eligible,
  and the search from the new current bucket finds group 29 at its first
  level, so V jumps on to the true bucket start. Tags and order are those
  of the design, and the only change at the shaper's ports is one more
  jump of V, a few cycles long. The bank's own port shape_start shows it,
  and the bank's extra bench (+test=coarse_wrap) catches it there.
- Selector 17. An entry's passed flag is set only at a visit that finds
  it passed, and every later visit finds it passed again: V never moves
  back, an F that trails V by more than RELEASE_LAG is released at that
  visit, and a short departure whose pace has passed F stays passed
  after its mark. Its pace distance then reads the count less the pass
  point, or, where the lead saturates at 7, the count less that of the
  marking visit plus 2, which is at least 2. So held never differs from
  the design's.
- Top 31. The adder's bit 22 stuck at 1 changes line_count in bits 22 to
  39 only, because carries move up. The selector reads line_count only in
  bits 7 to 17 (the line mark and the pass point of a short departure).
  The new proof line_count_bits shows with abc pdr, on the selector with
  every input free, that bits 21 to 0 of line_count equal those of a
  count kept as the mutant keeps it after the first reset. It fails, as
  it must, with bit 22 taken into the compare and with the reset at the
  start left out.

Two survivors of the selector were analysed and stay open. Selector 90
drops a grant's F as the second held F when the published pair holds a
first only, and the fold at the end of the pass restores it. In that pass
a jump could pass the dropped F only if grants first took V past the
first held F and five quiet cycles followed, all within 16 cycles of the
grant; no case was written for it. Selector 95 lets V jump while bank 2's
granted candidate still stands with cand_more set. The bank's pending
flag covers the reload whenever its scheduling wheels hold a tunnel, so
the two differ only in about two cycles after a requeue is committed into
an empty scheduling wheel, before wheel_empty and pending follow, and only
while the bank still presents the granted candidate. Two trials on the
sign-off command's mutant model showed no difference, and neither was
kept: two eligible tunnels in one bank with a shaping tunnel of the next
bank waiting 20 to 500 byte times ahead, and a requeue of bank 2 released
0 to 39 cycles after the credit for a grant of that bank, which gave the
same departure order on the design and the mutant at every delay (the
requeued tunnel departs second up to a delay of 28 cycles, third from 29
on, when V has already moved on to the waiting tunnel).

6 What failed and what was not run
==================================

- The release mode was not run (section 1). Its mutant bars were read
  from the own-bench figures of r17b.
- The aim of two above each bar is missed over all modules at the bank
  (26, at its bar) and at the top (27, one above), section 2.
- Open survivors, with neither a killing case nor a proof: bank 5, 11,
  16, 91 and 96; selector 20, 90, 95, 98 and 104; top 8, 91, 103, 104 and
  107 (section 4).
- The reasons for bank 12 and selector 17 are not proved. tests/proofs
  ran with both proofs (top 9 and top 31): every task gave the verdict it
  must.
- Not run with the new lists: the sign-off command's gate-level check of
  the bench (gatesim), the review runs (`make bench-review-runs`) and a
  CI run. The new runs were run on the RTL only, at seeds 1 to 4.
- The times of the lists were taken beside a full sign-off run and stand
  above those of a quiet machine.
- The trials named in section 5 for selector 95, and a first form of the
  linked weight writes with one activation raced by WEIGHT_RACE, which did
  not reach top 95, were not kept.
