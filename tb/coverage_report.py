#!/usr/bin/env python3
# ============================================================================
# coverage_report.py  Line and branch coverage of the RTL
# ============================================================================

import argparse
import collections
import os
import re
import sys

# A point of the simulator's coverage file is a record of key and value
# pairs, each key preceded by \x01 and each value by \x02, and its count.
POINT_LINE = re.compile(r"^C '(.*)' (\d+)$")


def read_points(path):
    points = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = POINT_LINE.match(line)
            if not match:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            fields = {}
            for pair in match.group(1).split("\x01")[1:]:
                key, _, value = pair.partition("\x02")
                fields[key] = value
            points.append((fields, int(match.group(2))))
    return points


def summarize(points, rtl_dir):
    """Every point of a module's instances counts once, as reached when any instance reached it."""
    merged = {}
    for fields, count in points:
        path = os.path.normpath(fields.get("f", ""))
        if not path.startswith(rtl_dir + os.sep):
            continue
        kind = fields.get("t", "line")
        key = (path, int(fields.get("l", 0)), fields.get("n", ""), kind, fields.get("o", ""))
        merged[key] = merged.get(key, 0) + count
    totals = collections.defaultdict(lambda: [0, 0])
    per_file = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
    missed = []
    for (path, line, _, kind, comment), count in sorted(merged.items()):
        group = "branch" if kind == "branch" else "line"
        totals[group][1] += 1
        per_file[path][group][1] += 1
        if count > 0:
            totals[group][0] += 1
            per_file[path][group][0] += 1
        else:
            missed.append("%s:%d: %s %s" % (path, line, group, comment))
    return totals, per_file, missed


def percent(pair):
    return 100.0 * pair[0] / pair[1] if pair[1] else 0.0


def main():
    parser = argparse.ArgumentParser(description="Hold the RTL's line and branch coverage to a minimum")
    parser.add_argument("data", help="merged coverage file of all runs")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--min-lines", type=float, default=90.0)
    parser.add_argument("--min-branches", type=float, default=90.0)
    parser.add_argument("--uncovered", help="write every point not reached to this file")
    arguments = parser.parse_args()

    try:
        points = read_points(arguments.data)
    except (OSError, ValueError) as error:
        print("coverage: FAIL, %s" % error)
        return 1
    totals, per_file, missed = summarize(points, os.path.normpath(arguments.rtl))
    if not totals["line"][1] or not totals["branch"][1]:
        print("coverage: FAIL, no line or branch points of %s in %s" % (arguments.rtl, arguments.data))
        return 1

    width = max(len(path) for path in per_file)
    print("%-*s  %18s  %18s" % (width, "File", "Lines missed", "Branches missed"))
    for path in sorted(per_file):
        lines = per_file[path]["line"]
        branches = per_file[path]["branch"]
        print("%-*s  %8d of %7d  %8d of %7d" % (width, path, lines[1] - lines[0], lines[1],
                                                 branches[1] - branches[0], branches[1]))
    line_percent = percent(totals["line"])
    branch_percent = percent(totals["branch"])
    print("lines    %6.2f%% (%d of %d), at least %g%% needed"
          % (line_percent, totals["line"][0], totals["line"][1], arguments.min_lines))
    print("branches %6.2f%% (%d of %d), at least %g%% needed"
          % (branch_percent, totals["branch"][0], totals["branch"][1], arguments.min_branches))
    if arguments.uncovered:
        with open(arguments.uncovered, "w") as handle:
            handle.write("\n".join(missed) + "\n")
    if line_percent < arguments.min_lines or branch_percent < arguments.min_branches:
        print("coverage: FAIL")
        return 1
    print("coverage: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
