#!/usr/bin/env python3
# ============================================================================
# summary.py  Table of every target check, and rows for the misses
# ============================================================================

import argparse
import json
import os
import sys

import rows

COLUMNS = ("target", "limit", "measured", "level", "status")


def exit_row(spec):
    """A row from a command's exit code: 0 passes, 1 misses, any other
    code means that the command could not judge. A command that the
    project does not hold yet is reported as absent."""
    target, level, code, log = spec.split(":", 3)
    if code == "absent":
        return rows.row(target, level, "exit 0", "not run, no rule yet (%s)" % log, "report")
    code = int(code)
    status = {0: "pass", 1: "miss"}.get(code, "error")
    faults = []
    if os.path.isfile(log):
        with open(log) as handle:
            faults = [line.strip() for line in handle if line.strip().startswith("FAIL ")]
    measured = "exit %d, see %s" % (code, log)
    if faults:
        measured = "exit %d, %d faults such as '%s', see %s" % (code, len(faults), faults[0][5:], log)
    return rows.row(target, level, "exit 0", measured, status)


def load(path):
    if not os.path.isfile(path):
        return [rows.row(os.path.basename(path), "", "runs", "cannot run: %s was not written" % path, "error")]
    try:
        with open(path) as handle:
            found = json.load(handle)
        if not found:
            raise ValueError("no rows")
        for item in found:
            if set(item) < {"target", "level", "limit", "measured", "status"} or item["status"] not in rows.STATUSES:
                raise ValueError("unknown row %s" % item)
        return found
    except ValueError as error:
        return [rows.row(os.path.basename(path), "", "runs", "cannot run: %s: %s" % (path, error), "error")]


def table(found):
    widths = [max(len(column), *(len(str(item[column])) for item in found)) for column in COLUMNS]
    lines = ["  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for item in found:
        lines.append("  ".join(str(item[column]).ljust(width) for column, width in zip(COLUMNS, widths)).rstrip())
    return lines


def expect_miss(found, errors):
    """Each check on its bad input must miss, and none may fail to run,
    except the rows named in errors, whose input the check must refuse."""
    def caught(item):
        if (item["target"], item["level"]) in errors:
            return item["status"] == "error"
        return item["status"] == "miss"

    wrong = [item for item in found if not caught(item) and item["status"] != "report"]
    for item in found:
        print("  %-6s %-18s %-13s %s" % (item["status"], item["target"], item["level"], item["measured"]))
    judged = sum(1 for item in found if caught(item))
    missing = errors - {(item["target"], item["level"]) for item in found if item["status"] == "error"}
    for target, level in sorted(missing):
        print("  absent %-18s %-13s no row refused its input" % (target, level))
    print("target cases: %d faults caught, %d not caught" % (judged, len(wrong) + len(missing)))
    return 1 if wrong or missing or not judged else 0


def main():
    parser = argparse.ArgumentParser(description="Table of every target check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--exit-row", action="append", default=[], help="TARGET:LEVEL:CODE:LOG")
    parser.add_argument("--expect-miss", action="store_true",
                        help="bad inputs: every judged row must miss")
    parser.add_argument("--expect-error", action="append", default=[], metavar="TARGET:LEVEL",
                        help="with --expect-miss, a row that must report that its input cannot be used")
    parser.add_argument("results", nargs="*", help="rows written by the checks")
    args = parser.parse_args()

    found = []
    for path in args.results:
        found.extend(load(path))
    for spec in args.exit_row:
        found.append(exit_row(spec))
    if not found:
        found.append(rows.row("targets", "", "runs", "cannot run: no checks were given", "error"))

    if args.expect_miss:
        return expect_miss(found, {tuple(spec.split(":", 1)) for spec in args.expect_error})

    lines = table(found)
    misses = [item for item in found if item["status"] in ("miss", "error")]
    passed = sum(1 for item in found if item["status"] == "pass")
    verdict = "targets: %d passed, %d failed" % (passed, len(misses))
    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + ["", verdict]) + "\n")

    print("\n".join(lines))
    if misses:
        print("\nRows for the pending list:")
        for item in misses:
            if item["status"] == "miss":
                print("%s %s %s, limit %s" % (item["target"], item["level"], item["measured"], item["limit"]))
            else:
                print("%s %s %s" % (item["target"], item["level"] or "all", item["measured"]))
    print(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
