#!/usr/bin/env python3
# ============================================================================
# port_skew.py  Spread and insertion delay at the port registers
# ============================================================================

import argparse
import os
import statistics
import sys

import rows

# ----------------------------------------------------------------------------
# Skew left over from the period's shares
# ----------------------------------------------------------------------------

# A path between partitions gets 20% of the period in each partition and 50%
# in the top. The last 10% covers the setup uncertainty, the 5% late derate
# on the 90% that the data path takes, and what is left over for skew
# between that path's launch and capture clocks.
CORE_CLOCK = "clk"
PERIOD_NS = 0.833
KEPT_SHARE = 0.10
DATA_SHARE = 0.90
UNCERTAINTY_NS = 0.025
DERATE = 0.05
SKEW_LIMIT_PS = 1000.0 * (KEPT_SHARE * PERIOD_NS - UNCERTAINTY_NS - DERATE * DATA_SHARE * PERIOD_NS)
SKEW_LIMIT = "at most %.1f ps" % SKEW_LIMIT_PS


class ArrivalError(Exception):
    pass


def read_arrivals(path):
    """Late and early arrival in ps at each clock pin, by kind (port,
    partition:INSTANCE:MASTER, block_clock or clock_port) and clock. The time unit
    follows from the core clock's period."""
    if not os.path.isfile(path):
        log = os.path.splitext(path)[0] + ".log"
        last = ""
        if os.path.isfile(log):
            with open(log) as handle:
                lines = [line.strip() for line in handle if line.strip()]
            last = " (%s: %s)" % (log, lines[-1][:100]) if lines else ""
        raise ArrivalError("no arrivals in %s%s" % (path, last))
    periods = {}
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "period" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
                continue
            if len(fields) != 5 or not (fields[0] in ("port", "block_clock", "clock_port") or fields[0].startswith("partition:")):
                raise ArrivalError("%s:%d unparsed: %s" % (path, number, line[:80]))
            kind, pin, clocks, late, early = fields
            if not clocks or "," in clocks:
                raise ArrivalError("%s:%d clock pin %s has clocks '%s'" % (path, number, pin, clocks))
            arrivals.setdefault(kind, {}).setdefault(clocks, {})[pin] = (float(late), float(early))
    if CORE_CLOCK not in periods:
        raise ArrivalError("%s gives no period of %s" % (path, CORE_CLOCK))
    scale = 1000.0 * PERIOD_NS / periods[CORE_CLOCK]
    if abs(scale - round(scale)) > 0.01:
        raise ArrivalError("%s: period %s of %s is in no known unit" % (path, periods[CORE_CLOCK], CORE_CLOCK))
    return {kind: {clock: {pin: (late * scale, early * scale) for pin, (late, early) in pins.items()}
                   for clock, pins in clocks.items()}
            for kind, clocks in arrivals.items()}


def spread(pins):
    late = [value[0] for value in pins.values()]
    early = [value[1] for value in pins.values()]
    return max(max(late) - min(late), max(early) - min(early))


def core_pins(arrivals, kind, path):
    pins = arrivals.get(kind, {}).get(CORE_CLOCK)
    if not pins:
        raise ArrivalError("%s lists no %s register on %s" % (path, kind, CORE_CLOCK))
    return pins


def boundary(top, partitions):
    """Registers at both ends of every path that crosses a partition edge,
    in the chip's time: the top's registers that face a partition, and each
    partition copy's port registers moved by the arrival at its clock pin.
    A partition's own run drives its clock port through the SDC's driver,
    which the top's arrival at the pin already holds, so the arrival at
    that port's first loads is taken off its registers."""
    pins = {}
    for kind, clocks in top.items():
        if kind.startswith("partition:"):
            pins.update(clocks.get(CORE_CLOCK, {}))
    clock_pins = top.get("block_clock", {}).get(CORE_CLOCK, {})
    copies = {}
    for kind in top:
        if kind.startswith("partition:"):
            _, instance, master = kind.split(":", 2)
            copies[instance] = master
    if not copies:
        raise ArrivalError("the top lists no partition instance")
    for instance, master in sorted(copies.items()):
        if master not in partitions:
            raise ArrivalError("no arrivals of partition %s" % master)
        clock = [value for pin, value in clock_pins.items() if pin.startswith(instance + "/")]
        if len(clock) != 1:
            raise ArrivalError("instance %s has %d clock pins on %s" % (instance, len(clock), CORE_CLOCK))
        late, early = clock[0]
        inner, driver_late, driver_early = partitions[master]
        for pin, (inner_late, inner_early) in inner.items():
            pins["%s/%s" % (instance, pin)] = (late + inner_late - driver_late, early + inner_early - driver_early)
    return pins, sorted(copies)


# ----------------------------------------------------------------------------
# Launch and capture clocks of the paths across partition edges
# ----------------------------------------------------------------------------

SECTIONS = ("registers", "pairs", "edges")
DIRECTIONS = ("in", "out")
KINDS = ("register", "clock_gate")


def read_crossings(path, instances):
    """Clock arrivals at both ends of every register pair that the flat
    timing found across a partition edge, in ps, and which ends are clock
    gates. Every section must be there, in order, and each edge of each
    partition must have pairs."""
    if not os.path.isfile(path):
        raise ArrivalError("no crossing pairs in %s" % path)
    registers = {}
    gates = set()
    pairs = []
    edges = {}
    units = None
    seen = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            section = seen[-1] if seen else None
            try:
                if ended:
                    raise ValueError
                if kind == "units" and len(fields) == 2 and not seen:
                    units = fields[1]
                elif kind == "section" and len(fields) == 2 and fields[1] in SECTIONS:
                    due = SECTIONS[len(seen)] if len(seen) < len(SECTIONS) else None
                    if fields[1] != due:
                        raise ArrivalError("%s:%d section %s where %s is due" % (path, number, fields[1], due))
                    seen.append(fields[1])
                elif kind == "register" and len(fields) == 6 and section == "registers" and fields[3] in KINDS:
                    registers[fields[1]] = (float(fields[4]), float(fields[5]))
                    if fields[3] == "clock_gate":
                        gates.add(fields[1])
                elif kind == "pair" and len(fields) == 5 and section == "pairs" and fields[2] in DIRECTIONS:
                    pairs.append(tuple(fields[1:]))
                elif kind == "edge" and len(fields) == 5 and section == "edges" and fields[2] in DIRECTIONS:
                    edges[(fields[1], fields[2])] = (int(fields[3]), int(fields[4]))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise ArrivalError("%s:%d unparsed: %s" % (path, number, line.strip()[:80]))
    for section in SECTIONS:
        if section not in seen:
            raise ArrivalError("%s has no %s section" % (path, section))
    if not ended:
        raise ArrivalError("%s ends early" % path)
    if units != "1ps":
        raise ArrivalError("%s gives times in %s, not 1ps" % (path, units))
    for instance in instances:
        for direction in DIRECTIONS:
            found = sum(1 for pair in pairs if pair[:2] == (instance, direction))
            listed = edges.get((instance, direction), (0, None))[1]
            if not found or listed != found:
                raise ArrivalError("%s gives %d pairs on edge %s %s, against %s listed"
                                   % (path, found, instance, direction, listed))
    for edge, direction, launch, capture in pairs:
        for register in (launch, capture):
            if register not in registers:
                raise ArrivalError("%s gives no arrival at %s" % (path, register))
    return registers, gates, pairs


def crossing_skew(registers, pairs):
    """Capture less launch arrival of every pair, late against late and
    early against early, so that both ends carry the same derate. The
    most negative difference (capture early) takes setup margin, the most
    positive (capture late) hold margin. Worst pairs by edge, and over all."""
    worst = {}
    for pair in pairs:
        edge, direction, launch, capture = pair
        for index, arrival in enumerate(("late", "early")):
            difference = registers[capture][index] - registers[launch][index]
            entry = (difference, arrival, launch, capture,
                     registers[launch][index], registers[capture][index])
            for key in ((edge, direction), ("all", "")):
                capture_early, capture_late = worst.get(key, (entry, entry))
                if difference < capture_early[0]:
                    capture_early = entry
                if difference > capture_late[0]:
                    capture_late = entry
                worst[key] = (capture_early, capture_late)
    return worst


def crossing_report(path, figures, counts):
    """Worst pairs of each edge and corner, for the run record."""
    lines = ["Launch and capture clocks of the register pairs across partition edges",
             "Written by scripts/targets/port_skew.py from the flat timing. Times in ps,",
             "capture less launch, late against late or early against early.", ""]
    for (corner, scope), worst in figures.items():
        lines += ["%s corner, %s" % (corner, scope), ""]
        table = [("edge", "dir", "pairs", "sense", "skew", "arrival", "launch", "at", "capture", "at")]
        for key in sorted(worst, key=lambda key: (key[0] == "all", key)):
            for sense, entry in zip(("capture early", "capture late"), worst[key]):
                difference, arrival, launch, capture, launch_at, capture_at = entry
                table.append((key[0], key[1], str(counts[(corner, scope)].get(key, "")), sense, "%.1f" % difference,
                              arrival, launch, "%.1f" % launch_at, capture, "%.1f" % capture_at))
        widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
        for index, row in enumerate(table):
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if index == 0:
                lines.append("  ".join("-" * width for width in widths))
        lines.append("")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def boundary_rows(level, corners, crossings, instances, report):
    """The judged skew of the paths across partition edges, from the flat
    timing's pairs at each corner."""
    figures = {}
    counts = {}
    for name in corners:
        if name not in crossings:
            raise ArrivalError("no crossing pairs given for the %s corner" % name)
        registers, gates, pairs = read_crossings(crossings[name], instances)
        flops = [pair for pair in pairs if not gates & set(pair[2:])]
        for scope, chosen in (("all pairs", pairs), ("without clock gates", flops)):
            key = (name, scope)
            if not chosen:
                continue
            figures[key] = crossing_skew(registers, chosen)
            counts[key] = {}
            for edge, direction, launch, capture in chosen:
                counts[key][(edge, direction)] = counts[key].get((edge, direction), 0) + 1
            counts[key][("all", "")] = len({pair[2:] for pair in chosen})
    crossing_report(report, figures, counts)

    parts = []
    worst = 0.0
    for name in corners:
        capture_early, capture_late = figures[(name, "all pairs")][("all", "")]
        worst = max(worst, -capture_early[0], capture_late[0])
        part = "%s capture early %.1f ps, late %.1f ps" % (name, -capture_early[0], capture_late[0])
        if (name, "without clock gates") in figures and counts[(name, "without clock gates")] != counts[(name, "all pairs")]:
            capture_early, capture_late = figures[(name, "without clock gates")][("all", "")]
            part += " (without clock gates %.1f and %.1f ps)" % (-capture_early[0], capture_late[0])
        parts.append(part)
    first = counts[(corners[0], "all pairs")]
    measured = "%s over %d register pairs on %d edges" % (", ".join(parts), first[("all", "")], len(first) - 1)
    return rows.judged("boundary_skew", level, SKEW_LIMIT, measured, worst <= SKEW_LIMIT_PS,
                       "worst pairs in %s" % report)


def main():
    parser = argparse.ArgumentParser(description="Spread and insertion delay at the port registers")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=ARRIVALS")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER:CORNER=ARRIVALS of a partition, for the boundary spread at the top")
    parser.add_argument("--crossings", action="append", default=[],
                        help="CORNER=PAIRS from the flat timing, for the boundary skew at the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = []
    try:
        corners = {}
        for spec in args.corner:
            name, _, path = spec.partition("=")
            corners[name] = (read_arrivals(path), path)
        partitions = {}
        for spec in args.partition:
            key, _, path = spec.partition("=")
            master, _, corner = key.partition(":")
            arrivals = read_arrivals(path)
            drivers = list(arrivals.get("clock_port", {}).get(CORE_CLOCK, {}).values())
            if len(drivers) != 1:
                raise ArrivalError("%s gives %d clock ports of %s, so its port driver cannot be taken off"
                                   % (path, len(drivers), CORE_CLOCK))
            partitions.setdefault(corner, {})[master] = (core_pins(arrivals, "port", path),) + drivers[0]

        # Own ports of the level
        parts = []
        insertion = []
        worst = 0.0
        count = 0
        for name, (arrivals, path) in corners.items():
            pins = core_pins(arrivals, "port", path)
            worst = max(worst, spread(pins))
            count = len(pins)
            parts.append("%s %.1f ps" % (name, spread(pins)))
            late = [value[0] for value in pins.values()]
            insertion.append("%s %.0f ps (%.0f to %.0f)" % (name, statistics.mean(late), min(late), max(late)))
        measured = "%s over %d registers" % (", ".join(parts), count)
        if args.level == "shp_top":
            # Top ports face the queue manager, whose budgets count from the
            # mean arrival, so the period's shares set no limit on them
            result.append(rows.row("port_skew", args.level, "none derived, reported", measured, "report"))
        else:
            result.append(rows.judged("port_skew", args.level, SKEW_LIMIT, measured, worst <= SKEW_LIMIT_PS))
        result.append(rows.row("insertion_delay", args.level, "none derived, reported", ", ".join(insertion),
                               "report"))

        # Partition edges across the levels. The spread pools registers that
        # share no path, so it is only reported.
        if args.level == "shp_top":
            parts = []
            for name, (arrivals, path) in corners.items():
                pins, copies = boundary(arrivals, partitions.get(name, {}))
                parts.append("%s %.1f ps" % (name, spread(pins)))
            measured = "%s over %d registers of the top and %d partitions" % (", ".join(parts), len(pins), len(copies))
            result.append(rows.row("boundary_spread", args.level, "none derived, reported", measured, "report"))

            crossings = dict(spec.split("=", 1) for spec in args.crossings if "=" in spec)
            report = os.path.join(os.path.dirname(args.out) or ".", "boundary_pairs.txt")
            try:
                result.append(boundary_rows(args.level, list(corners), crossings, copies, report))
            except (ArrivalError, OSError, ValueError) as error:
                result.append(rows.row("boundary_skew", args.level, SKEW_LIMIT, "cannot run: %s" % error, "error"))

        # Other clocks
        others = {}
        for name, (arrivals, path) in corners.items():
            for clock, pins in sorted(arrivals.get("port", {}).items()):
                if clock != CORE_CLOCK:
                    others.setdefault(clock, []).append("%s %.1f ps over %d registers" % (name, spread(pins), len(pins)))
        for clock, parts in sorted(others.items()):
            result.append(rows.row("port_skew_%s" % clock, args.level, "none derived, reported", ", ".join(parts),
                                   "report"))
    except (ArrivalError, OSError, ValueError) as error:
        result.append(rows.row("port_skew", args.level, "runs", "cannot run: %s" % error, "error"))
    rows.write(args.out, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
