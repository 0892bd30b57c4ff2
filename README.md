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

![Top-level floorplan after placement: four banks in the quadrants, the spine with the keep-out and the selector](runs/pictures/shp_top_place.png)

**Status: not signed off.** Every level is synthesized at full size and
taken through placement, clock tree and global route; no level is routed in
detail yet, and the sign-off command has not been run whole at any level.
The open items stand in `signoff/pending`.

## Targets and results

The figures below come from commit 4c4362c (layout run r04 from a clean
checkout, and the bench at seed 1), except where a row names another run. Slack is at the SS
corner at global route, before parasitic extraction.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, 5% OCV, 25 ps | bank -60.8 ps, selector +0.4 ps, top +20.8 ps | r04, global route | open (bank) |
| Hold at SS and FF | 8 ps | bank +0.1 ps, selector -6.5 ps, top +9.9 ps | r04, global route | open (selector) |
| Register port clock | 200 MHz, asynchronous | constrained, crossings bounded to one core period | constraints | not measured at layout |
| Throughput, banks spread | one departure per 3 cycles | 2.530 cycles (workload), 2.515 (4,096 tunnels at half rate) | bench | met in simulation |
| Commit loop, one bank alone | at most 12 cycles, equal for all banks | 10.000 cycles, spread 0.000 | bench commit_loop | met in simulation |
| Starting utilization | banks 62%, selector 68% | 61.6%, 68.3% | r04 floorplan check | met |
| Outline | 1.3:1 east-west | 411.91 x 315.36 um, 1.306:1 | r04 floorplan check | met |
| Plain channels | at most 12 um | 11.83 um | r04 floorplan check | met |
| Keep-out | 30 x 30 um, 35 um north of center, cells and M1 to M7 | placed and checked | r04 floorplan check | met |
| Layers | partitions M1 to M6, top M7, power M8 and M9 | set in the flow and checked | floorplan check | met at global route |
| Static IR drop | 3% per rail (top 2.4%, partitions 0.6%) | not run | | open |
| SLVT share | at most 25% of cells | bank 4.1%, selector 7.1%, top 3.4% | synthesized netlists | met in synthesis |
| Size | about 290,000 placed cells, 48 macros | 317,997 placed cells, 48 macros | r04 | 9% over, reported |
| Global-route overflow | none | bank 63,906, selector 1,394, top 1,284 | r04 | open |
| Scan | full scan, chains of at most 1,024 | 59 chains; shift simulation passes at bank and selector | placed DEFs | top not shifted yet |
| Mutants | 26 of 30 and 14 of 20 | bank 23/14, selector 28/19, top 23/14 | CI draw at 4c4362c | open (bank, top) |
| Coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | bench at 732197d | met, not yet in CI |

BUCKETS stays at 1,024: at 512 the bank placed at 47,679 cells (run r02),
which would put the design near 222,000, farther from 290,000 than the
317,997 measured at 1,024.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model, the
RTL of every unit at full size, the self-checking top-level bench with ten
runs (all pass at seeds 1 to 4), the commit loop and throughput in
simulation, constraints for func and shift at every level, synthesis with
equivalence to the RTL, scan insertion with twelve bank, six selector and
five top chains, the four-state reset check, and the floorplan with its own
check.

Open, each with its figure in `signoff/pending`:

- The bank misses setup by 60.8 ps at global route and overflows by 63,906
  tracks, all in the wheels; it is not routed. The selector misses hold by
  6.5 ps and overflows by 1,394 tracks, the top by 1,284.
- No detailed routing, GDS, extraction, flat timing, power or IR drop has
  been run, so the sign-off command has run only its lock, design, bench,
  mutants and early checks.
- Mutants at the bank and the top survive above the limit.
- The netlist proved equal to the RTL is the synthesized one; the layout's
  last netlist is not yet proved.
- The resets from a random two-state start are left to the sign-off
  command's gate-level runs, because the RTL's assertions fire before reset
  has acted in such a start; the four-state check starts from unknown state
  instead.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutants checks at every level,
synthesis with the SLVT check, equivalence of every synthesized netlist,
the layout flow of every level as far as global route with its gate, the
early constraint checks and the floorplan check.

Other targets: `make synth`, `make bench`, `make scan-shift`,
`make four-state`, `make early`, and `make signoff` (not yet complete,
because the flow stops before detailed routing).

The project needs the `signoff` command, the open tools of the OpenROAD
flow (OpenROAD, Yosys, KLayout, Verilator) with the ASAP7 platform, and four
tools for synthesis, layout, simulation and equivalence that are named,
with their versions and the step each runs, in `tools/README.rst`.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two memories and the clock gate |
| `tb/`, `model/`, `tests/` | bench, reference model, generated cases, unit benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and clock-tree scripts |
| `designs/`, `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, cell mix |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool settings and commands |
