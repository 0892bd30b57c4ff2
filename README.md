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

![Final layout of the top (run r09, 480 x 437 px): banks blue, selector green, top-level cells violet, table and head memories orange and yellow, M9 and M8 grid as dark lines, keep-out hatched red](runs/pictures/shp_top_final.png)

**Status: not signed off.** In run r09 (`make signoff` from a clean
checkout of commit 2f1d804) every level was routed to GDS with 0 router
faults and taken through the whole sign-off command. The selector reads
SIGNOFF PASS. The bank passes every check but one setup path, 4.3 ps short
at an input port. The top passes its static drop, timing, routing and
DRC, and fails on its partitions' scan_out ports (no clocked arc in the
partitions' views), 31 pins up to 2.8 ps over the slew limit and two
unbuffered scan_out ports. The open items stand in `signoff/pending`.

## Targets and results

The figures below come from run r09 at commit 2f1d804 (the sign-off
command's own extraction, SS and FF corners, 5% OCV, 25 ps setup and 8 ps
hold uncertainty), and from the bench at seed 1, except where a row names
another source. Figures that touch the memories rest on their typical-only
timing and power views and are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | bank -4.3 ps, selector +8.4 ps, top +44.7 ps; flat +26.8 ps | r09 sign-off, flat timing | open (bank) |
| Hold at SS and FF | 8 ps uncertainty | bank +8.4 ps, selector +9.9 ps, top +5.4 ps; flat +5.0 ps (+14.9 ps across partition edges) | r09 sign-off, flat timing | met |
| Register port clock | 200 MHz, asynchronous | timed at the top, register crossings bounded to one core period | r09 sign-off | met |
| Throughput, banks spread | one departure per 3 cycles | 2.526 cycles | bench workload | met in simulation |
| Commit loop, each bank alone | at most 12 cycles, equal for all banks | 10 cycles in every bank, spread 0 (table below) | bench commit_loop | met in simulation |
| Single bank alone | one departure per 12 cycles | one per 10 cycles in every bank | bench commit_loop | met in simulation |
| Paced tunnels | at least 1/W of the egress rate | a paced tunnel of W = 32 gets one frame every 850 to 900 cycles where one every 96 is owed | bench r1_paced | open (review case R1) |
| Starting utilization | banks 62%, selector 68% | 61.5%, 68.3% | utilization_start target (r09) | met |
| Outline | 1.3:1 east-west, top at most 132,000 um2 | 411.91 x 315.36 um (r07), bank 25,656 um2, selector 4,376 um2 | r09 sign-off goals | met |
| Keep-out | 30 x 30 um, 35 um north of center, cells and M1 to M7 | no cell or M1 to M7 shape inside; the obstruction is kept in the final DEF | keepout targets (r08) | met |
| Static IR drop | 3% per rail (top 2.4%, partitions 0.6%) | top 1.81% VDD, 2.16% VSS (fed at 48 pads); bank 0.461%, 0.477%; selector 0.261%, 0.299% | r09 sign-off | met |
| SLVT share | at most 25% of cells | bank 6.7%, selector 4.2%, top 2.9%, all 6.3% of placed cells | slvt_share target (r09) | met |
| Size | about 290,000 placed cells, 48 macros | 269,373 placed cells (4 x 59,986 + 17,836 + 11,593), 48 macros | r09 sign-off | 7.1% under, reported |
| Routing | no faults | 0 at every level | r09 sign-off | met |
| DRC and LVS | no class of error beyond a stock block's | passed at every level | r09 sign-off | met |
| Mutants | 26 of 30 and 14 of 20 | passed at every level that ran them | r09 sign-off | met |
| Coverage | 90% of lines and branches | 99.24% lines, 98.05% branches | make coverage | met |

The bank figures of the bench are listed below, bank by bank, from the
commit_loop run at seed 1 (bench-figures, r09 sign-off record). The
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

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the
RTL of every unit at full size, the self-checking bench with its runs
(every listed run passes at seeds 1 to 4), the review runs of the changed
scheduling rules with R2 and R3 fixed, resets from random two-state starts,
mutants and coverage, constraints for func and shift at every level,
synthesis with equivalence to the RTL, equivalence of every final netlist
with scan held off, the layout of every level to GDS with a repair stage
on the routed database, the selector's whole sign-off, the supply grid of
every level (static drop met at every level and summed), the keep-out
obstruction through the final DEF, the port budgets, the hand-off views
with a stand-alone SDC, the floorplan record and the integration notes.

Open, each with its figure in `signoff/pending`:

- The bank misses setup by 4.3 ps from ev_data[9] into its intake register.
  The input budget counts from the reference register's late arrival, and
  the capturing register is clocked 47 ps earlier. The layout tool times
  the reference pin early, so its repair reads the path as met.
- The top's scan_out ports read as unconstrained and as asynchronous
  crossings, because the partitions' timing views are written with scan_en
  held at 0 and lose the clk to scan_out arcs. 31 scan-enable pins of the
  event queues are up to 2.8 ps over the 320 ps slew limit, and scan_out[50]
  and scan_out[51] reach a partition pin with no buffer. The top's check
  of the levels stays open while the bank fails.
- Clock spread at the top's partition edges is 39.6 ps slow and 37.2 ps
  fast (r09, 68.1 and 54.1 ps in r07) against 20.8 ps, and is not yet
  mended.
- The summed static drop was not judged by the target check in r09,
  because the top's final DEF was exported again after its sign-off run.
  The sign-off figures add up to at most 2.64% (VSS, top and bank) against
  3%.
- Review case R1: paced tunnels whose every departure needs a jump get a
  fraction of 1/W (bench run r1_paced, listed). The second read of the new
  rules found a high fault of the same cause (E1), an expiry counted from
  the grant rather than the transfer (E2) and smaller faults, in
  `doc/design_review.rst`.
- Mutant survivors, listed by the sign-off runs (bank 12, 13, 17, 18, 91,
  94; selector 15, 17, 99), have no killing test yet.

On the r09 layouts the scan shift and four-state checks and flat timing
pass, and the target checks pass 16 items and miss 2 (the clock spread at
the partition edges, and the summed drop, which could not run). The
hand-off views were not built from r09 in this session.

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
command's lock, design, bench and mutants checks at every level, coverage
of the RTL (at least 90% of lines and branches), the bank figures, the
review runs (a run listed under `bench_review` in `signoff/pending` may
fail, and must not pass), the resets run from random two-state starts at
four seeds, synthesis with the SLVT check, equivalence of every
synthesized netlist, the layout flow of every level to GDS with its gate
(which times the final layout with OpenSTA), equivalence of every final
netlist with scan held off, the early constraint checks, the floorplan
check and the own target checks on their bad inputs. A clean run of
`.ci/run` took 1,817 s at commit 2308dc8, before the review runs, the
random-start resets and the final-netlist equivalence (about 2 minutes
together) were added.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on the two partitions side by side and then on the top,
the scan shift and four-state checks on the final netlists, flat timing
across the levels, the own target checks and the hand-off views. `make
views` builds the views alone into `build/views/` (GDS, LEF, Liberty at
three corners, netlist, SPEF, and a stand-alone SDC by mode whose slack is
checked against the sign-off run in a plain timing session); it reads the
sign-off runs. Other targets: `make synth`, `make bench`, `make coverage`,
`make bench-review-runs`, `make bench-random-resets`, `make scan-shift`,
`make four-state`, `make flat-timing`, `make targets`, `make early`, `make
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
