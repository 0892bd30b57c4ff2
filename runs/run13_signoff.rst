.. ============================================================================
.. run13_signoff.rst  Sign-off of the paced advance at every level
.. ============================================================================

==================================================
Run r13: the paced advance signed off
==================================================

1 What was run
==============

r13 is `make signoff` of main at every level, in two passes. The first
(r13a) ran on the r12 layouts, rebuilt by the clean CI run of commit
c7da104, with the locked limits of commit 97b320c, and its failures were
sorted by class (section 3). The second (r13b) ran from a clean checkout
of commit 75d2339 with an empty build folder: synthesis, every layout,
the sign-off command on the two partitions side by side and then on the
top, scan shift, the four-state netlist runs, flat timing, the own target
checks and the hand-off views, in 6,860 s with 12 of the 15 cores.
The own target checks end with one miss, boundary_skew (section 5),
which is listed, so `make signoff` reports that step as failed and exits
2, as it did for release 1.0; every other step passed.
Between the passes the selector's RTL took the pace lead of 459 byte
times (commit 16a4e1b, record of run r12, section 8), and the layout
scripts took the fixes of section 3. The thread counts are the flow's
defaults (bank 8, selector 4, top 3), and the figures below are the sign-off
command's own, at SS, TT and FF with its extraction.

Commits 025d484 to 2a63410 change only the bench lists and cases of the
mutant check (section 6) and were not in r13b. Their mutant figures come
from the sign-off command's mutant check alone on commit 6840dfa (bank) and 2a63410 (selector and top, whose lists 6840dfa keeps)
(section 6).

2 Verdicts
==========

Each level's verdict and main figures are listed below. Setup is the worst
at SS, hold the worst of the three corners, in both modes.

=============  ==============  =========  =========  ====================  ============  ==========
Level          Verdict         Setup      Hold       Static drop VDD/VSS   Die           Placed
=============  ==============  =========  =========  ====================  ============  ==========
shp_bank       SIGNOFF PASS    +11.0 ps   +9.8 ps    0.396% / 0.433%       171.72 x      64,386
                                                                           154.44 um
shp_selector   SIGNOFF PASS    +4.7 ps    +9.7 ps    0.364% / 0.413%       72.36 x       32,926
                                                                           98.28 um
shp_top        SIGNOFF PASS    +103.6 ps  +11.1 ps   2.06% / 1.87%         420.55 x      11,470
                                                                           321.84 um
=============  ==============  =========  =========  ====================  ============  ==========

The lines below are taken from each level's report (excerpts of every
check in runs/signoff/r13, written by scripts/signoff_excerpt.py).

::

    shp_bank      setup/func/SS   +10.96 ps  vt[16] to vt_q[16]$_SDFF_PP0_/D
                  drop/VSS        0.433% (at most 0.6), 3.03 mV at macro_clock9817
                  routing         0 of 66213 signal nets open, 0 violations
                  goals           die_area_um2 26520 (at most 26700)
    shp_selector  setup/func/SS   +4.71 ps  cand_finish[102] to in_finish[2][22]$_DFF_P_/D
                  drop/VSS        0.413% (at most 0.6), 2.89 mV at clkbuf_1_0__f_clk
                  goals           die_area_um2 7111.5 (at most 7200)
    shp_top       setup/func/SS   +103.56 ps  egr_credit[7] to credit_pin[7]$_DFF_P_/D
                  drop/VDD        2.06% (at most 2.4), 14.4 mV at u_bank2
                  goals           bench_departure_interval_cycles 2.53 (at most 3)

Cells and outline of every level are listed below against r12 (flow
figures) and release 1.0 (run r11).

=============  ====================  ====================  ===========================
Level          Synthesized cells     Placed cells          Die (um2)
               1.0 / r12 / r13       1.0 / r12 / r13       1.0 / r12 / r13
=============  ====================  ====================  ===========================
shp_bank       49,684 / 52,780 /     60,145 / 64,409 /     25,656 / 26,520 / 26,520
               52,768                64,386
shp_selector   14,415 / 26,136 /     17,836 / 32,032 /     4,376 / 7,151 / 7,112
               25,647                32,926
shp_top        8,674 / 8,741 /       11,490 / 11,374 /     131,475 / 135,350 / 135,350
               8,736                 11,470
=============  ====================  ====================  ===========================

The placed total is 301,940 cells, 4.1% over the estimate of 290,000 with
BUCKETS = 1,024. Synthesis reads -69.1 ps at the bank, -7.4 ps at the
selector and +6.7 ps at the top. The selector read -33.9 ps in r12 with
the pace lead of 375, and the cause of the change was not traced.

3 Causes and fixes by class
===========================

r13a, on the r12 layouts, failed these checks. Every other check passed
at every level, setup and hold among them (bank +10.6 and +8.7 ps,
selector +5.0 and +9.7 ps, top +117.5 and +11.4 ps), and so did scan
shift of all 81 chains, the four-state runs and flat timing.

==========================  =====================================================  ==========================================
Class                       r13a (r12 layouts)                                     Fix, and r13b
==========================  =====================================================  ==========================================
Targets (pending rows)      size and goals of the bank and selector failed only    rows taken off (limits derived again in
                            because their pending rows now pass                    97b320c); met in r13b
Electrical, port buffers    bank release_tunnel[2] on its register's data pin;     repair stage puts a buffer back on every
                            top scan_out[48] and [54] on the selector's pins       such port (BUFx6f on an input); passes
Levels                      the top's check of the partitions' verdicts            follows the partitions; passes
Port skew (target)          selector 21.8 ps slow against 20.8 ps                  tree bounded, clusters of 12; 19.5 ps
Floorplan check (target)    8 of the bank's 12 chain ends not traced to their      scan enable traced through inverter
                            gate through repair's inverter pairs                   pairs; passes
Views                       top typical setup 2.74 ps from sign-off's, over 2.5    every worst slack within 1.0 ps in r13b
Global route overflow       selector 3, top 1 (bank 0)                             0 at every level
==========================  =====================================================  ==========================================

Port buffers. Setup repair takes out buffers that it finds slow, and at
the bank it took the port buffer of release_tunnel[2], whose register
stands beside the pin. The repair stage on the routed database
(flow/scripts/eco.tcl) now finds every port whose net reaches a cell
other than a buffer or inverter, ports held constant by case analysis
aside, and puts a buffer on its pin. A BUFx2 there cost the bank 13 ps
of setup, a BUFx6f nothing (+13.8 ps at the flow's extraction).

Global route overflow. The selector overflowed by one track in the top
rows of its north edge beside the first time pins, where bank 0's and
bank 1's candidate wires run along the edge past the middle row. A lower
M4 reserve only moved the overflow to M6 in the same place. A blockage
with a density limit of 50% now covers the eight rows under that edge,
and the selector routes globally with no overflow. At the top the one track was M5 at
u_bank3's clock pin, whose leaf net carried the tree's doubled spacing
between reset and scan-enable pins at the ordinary pitch; the tree's nets
into the partitions now take the plain rule. The top then overflowed by
one or two tracks at the west mouth of the channel into the spine, and,
once blockages with a density limit of 40% covered the spine's first
8 um there, at the south-west corner of the process monitor keep-out,
which a 3 um ring with a limit of 30% around the keep-out cleared. Moving the bank's pin row 4 um
from its corner also cleared the top's mouth, but the bank then
overflowed by 2, and by 7 with a blockage under the row and a lower M6
reserve, so the bank's pins were left as they were.

These blockages hold no cells at all. The tap script splits the rows
under every blockage that is not soft, one row beyond it on either side,
and a blockage with a density limit is not soft, so the rows under it are
removed. The selector places its cells in 352 of its 360 rows, and its
starting utilization reads 69.5% against 68% within 2 points. No cell
stands in the spine's first 8 um at either mouth, in the ring around the
keep-out, or in the channel ends that r12 held to 20% (the r12 record,
section 4, says 20% density; the layout holds none). The flow's comments
and messages spoke of the density limits and now say what the layout
does. Keeping rows there at the stated densities was not tried.

Port skew. The cell-free strip moved the selector's port registers,
and with the tree builder unbounded they spread over 37.4 ps. Bounding
the tree to 16 ps stopped it at its own floor of 21.6 ps with the default
clusters; clusters of 12 sinks took the port registers to 19.5 ps slow and
14.2 ps fast, at the cost of setup (+10.4 to +3.0 ps at the flow's
extraction, +4.7 ps at sign-off).

Floorplan check. The check traced a chain end to its AND gate through
buffers, but the scan enable only through buffers, and repair had put
inverter pairs on the scan enable. It now counts inverters on the way and
takes an even count, and new cases (tests/cases/targets/scan_gate_cases.py)
show one or three inverters refused; they fail when the count is left out.
Scan shift of the same chains passed in r13a.

4 Flat timing
=============

Flat timing reads both partition netlists and every copy's parasitics
into the top (scripts/flat_timing.py, excerpt in
runs/signoff/r13/flat_timing.txt). It is met in both modes at both
corners.

=====  ======  =========  ========  =========  ==========  ========
Mode   Corner  Setup WNS  Internal  Boundary   Hold WNS    Boundary
                                                           hold
=====  ======  =========  ========  =========  ==========  ========
func   slow    +18.6 ps   +18.6     +117.3     +22.1 ps    +53.2
func   fast    +212.0     +247.4    +444.3     +9.7        +15.4
shift  slow    +6,757.8   +9,553.1  +6,757.8   +22.1       +53.2
shift  fast    +7,109.9   +9,770.4  +7,109.9   +9.7        +15.4
=====  ======  =========  ========  =========  ==========  ========

The worst flat setup (+18.6 ps) is inside a partition, against +11.0 ps
(bank) and +4.7 ps (selector) alone, since the flat run takes each
partition's clock from the top's tree. Release 1.0 read +25.6 ps and
+7.0 ps.

5 Clock spread at the partition edges
=====================================

The target boundary_skew reads 65.9 ps slow and 51.8 ps fast over 2,441
registers on the r13 layouts, against 53.6 and 44.3 ps on the r12 layouts
(r13a) and 44.2 and 36.0 ps in release 1.0, with a limit of 20.8 ps. It
stays listed. At SS the parts are these:

==========================================  ========================
Registers, in the chip's time               Clock arrival (ps, SS)
==========================================  ========================
top's registers facing the partitions       397.3 to 439.2
bank port registers (each copy)             431.4 to 450.5
selector port registers                     443.7 to 463.2
top's tree at the banks' clock pins         168.5 to 170.2
top's tree at the selector's clock pin      204.9
==========================================  ========================

What limits it: the top's own facing registers spread over 41.9 ps; the
partitions' port registers spread over 19.1 ps (bank) and 19.5 ps
(selector) among themselves, which leaves about 1 ps of the limit; and
the top's tree reaches the selector 35 ps after the banks, which it does
because the selector's view carries a shorter latency, so the selector's
port registers stand up to 12.7 ps after the banks'. The bounded tree,
the views' latency and delays inside the top after the tree, which the
four recorded attempts tried (records of runs r10 and r11), address
these same causes, and none held on every layout, so no fifth attempt was
made. The selector's tree bound of this run (section 3) takes its own
spread to 19.5 ps, where 20.1 ps stood in r10.

6 Mutants and coverage
======================

r13b ran the mutant check in normal mode, with the extra benches, on the
lists of commit 75d2339: bank 28 of 30 and 17 of 20, selector 29 and 18,
top 27 and 15. The sign-off command notes the share that each design's
own bench catches alone, which is what binds at a release: bank 73.3%
and 70%, selector 40% and 55%, top 83.3% and 60%.

Commits 025d484 to 6840dfa give each design a list of its own. New cases
release_index (sixteen released departures of each bank through every
slot of its release queue), bucket_carries (V across multiples of 2^26
and 2^35 with shaping tunnels waiting beyond the target) and stale_picks
(two tunnels filed ahead of the candidate, the later into the earlier
bucket) each failed on surviving mutants and pass on the design at seeds
1 to 4. A script operation returns the bench and both resets to their
power-on state between phases, so held_phases plays e1_every_jump,
grant_edges, held_release and release_index in one run with the checks of
each. The lists are these, each under the 40 s of the bench:

=============  ==============================================================
Level          Runs
=============  ==============================================================
shp_bank       the nine common runs but wide, held_phases, bucket_carries
shp_selector   the nine common runs but wrap, held_phases
shp_top        the nine common runs but wrap, held_phases, bucket_carries,
               stale_picks
=============  ==============================================================

The common runs are backpressure, commit_loop, events, jumps, registers,
resets, wheels, wide, workload and wrap. wrap and wide moved to the review
runs and the extra benches, so the gate-level runs no longer play them.
With the wheels run's DR-02 case at 250-byte frames, the bank's own list
first caught 25 of 30 on the present RTL, leaving mutant 23 (the drain's
issue state read as cooling) alive; held_phases catches it, and the bank
list plays it in place of release_index. The mutant check alone, with
the extra benches taken out of a copy of each configuration, then gives:

=============  ===============  ===============  ====================================
Level          All (of 30)      Control (of 20)  Survivors
=============  ===============  ===============  ====================================
shp_bank       26               14               5, 11, 12, 16; 91, 92, 96, 101,
                                                 102, 109
shp_selector   26               16               12, 17, 20, 28; 90, 95, 98, 104
shp_top        26               14               8, 9, 12, 31; 91, 93, 95, 103,
                                                 104, 107
=============  ===============  ===============  ====================================

The survivors, by module: the bank's intake requeue probe in the race of
an expiry (bank 5, 91; top 91, 103), which no shaper-level run reaches;
the bank controller's advance_known (11, 16), where the current bucket
moves a cycle later and no output changes in any run; a group constant
of the shaping coarse wheel's second search level (bank 12); the event
busy compare (92), the drain's head read (96, found unreachable in the
r11 record), two prefix-adder bits of the eligibility and scrub order
(101, 102; top 93), the candidate's port_last (109); single slots of the
selector's outstanding tables (12, 17, 20, 28, 98, 104), which the
shaper-level runs seldom fill; the held pair's second-valid term (90) and
a calm term (95) of the selector; top 8 (one lead bit of one outstanding
slot), 9 (proved equivalent, tests/proofs), 12 (bank 1's activation
flag), 31 (line-count bits that nothing reads), 95 (the tainted weight
write), 104 and 107 (drain start and head-write compares of banks 1 and
3). Survivors 92, 101, 102, 109, 90, 95 (selector) and 93 were not
analysed. The record of run r17 settles or lists each own-bench
survivor and gives the own-bench figures of the lists that followed.
None was proved equivalent in this run. The normal mode with
the new lists, in the clean CI run on commit 79bd26a, caught bank 28 of 30
and 17 of 20, selector 29 and 18, and top 27 and 16, and gave the same
own-bench shares.

Coverage of the RTL in r13b: bank 98.95% of lines and 98.25% of
branches, selector 100% and 100%, top 99.56% and 98.49%.

7 What failed and what was not run
==================================

- boundary_skew, 65.9 ps slow against 20.8 ps (section 5), listed.
- dr02_short_frames, the wheels run's DR-02 case with 64-byte frames,
  listed as a review miss (record of run r12, section 8).
- e1_every_jump passes with no frame to spare (13 of 16 at seeds 1 to
  16; design review W5).
- Bank synthesis at -69.1 ps against the aim of about 42 ps.
- Mutants of the own benches at the bars with no margin (section 6).
- The bank's pins were not moved: the experiments that cleared the top's
  mouth by moving them overflowed the bank (section 3).
- Not run in r13: the sign-off command's release mode, which admits no
  open item.
