.. ============================================================================
.. run18_wide_reload.rst  Wide departure interval and the reload after DF
.. ============================================================================

==================================================
Run r18: the wide run and the reload after DF
==================================================

1 What was run
==============

r18 plays the bench run wide (all 4,096 tunnels backlogged, a quarter at
W = 8,192 and the rest at the default, 64-byte frames, unlimited credit)
on the RTL of commit 95f47c1 and on that of commit dc94976, which changes
only the pop of shp_candidate. The traces come from a scratch copy of the
bench with a monitor that prints, in every cycle, V, each bank's candidate
outputs, pending and grant, and bank 0's candidate register state, drain
state, wheel occupancy and shaping fine current bucket. The copy is not
kept. Each second frame's start tag is its first frame's F, so the monitor
also gives, for every cycle, how many tunnels of bank 0 have S not after V
and have not yet departed.

2 Cause
=======

The first 4,000 departures are first frames, every tunnel eligible at
S = 0, and run at 2.5 cycles each. The second frames have start tags about
64 byte times apart over all banks, so V passes a tunnel's S at about the
rate of the departures. From departure 4,000 to 7,200 V steps through
shaping fine buckets that hold about four tunnels of each bank, and the
interval rises to 3.5 to 4.4 cycles. Bank 0 still holds 3 or 4 tunnels
with S not after V in most cycles (median lag from V passing S to the
grant, 54 cycles), so the bank, not V, sets the rate. Its cycles in that
stretch (72,000 to 83,500) go as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Bank 0 state
     - Share of cycles
   * - reload under way after a grant, register empty
     - 0.321
   * - eligible candidate presented, waiting for the grant
     - 0.277
   * - drain of a passed shaping fine bucket
     - 0.197
   * - shaping candidate with S after V, while a tunnel behind it is due
     - 0.121
   * - withdrawal of the candidate of a bucket that V has just passed
     - 0.035
   * - shaping candidate with S after V, nothing else due
     - 0.032
   * - choose step waiting for the pop's write-back
     - 0.013

Each shaping bucket that V passes empties DF about twice, once when the
bank turns to the next shaping bucket and once after the drained tunnels
have departed. The pop of DF's last tunnel started no reload, and the
choose step found the shaping bucket only after the pop's write-back had
left the candidate path, 5 cycles later than a reload. In the trace the
grant of tunnel 0x175 reaches bank 0 at cycle 74,024, DF is empty from
74,027, the choose step starts at 74,030 and the next candidate is
presented at 74,036, against 74,030 for a reload.

The other shares follow the rules that the specification gives. A
shaping bucket is filled at its head, so its candidate can start after V
while a tunnel behind it is due (up to one fine bucket late, section 2.3).
A passed bucket is drained into DF so that its tunnels leave in F order,
at 4 cycles a tunnel after the head read, with the cool-down that the
search results need.

3 Fix
=====

When a DF candidate is the last of its bucket, a complete search of DF
finds no later tunnel and DC is empty, the pop now reads the head of the
first occupied SF bucket at once, on the choose step's terms (no drain of
SF needed or under way). A commit during that reload is taken by the
newer insertion, and one after the load makes the candidate stale, as
after a choose step. The specification's sections 2.1, 2.8 and 3.4 say
so.

4 Results
=========

The figures before and after are given below. Synthesis of shp_bank ran
at 4 threads on the same machine for both commits.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 95f47c1
     - dc94976
   * - wide_departure_interval_cycles, seed 1
     - 3.016
     - 2.909
   * - wide_departure_interval_cycles, seed 2
     - 3.028
     - 2.915
   * - wide_departure_interval_cycles, seeds 3 and 4
     - 2.999, 2.802
     - 2.892, 2.739
   * - departure_interval_cycles, seeds 1 and 2
     - 2.531, 2.542
     - 2.533, 2.534
   * - commit_loop_cycles, spread
     - 10, 0
     - 10, 0
   * - bank synthesis, worst slack
     - -68.4 ps
     - -47.7 ps
   * - bank synthesis, cells
     - 53,029
     - 52,808

The design's 12 bench runs pass at seeds 1 and 2, the review runs pass
except the two listed misses (jump_across_banks, round_trip_share, with
unchanged figures), and bench-figures, rtl-declarations and
four-state-rtl-shp_bank pass. The bank testbench passes at 512 buckets
(seed 1) and at 256 and 1,024 (seed 2) with its assertions on, and the
top bench with assertions passes wide, commit_loop and held_phases.

5 Open
======

The bench's time budget of 40 s for its 12 runs is missed on this machine
by both commits (71.5 s and 70.2 s at seed 1, run side by side), and the
review run dr01_long_trip alone takes 54.5 s and 52.5 s, so its step
reports a miss although the run passes. The cycle model still starts the
choose step after the write-back, so it presents such a candidate 5 cycles
later than the RTL. Two hand mutants of the new pick's condition were
tried. One without the test of DC passed the bank testbench at 256 buckets
and the top runs commit_loop, wheels, jumps and backpressure, because no
run popped the last DF tunnel while DC held a tunnel. stale_picks, and so
race_phases, now holds that case in each bank, and this mutant stalls
there at seeds 1 and 2. The other, without the complete search of DF, was
run on the bank testbench alone and passes it. It differs from the design
only at a pop that comes before the search of DF is complete, and no case
aims at that. No layout was run, and the synthesis slack is before any
repair. The wide run measures one start-tag pattern, and the remaining
loss in its slow stretch (3.1 to 3.9 cycles a departure) lies in the
drains and in shaping candidates that start after V.
