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
# on the 90% that the data path takes, and what is left over for skew.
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


def main():
    parser = argparse.ArgumentParser(description="Spread and insertion delay at the port registers")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=ARRIVALS")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER:CORNER=ARRIVALS of a partition, for the boundary spread at the top")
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

        # Partition edges across the levels
        if args.level == "shp_top":
            parts = []
            worst = 0.0
            for name, (arrivals, path) in corners.items():
                pins, copies = boundary(arrivals, partitions.get(name, {}))
                worst = max(worst, spread(pins))
                parts.append("%s %.1f ps" % (name, spread(pins)))
            measured = "%s over %d registers of the top and %d partitions" % (", ".join(parts), len(pins), len(copies))
            result.append(rows.judged("boundary_skew", args.level, SKEW_LIMIT, measured, worst <= SKEW_LIMIT_PS))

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
