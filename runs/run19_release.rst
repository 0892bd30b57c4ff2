.. ============================================================================
.. run19_release.rst  Release run of release 1.3, the scheduling mends
.. ============================================================================

=========================================================
Run r19: release 1.3 with the scheduling mends laid out
=========================================================

1 What was run
==============

r19 is `make signoff` from a clean checkout of commit a93015b, the
release 1.3 commit, with an empty build folder, without SIGNOFF_RECORD,
with the Makefile's own CPU sets and thread counts, started at 14:27 UTC.
Its layouts took 10 minutes, and every final DEF equals r19w's byte for
byte. The bank and the selector gave SIGNOFF PASS with their record
checks passing. The top's sign-off failed its LVS check at 1,191 s: the
bank's and the selector's routers had both named a via VIA56_2_2_66_58,
with M6 metal of 61 and 90 nm half height, and the top's GDS merge added
the two cells together, so shp_bank was not drawn as in its library. The
run was stopped at 16:20 UTC, about 2,700 s into the top's sign-off,
with its drc (116 of 284 windows) and mutant checks unfinished, since
the top must be signed off again on a mended GDS and the remaining time
was needed for the checks across the levels. Scan shift, the four-state
runs, flat timing and the target checks were then run by hand on r19's
build (`make scan-shift four-state flat-timing targets`); the hand-off
views were not built.

Commit 35ba049 merges the partitions into the top's GDS from copies
whose via cells carry the partition's name. On r19w's layout (the same
DEFs) the top's GDS was streamed again with it, and the sign-off
command's LVS check alone was run on it: 7 of 7 items passed in 1,157 s. The top's goals check,
run there with its bench group alone, passed its four bench goals, the
wide departure interval among them ("2.909 (at most 3)"). No whole
sign-off of the top has read the mended GDS. The pictures in runs/pictures/r19
were drawn from r19w's build, whose final DEFs equal r19's. Its record file was renewed before it by
working run r19w: a clean checkout of commit 9c4bd2e (the same RTL,
constraints and layout settings), `make synth flow-final`, then the
sign-off command on every level with `--only
bench,size,placement,routing,power,parasitics,slack,exceptions,constrained
--record`, flat timing and the target checks. A partial run counts no
partition's power into the top's, so r19w read the top's own 2.2 mW, and
the top's power_mw was left at release 1.2's 551.2 mW, which r19 checks
within 2%.

An earlier working run at commit ed01e14 was stopped after the
partitions' sign-off: the selector's outline came to 7,306.9 um2 against
its limit of 7,200 um2 (goals failed), with the line track's cells placed
at 0.68 of the core.

2 Changes since release 1.2
===========================

Six faults that runs at the ports of release 1.2 showed were traced to
their causes and mended, each with a review run of its own that fails on
the RTL of release 1.2 (the first failed check at seed 1 is quoted) and
passes on a93015b at seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend (commit)
     - Review run, release 1.2
     - Release 1.3
   * - departures in consecutive cycles after a stall
     - the output stage refilled its head from the spare entry in the
       cycle of each transfer; the head now stays empty for the cycle
       after a transfer (6e7b670)
     - departure_spacing: "cycle 817: departure of tunnel 0xaff (bank 3,
       index 703) transferred 1 cycle after the one before"
     - pass; the spacing is checked in every run
   * - a jump past a tunnel that waits in another bank
     - the jump search acted on sources sampled four cycles before; the
       target is now compared again with every source in the cycle
       before the decision (e5990ea)
     - jump_across_banks: "V reads 0x00_00200000, expected 0x00_0017a6b0
       to 1024 beyond it"
     - pass, V stops at E's start tag
   * - one departure in 3.43 cycles with 256 tunnels in each bank
     - a drain took the issue stage ahead of every event, so requeues
       waited for the whole drain; events now get a turn after each drain
       read, and a drain reads while fewer than two entries wait for
       filing (0c9194c)
     - crowded_banks: "credit reads 14814 after 1092 departures, limit
       8000"
     - pass, 3.001 cycles a departure, line rate at 125 bytes
   * - a write of W lost when its tunnel is loaded in the same cycle
     - the load applied only the kept weight, which the write replaced at
       the same edge; the load now takes the write (eb8aad6)
     - weight_at_load: "tunnel 0x4b9 (bank 1, index 302) has F - S =
       5300, expected 4200"
     - pass
   * - a tunnel that keeps up short of 1/W beside one limited by its
       round trip
     - the pace limit stopped at PACE_AHEAD in every stop of the search
       and round trip with no tunnel waiting, and a stand at a held F had
       no credit; a line track now runs at line rate up to PACE_CREDIT
       ahead of V and credits a stand from its pass point (a81350e,
       1138b6a)
     - round_trip_share: "tunnel 0xe12 (bank 2, index 900) departed 50
       times in the 29772 cycles of its rate window, owed 62 ... less 2"
     - pass, 63 frames
   * - a tunnel eligible many fine buckets late behind a drain
     - no later bucket of the shaping fine wheel was drained while a
       drain ran; a later passed bucket is now drained ahead and the
       running drain resumed (0c9194c)
     - drain_eligibility: "tunnel 0xe10 (bank 0, index 900) has 1 of the
       first 207 departures, the model allows 2 to 2"
     - pass, T filed 18 cycles after V passes its bucket

The top's func and shift constraints derate the memories' cells by 10%
each way wherever their Liberty is loaded (7ade568). Flat timing read the
top's constraints with every bank netlist and the macros' Liberty and had
timed the macros at 5%. In r19w's flat timing the register file's clock
to output arc reads 239.8 ps at the slow corner against 218 ps in its
Liberty, the 10% late derate. The reload from the shaping fine wheel at
the pop of the last scheduling fine tunnel (dc94976, run r18) took the
wide run from 3.016 to 2.909 cycles a departure, and the selector's cells
are placed at 0.695 of its core (section 4).

3 Results
=========

The figures below are those of r19's sign-off runs for the bank and the
selector, of r19w's (the same final DEFs) for the top, and of the checks
run on r19's build, beside release 1.2's run r15.

======================================  ==========================  ==========================
Figure                                  r19 (release 1.3 files)     r15 (release 1.2)
======================================  ==========================  ==========================
Verdict, shp_bank                       SIGNOFF PASS, record 25/25  SIGNOFF PASS, record 25/25
Verdict, shp_selector                   SIGNOFF PASS, record 26/26  SIGNOFF PASS, record 26/26
Verdict, shp_top                        FAIL (lvs), stopped         SIGNOFF PASS, record 27/27
Setup slack, bank / selector / top      +6.6 / +8.5 / +101.4 ps     +11.0 / +4.7 / +56.5 ps
Hold slack, bank / selector / top       +8.9 / +9.7 / +12.0 ps      +9.8 / +9.7 / +9.0 ps
Flat timing, setup / hold               +19.7 / +8.9 ps             +18.6 / +8.9 ps
Flat hold across partition edges        +24.4 ps                    +21.4 ps
Scan shift                              12 / 8 / 61 chains pass     12 / 8 / 61 chains pass
Four-state, RTL and netlist             pass at every level         pass at every level
boundary_skew, slow early / late        31.4 / 21.9 ps              27.3 / 21.1 ps
boundary_skew, fast early / late        20.4 / 19.2 ps              17.2 / 13.1 ps
Port skew, bank / selector (slow)       13.1 / 14.2 ps              19.1 / 19.5 ps
Selector outline                        7,150.6 um2 at 0.695        7,111.5 um2 at 0.68
Selector starting utilization           70.9%                       69.5%
Placed cells                            302,815                     302,588
Synthesized cells, bank / sel / top     52,796 / 26,473 / 8,722     52,768 / 25,647 / 8,736
Static drop, bank / selector            0.41% / 0.31%               0.40% / 0.36%
Mutants own bench, bank (all, ctrl)     24 / 18                     26 / 18
Mutants own bench, selector             26 / 16                     28 / 16
Workload / wide departure interval      2.533 / 2.909 cycles        2.530 / 3.013 cycles
======================================  ==========================  ==========================

The bank's setup slack fell by 4.4 ps, and its global route now ends 11
tracks over the adjusted capacity on 11 edges, without router faults.
The selector's setup slack rose by 3.8 ps and the top's to +101.4 ps;
the paths behind these changes were not traced. The boundary skew at the
slow corner rose by 4.1 ps. The top's tree is built against the
partitions' new port latency tables, and the worst pairs still end at
the top's clock gates at the edges.

4 The selector's outline
========================

The pace's line track added 826 cells and 91 registers to the selector
(26,473 cells synthesized against 25,647), and the outline limit of 7,200
um2 was derived from 26,000 cells at the plan's 68%. At 0.68 the outline
came to 7,306.9 um2. Outline and starting utilization follow the setting
as die = 65.7 + 4,924 / u um2 on this netlist, so the outline is within
its limit only from u = 0.690, where the starting utilization reads
70.4%, outside the plan's 68% within 2 points. The cells are placed at
0.695 (outline 7,150.6 um2, utilization 70.9%), the locked limit holds,
and the starting utilization is listed with the floorplan check that
reads the setting.

5 What failed or went unchecked
===============================

- The clock skew at the partition edges (boundary_skew) reads 31.4 ps at
  the slow corner against 20.8 ps, worse than release 1.2's 27.3 ps; the
  worst pairs end at the top's clock gates at the edges, and without them
  it reads 21.6 ps. The fast corner meets it (20.4 ps). Listed.
- The selector's starting utilization, 70.9% against the plan's 68%
  within 2 points, and its floorplan check (section 4). Listed.
- Mutants by each design's own bench: bank 24 of 30 (80.0%) and 18 of
  20, below the bar of 26 over all modules that binds in the release
  mode, though the mutant check passes with the extra benches (26 and
  18); the survivors 2, 11, 16 and 23 lie in the bank controller's event
  interlock, claim compare and drain states and need better tests. The
  top's mutants were not reached in r19.
- Design review, section 9: C1 (a resumed drain can be set aside again
  before it reads its next tunnel), C2 (grants up to 9 fine buckets out
  of F order behind a set-aside drain) and C3 (PACE_CREDIT sized for an
  88-cycle round trip where the interface allows 188) are open, with the
  specification stating what the design does. No RTL change was made for
  them in this release.
- The bank's global route ends 11 tracks over the adjusted capacity on 11
  edges (tightest area 115% of what detailed routing can fill); the
  router reports no fault.
- Synthesis before layout: bank -47.7 ps, selector -8.0 ps and top -26.2
  ps at SS (the top's worst path runs through the statistics counters,
  whose RTL did not change); all three meet setup after layout.
- The bench's design lists took 64 to 82 s a seed on this machine with
  other runs on the other cores, against the 40 s allowed (the sign-off
  command notes it and does not fail on it); each review run now has a
  budget of 120 s.
- The models of the specification were not given the line track or the
  reload at the pop of the last DF tunnel; their figures in sections 2.8
  and 4 are those of the older rules.
- Not run: the sign-off command's release mode (`--release`), since the
  release carries listed misses, and a clean `.ci/run` of the release
  commit within this session.
