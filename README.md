<!-- ======================================================================= -->
<!-- README.md  Lenzburg-SHP shaper implementation                            -->
<!-- ======================================================================= -->

# Lenzburg-SHP WF2Q+ shaper

The shaper schedules the 4,096 tunnels of one 400G egress pipeline of a
VXLAN gateway by WF2Q+. Four bank partitions each keep 1,024 tunnels in a
tunnel table and four two-level timing wheels and present their earliest
eligible finish tag; a selector partition picks the smallest of the four,
advances virtual time and issues the departure. The top holds the
queue-manager interface, the crossbar and event queues, the register port on
its own clock, and the reset distribution. The design is built in ASAP7 for
1.2 GHz at the SS corner, with 48 SRAM macros and BUCKETS = 1,024.

![Final layout of the top (run r11, 480 x 437 px): banks blue, selector green, top-level cells violet, table and head memories orange and yellow, M9 and M8 grid as dark lines, keep-out hatched red](runs/pictures/shp_top_final.png)

**Status: release 1.0 (commit 6041680), signed off on the layout, with
stated deviations.** In run r11 (`make signoff` from a clean checkout of
commit 6041680 with an empty build folder) the bank, the selector and the
top each read SIGNOFF PASS, and the scan shift, four-state and flat timing
checks pass. The hand-off views were built from that run, and their timing
agrees with sign-off's within 2.5 ps at every level. One own target is
missed: the clock spread at the top's partition edges. The RTL departs
from the specification where its section 12 says, chiefly in the advance
of virtual time, so paced tunnels do not get their 1/W share (review cases
R1 and E1). The release and its deviations are described below, and the
open items stand in `signoff/pending`.

## Targets and results

The figures below come from run r11 at commit 6041680 (the sign-off
command's own extraction, SS and FF corners, 5% OCV, 25 ps setup and 8 ps
hold uncertainty), and from the bench at seed 1, except where a row names
another source. Figures that touch the memories rest on their typical-only
timing and power views and are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | bank +5.1 ps, selector +8.4 ps, top +37.3 ps; flat +25.6 ps | r11 sign-off, flat timing | met |
| Hold at SS and FF | 8 ps uncertainty | bank +7.2 ps, selector +9.9 ps, top +4.6 ps; flat +7.0 ps (+18.1 ps across partition edges) | r11 sign-off, flat timing | met |
| Register port clock | 200 MHz, asynchronous | timed at the top, register crossings bounded to one core period | r11 sign-off | met |
| Throughput, banks spread | one departure per 3 cycles | 2.526 cycles | bench workload | met in simulation |
| Commit loop, each bank alone | at most 12 cycles, equal for all banks | 10 cycles in every bank, spread 0 (table below) | bench commit_loop | met in simulation |
| Single bank alone | one departure per 12 cycles | one per 10 cycles in every bank | bench commit_loop | met in simulation |
| Paced tunnels | at least 1/W of the egress rate | a paced tunnel of W = 32 departs 2 times in a window that owes 16 | bench r1_paced | open (review cases R1, E1) |
| Starting utilization | banks 62%, selector 68% | 61.5%, 68.3% | utilization_start target (r11) | met |
| Outline | 1.3:1 east-west, top at most 132,000 um2 | die 414.07 x 317.52 um, bank 25,656 um2, selector 4,376 um2 | r11 sign-off goals | met |
| Keep-out | 30 x 30 um, 35 um north of center, cells and M1 to M7 | no cell or M1 to M7 shape inside; the obstruction is kept in the final DEF | keepout targets (r11) | met |
| Static IR drop | 3% per rail (top 2.4%, partitions 0.6%) | top 1.81% VDD, 2.16% VSS (fed at 48 pads); bank 0.461%, 0.477%; selector 0.261%, 0.299%; summed at most 2.64% | r11 sign-off, ir_drop target | met |
| Clock spread at partition edges | at most 20.8 ps | 44.2 ps slow, 36.0 ps fast | boundary_skew target (r11) | open |
| SLVT share | at most 25% of cells | bank 6.6%, selector 4.2%, top 3.4%, all 6.3% of placed cells | slvt_share target (r11) | met |
| Size | about 290,000 placed cells, 48 macros | 269,906 placed cells (4 x 60,145 + 17,836 + 11,490), 48 macros | r11 sign-off | 6.9% under, reported |
| Routing | no faults | 0 at every level | r11 sign-off | met |
| DRC and LVS | no class of error beyond a stock block's | passed at every level | r11 sign-off | met |
| Mutants | 26 of 30 and 14 of 20 | caught: bank 26 and 18, selector 28 and 18, top 27 and 16 (with the extra benches; the designs' own bench alone: bank 26 and 15, selector 27 and 18, top 27 and 14) | r11 sign-off | met |
| Coverage | 90% of lines and branches | lines and branches: top 99.10% and 98.02%, bank 98.96% and 97.98%, selector 100% and 100% | r11 sign-off | met |

The bank figures of the bench are listed below, bank by bank, from the
commit_loop run at seed 1 (bench-figures, r11 target checks). The
single-bank interval is the run's departures per cycle for that bank.

| Bank | Commit loop (cycles) | Single-bank departure interval (cycles) |
|---|---|---|
| 0 | 10 | 10 |
| 1 | 10 | 10 |
| 2 | 10 | 10 |
| 3 | 10 | 10 |

Across the four banks the workload run gives one departure every 2.526
cycles, and the wide run (4,096 tunnels at half rate) one every 3.478
cycles, both at seed 1.

BUCKETS stays at 1,024: at 512 the bank placed at 47,679 cells (run r02),
which would put the design near 222,000 cells, farther from 290,000 than
the count measured at 1,024.

## Release 1.0

| | |
|---|---|
| Release | 1.0 |
| Commit | 6041680 |
| Signed off by | run r11: `make signoff` from a clean checkout of that commit with an empty build folder, record `runs/run11_release.rst` |
| Verdicts | SIGNOFF PASS at shp_bank, shp_selector and shp_top; scan shift, four-state and flat timing pass; own targets 20 pass, 1 miss |
| Hand-off views | built from r11 at every level, each worst slack within 2.5 ps of sign-off's |

Deviations of the RTL from the specification (specification, section 12,
with the conditions under which each shows and the bench figure):

- R1, paced tunnels (r1_paced misses)
- E1, a long round trip (e1_round_trip misses)
- E2, departures held at the port (e2_dep_hold misses)
- the held departure's release (held_release misses)
- E6, a requeue in the intake against an expiring visit (not reachable
  from the ports; e6_intake_expiry passes)
- the jump bound of a shaping candidate (bank_jump_bound misses)
- the drain's head read in its granting cycle: examined, no deviation

Listed misses (`signoff/pending`), with their figures at seed 1:
boundary_skew from r11, the review runs from the clean CI run on the
release commit, and bank_jump_bound from `tests/unit/run_cases.sh` on the
release RTL.

| Item | Figure | Limit or rule |
|---|---|---|
| boundary_skew | 44.2 ps slow, 36.0 ps fast | at most 20.8 ps |
| r1_paced | tunnel 0xc80 departs 2 times in its 1,537-cycle rate window | 12 (16 owed less 4) |
| e1_round_trip | tunnel 0xb18 departs 3 times in its 12,293-cycle rate window | 13 (16 owed less 3) |
| e2_dep_hold | V reads 50,000 17,000 cycles into the hold; REQUEUE_TIMEOUT 2, 2, 1, 1 | V at the held F of 4,001; 0 timeouts |
| held_release | 4 departures 3,000 cycles after the transfer | 5 |
| bank_jump_bound | V jumps to 0x148000 past a start tag of 0x108000 (cycle 522) | no jump past a waiting start tag |

To rebuild the release: `git checkout 6041680`, make `build/` empty (or a
link to an empty folder), and run `make signoff`; it rebuilds synthesis,
every layout, every sign-off run, the checks across the levels and the
views. r11 rebuilt the final DEFs of run r10 byte for byte (same digests),
so the floorplan record (specification, section 10) and the integration
notes, written from r10, hold for it. The sign-off command's own release
mode (`--release`, which admits no open item) was not run, since the
release carries the open items above.

## What is closed and what is open

Closed: the RTL of every unit at full size with the self-checking bench
(every listed run passes at seeds 1 to 4), review cases R2 and R3,
resets from random two-state starts, mutants and coverage, constraints
for func and shift at every level, synthesis with equivalence to the RTL,
equivalence of every final netlist with scan held off, the layout of every
level to GDS with a repair stage on the routed database, the whole
sign-off of every level (r11), the supply grid of every level with the
summed drop, the keep-out obstruction through the final DEF, the
partitions' scan_out arcs in their views, the top's scan enable tree, the
port budgets, the hand-off views with a stand-alone SDC, the floorplan
record and the integration notes.

Open, each with its figure in `signoff/pending`:

- The paced advance of virtual time. The specification (sections 2.4 to
  2.8) and the reference model give rules under which a tunnel limited by
  its own round trip slows no other tunnel below 1/W (review cases R1, E1,
  E2, E6), and a second read of them found faults P1 to P9, fixed in the
  specification (`doc/design_review.rst`, section 6). The RTL of release
  1.0 keeps the earlier rules (specification, section 12), so the review
  runs r1_paced, e1_round_trip, e2_dep_hold and held_release miss. The
  RTL of the paced advance is not in this repository yet.
- Clock spread at the top's partition edges: 44.2 ps slow and 36.0 ps fast
  in r11 against 20.8 ps, measured since r11 with each partition's
  modelled clock driver taken off (49.7 and 39.0 ps before). Three attempts
  are recorded in `runs/run10_closure.rst`, section 5, and a fourth in
  `runs/run11_release.rst`, section 4; none was taken into the flow.
- The jump bound of a shaping candidate (`bank_jump_bound`): the bank
  presents a shaping fine candidate's start tag as its jump bound without
  comparing it with the shaping coarse wheel's first bucket, so V can jump
  past a tunnel waiting there (specification, section 12). The run also
  flags 24 jumps that pass a start tag inside the target's own fine
  bucket, which the specification allows and the check does not.
- Mutant survivors of r11: bank 12, 13, 17, 18, 94, 96; selector 15, 21,
  99, 103; top 6, 7, 8, 94, 100, 103, 108. Case runs added since kill bank
  13, 18 and top 94, and top 8 is proved equivalent (`tests/proofs`); the
  CI mutant check on commit 0252696 leaves bank 12, 17, 94, 96 and top 6,
  7, 8, 100, 103, 108, and no sign-off run has been made with them yet. Bank 96 is not a fault of the
  design, as the r10 record said: the state in which it differs is not
  reached (argument and simulation monitors, no proof;
  `runs/run11_release.rst`, section 6).

## RTL freeze

The RTL was frozen at commit ee4e298 (the assertions wait for the first
reset, which the gate-level runs from a random start called for). A later
change to `rtl/` needs a reason from a report, a review finding or a
failing test. The changes since the freeze are these.

| Commit  | Change to `rtl/`                                              | Called for by                                                  |
|---------|---------------------------------------------------------------|----------------------------------------------------------------|
| 4ef6753 | reset scan bypass moved behind the distribution stages        | the top's crossings check at sign-off, run r07 (reset crossing) |
| 2dbcc57 | expiry of lost requeues, displaced weight write, assertion gate on a whole reset | review cases R2 and R3 (design review, section 4); random-start resets of the gate-level runs |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutants checks at every level, the
equivalence proofs of mutant survivors (`tests/proofs`), coverage
of the RTL (at least 90% of lines and branches), the bank figures, the
review runs (a run listed under `bench_review` in `signoff/pending` may
fail, and must not pass), the resets run from random two-state starts at
four seeds, synthesis with the SLVT check, equivalence of every
synthesized netlist, the layout flow of every level to GDS with its gate
(which times the final layout with OpenSTA), equivalence of every final
netlist with scan held off, the early constraint checks, the floorplan
check and the own target checks on their bad inputs. The continuous
integration service ran `.ci/run` on commit 690b7a4 in 2,429 s. A clean `.ci/run` with an empty HOME on the release
commit 6041680, in a fresh clone on this machine, passed all 13 steps in
2,204 s (other work held up to four of the 15 cores meanwhile), and on
commit 0252696, with the new case runs and the proof step, all 14 steps
in 2,239 s.
The top's mutant check takes about 38 minutes at two jobs, 80% of it in
proofs, most of them for the survivors, so each survivor that a test kills
shortens it by 4 to 6 minutes.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on the two partitions side by side and then on the top,
the scan shift and four-state checks on the final netlists, flat timing
across the levels, the own target checks and the hand-off views. `make
views` builds the views alone into `build/views/` (GDS, LEF, Liberty at
three corners, netlist, SPEF, and a stand-alone SDC by mode whose slack is
checked against the sign-off run in a plain timing session); it reads the
sign-off runs. Other targets: `make synth`, `make bench`, `make coverage`,
`make bench-review-runs`, `make bench-random-resets`, `make scan-shift`,
`make four-state`, `make flat-timing`, `make targets`, `make early`, `make mutant-proofs`, `make
equiv-final`, `make flow-views-cases` (the hand-off check on bad inputs)
and `make -f flow/flow.mk flow-pictures` (the layout pictures in `runs/pictures`).

The project needs the `signoff` command (only its SIGNOFF PASS counts as
signed off), the open tools of the OpenROAD flow (OpenROAD, OpenSTA,
Yosys, KLayout, Verilator) with the ASAP7 platform, and four tools for
synthesis, layout, simulation and equivalence that are named, with their
versions and the step each runs, in `tools/README.rst`.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two memories and the clock gate |
| `tb/`, `model/`, `tests/` | bench, reference model, generated cases, unit benches, bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing and repair scripts |
| `designs/`, `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, cell mix, flat timing, targets, bank figures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | tool settings and commands |
