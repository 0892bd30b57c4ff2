.. ============================================================================
.. run16_model.rst  DR-02 short frames and the W5 gap against the models
.. ============================================================================

==================================================
Run r16: DR-02 with short frames and the W5 gap
==================================================

1 What was run
==============

r16 plays two review runs of the top bench, dr02_short_frames and
e1_every_jump, on the RTL of release 1.1 (commit 79bd26a, which main
keeps unchanged in rtl/, sim/ and tb/), and the same stimulus in the
transaction model (model/shp_model.py) and the cycle model
(model/shp_pace.py). The bench was built in Verilator by tb/bench.mk with
three threads, and each run was made at seeds 1 to 16 with +verbose. The
traces below come from a scratch copy of the bench in the build folder,
with a monitor that prints the selector's V, T, pace flag, grants, jumps
and pending and each bank's pending causes in every cycle. The copy is
not kept, because the design's bench reaches nothing inside the design.
The runs and their figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command or run
     - Figures
   * - dr02_short_frames, seeds 1 to 16, check of commit ba7c81d
     - fails, 13 where 8 to 12 are allowed
   * - dr02_short_frames, seeds 1 to 16, new check
     - passes, 13 within 8 to 31
   * - dr02_short_frames on a selector with the pace limit taken out (scratch copy), seeds 1 to 4
     - fails, 40 where 8 to 31 are allowed
   * - make -f tb/bench.mk bench-review-runs, seed 1
     - every one of the 17 review runs passes
   * - e1_every_jump, seeds 1 to 16
     - passes, 13 or 14 of 16 frames, 0.867 to 0.869 of 1/W
   * - python3 model/shp_pace.py dr02 --seed N, N = 1 to 16
     - 16 at every seed
   * - python3 model/shp_pace.py e1_bench
     - 0.834 of 1/W (0.937 before the fixes)
   * - python3 model/shp_pace.py all
     - every case passes its own checks

2 DR-02 with frames shorter than the round trip
===============================================

The case files the near tunnel N (0x1e0, W = 21, L = 1,000), the fast
tunnel Q (0x1e1, W = 16, L = 64) and a far tunnel (0x1e2, W = 1,000,
L = 1,600) together, with unlimited egress credit. Q's frame time at 1/W
is 24.6 cycles and its round trip in the RTL 33 to 53 cycles, so its
departures are passed and V moves on under the pace. The first grants of
N and the far tunnel take V to 2,664 while Q's first F is 1,024, so Q is
passed at its grant and trails V from then on.

The earlier check allowed N 8 to 12 of the first 200 departures, its
count of 10 in the transaction model and two frames either way. That
model returned every requeue before the next decision, so V stood at each
held F until the requeue was filed, which is the slowest advance that the
rules allow. Its upper end was therefore no bound: once Q's departures
are passed, V may move at up to line rate, and N takes one frame for
every 21,000 byte times of it. The specification now derives the range
in section 2.9, 8 to 31, from the advance of Q's tags below and from line
rate over Q's longest round trip (64 + 24 cycles) above. The transaction
model gained a queue manager in clk cycles with the pace track
(PacedQueueManager), and the script takes both ends from it.

In the RTL V moves at about 0.77 of line rate in this case. The lines
below are from seed 1. Q's grant at cycle 526 is followed by 8 cycles
without a jump (5 after the grant and the search's registers), while T
runs into its ceiling of V + 459, and the jump at 535 sets V to the
capped T. The next jumps then lag T by the 8 cycles of the search loop
again, so V loses about 10 cycles of line rate in each of Q's round trips
(specification, section 2.4).

::

    cycle  V       T       event
    521    3,272   3,689   jump
    526    3,439   3,897   grant of Q (pending 0010 until the grant)
    527    3,503   3,898
    535    3,503   3,962   jump, T = V + 459
    536    3,962   3,962

N then departs once in about 640 cycles where line rate gives one in 504.
The counts are listed below, each at seeds 1 to 16.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Source
     - N of 200
     - Checked
     - Result
   * - RTL, check of commit ba7c81d
     - 13
     - 8 to 12
     - fail
   * - RTL, check of this run
     - 13
     - 8 to 31
     - pass
   * - RTL without the pace limit, seeds 1 to 4
     - 40
     - 8 to 31
     - fail
   * - RTL, pace track and line count at twice line rate, seed 1
     - 14
     - 8 to 31
     - pass
   * - cycle model, dr02
     - 16
     -
     -
   * - transaction model, pace track, round trip 40 cycles and the latency, passes noted at once
     - 19 or 20
     -
     -

The run without the pace limit shows the changed check failing: V jumps
to N's start tag whenever nothing is eligible, and N takes all 40 of its
frames among the first 200 departures. The run at twice line rate
passes, so the count does not catch a pace track that runs too fast;
r2_pace_cap does, and fails on that selector at seed 1 (50.81 byte times
a cycle over its fastest pair of reads). The transaction model's figures
per seed came from a short script in the build folder, which is not
kept. Its latencies, and the cycle model's, are drawn from the bench's
range but not from the bench's stream.

3 The W5 gap
============

The cycle model gave the other tunnels of E1 at 125 bytes 0.906 of 1/W
(e1_125) where e1_every_jump reaches about 0.87. The model's e1_125 case
starts from start tags of its own, so the model was given the run's own
start state as case e1_bench: the start tags that the others' first
frames leave, A at V = 121,910, and the first tunnel filed in each bank
as its candidate with the later ones of its bucket linked behind it. The
bench's queue manager returns A's requeue 160 cycles after the departure,
and the model takes 152, since a model round trip stands for an RTL round
trip 8 cycles longer (specification, section 2.8).

The model and the RTL grant the same tunnels, within 8 cycles of each
other, for the first 46 grants after A's first. Twice (grants 16 and 39)
two tunnels of one bucket swap places, one taken in a fast grant by one
side and as an eligible candidate by the other, and V differs by 3 byte
times for a few grants. At grant 47 the RTL takes A's second frame three
grants earlier than the model, whose round trip is a few cycles longer.
Neither is a difference of rule. The first grant at which they part in
substance is tunnel 0xb44 (bank 0, S = 128,000, fine bucket 125).
A's second grant, at cycle 8541, empties bank 0's scheduling calendar,
so the bank has no reload and must choose. The grant at 8544 takes V into
bucket 126, past 0xb44's bucket, and the bank drains that bucket, chooses
0xb44 from the scheduling calendar and presents it. The model's bank, at
the last cycle of its reload window, chose 0xb44 from the passed shaping
bucket with no drain. The model counts cycles from its own start, where
A's first grant falls at 8, against 8357 in the RTL.

::

    RTL (seed 1)                                 model before the fix
    8541  V=128,893  A (0xaf0)        normal     195  V=128,765  A (0xaf0)        normal
    8543  V=129,018  bank 3, index 722 normal    197  V=128,890  bank 2, index 722 normal
    8544  V=129,143  bank 1, index 721 normal    198  V=129,015  bank 1, index 721 normal
    8547  bank 0 drain needed (bucket 125)       199  V=129,140  bank 3, index 722 normal
    8548  bank 0 drain runs to 8556              205  V=129,265  0xb44            normal
    8559  bank 0 choose step to 8561                  (bucket 125 passed, no drain)
    8565  V=129,518  0xb44            normal

Here the model departs from the specification, section 3.4: a reload
starts only from the granted candidate's link or its own wheel's next
bucket, and the choose step takes no bucket that a drain needs. The RTL
follows it, so no RTL change is proposed and section 12 lists no
candidate for a functional ECO. Commit 6d3bec2 mends the model, and
while the traces were compared three more differences were found, two of
which the specification did not give.

- After a pop that starts no reload, the RTL's candidate path still
  writes the popped entry back, and the choose step follows, so the
  bank's next grant comes 15 cycles after the last (8565 to 8580) where
  a reload gives 10. The model now adds 5 cycles (CHOOSE_LATE), and the
  specification, section 3.4, states the timing.
- After a drain the RTL presents the first drained tunnel through the
  choose step 5 cycles after the drain's last cycle (8556 to 8561). The
  model presented it at once and now waits 4 of its cycles
  (DRAIN_PRESENT). Section 3.4 states this too.
- A bank whose register holds no eligible candidate bounds its shaping
  fine wheel by its current bucket, which never passes the bucket of V
  (section 3.4). The model used the first occupied bucket. This one made
  no difference to e1_bench.

Each such wait of a bank also holds the other banks' fast grants, since
its current bucket, which V has reached, is earlier than their start
tags. The shares of the others that the model gives on the bench's
stimulus are listed below, over the 5,000 cycles from cycle 500, at the
latency of the case (152) and at the bench's own (160).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Model
     - Latency 152
     - Latency 160
   * - before r16 (commit ba7c81d)
     - 0.937
     - 0.933
   * - no choice from a bucket that a drain needs, current-bucket bound
     - 0.929
     - 0.911
   * - and the pop's write-back before the choose step
     - 0.906
     - 0.899
   * - and the choose step after a drain
     - 0.834
     - 0.872

Over latencies from 148 to 164 cycles in steps of 2 the model gave 0.914
to 0.963 before the fixes and gives 0.834 to 0.887 after them. The RTL
gives 0.867 to 0.869 at seeds 1 to 16 over the same cycles from A's first
departure at the port, and 13 or 14 of the 16 frames of each rate window
(13 for 15 or 21 of the 120 tunnels). The share moves by several percent
with the phase of A's round trip against the crossings of fine buckets,
so the model is held to the RTL's range and not to its figure. The
other cases of the model moved as listed below.

=========  ===================================  ===================================
Case       Before r16                           After
=========  ===================================  ===================================
r1         1.123 to 1.125, 5.33 cycles          1.101 to 1.104, 5.45 cycles
e1_250     mean 1.007                           mean 1.010
e1_125     0.896 to 0.917, mean 0.906           0.853 to 0.864, mean 0.861
e1_full    0.874 to 1.019, mean 0.908           0.728 to 0.874, mean 0.849
dr01_*     unchanged                            unchanged
r2, held   unchanged                            unchanged
=========  ===================================  ===================================

The shortfall of section 2.1 stays, with these figures. It now rests on
the RTL's own share, which the model follows within its phase spread.

4 What failed and what was not run
==================================

- The check of dr02_short_frames of commit ba7c81d fails on the RTL at
  seeds 1 to 16 (13 where 8 to 12 were allowed). The check was wrong, not
  the RTL, and the run's row leaves signoff/pending.
- The count of dr02_short_frames does not catch a pace track that runs
  at twice line rate (14 of 200, within 8 to 31). Its upper end rests on
  the specification's allowance of 64 cycles for the design's share of a
  round trip, where the RTL takes about 29, so it is loose by about a
  factor of two. r2_pace_cap catches that fault.
- e1_full, with all 4,095 tunnels, is run only in the model. Its least
  share fell to 0.728 and was not checked against an RTL run.
- The model and the RTL were not brought to one grant sequence over the
  whole e1_every_jump window. After the fixes they run apart by tens of
  cycles within 500 cycles, through the order of tunnels within a bucket
  and small differences of the bank's timing, and their shares agree
  within the spread over latencies above.
- Not run on this change: the designs' own bench lists, coverage, the
  mutant check, the unit benches and the sign-off command. The RTL and the
  bench are unchanged, and only the review run dr02_short_frames plays
  a changed script. Every other script is written unchanged by the
  generator.
