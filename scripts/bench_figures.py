#!/usr/bin/env python3
# ============================================================================
# bench_figures.py  Commit loop and throughput of every bank
# ============================================================================

import argparse
import re
import sys

BANKS = 4

# Targets of the Lenzburg-SHP Shaper Specification, section 4: the loop is
# designed at 10 cycles for every bank, a bank alone must sustain one
# departure in 12 cycles, and the banks together one in 3 cycles.
LOOP_CYCLES = 10
BANK_INTERVAL_LIMIT = 12
DEPARTURE_INTERVAL_LIMIT = 3.0
SPREAD_LIMIT = 0.0

FIGURE_LINE = re.compile(r"^FIGURE ([a-z][a-z0-9_]*) (-?[0-9]+(?:\.[0-9]+)?)$")


# ============================================================================
# Logs
# ============================================================================

def read_logs(paths):
    """Figures of passed runs; a failed run or a malformed figure is an error."""
    figures = {}
    errors = []
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            errors.append("cannot read %s: %s" % (path, error.strerror))
            continue
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            errors.append("%s does not end a passed run" % path)
        for number, line in enumerate(lines, 1):
            if not line.startswith("FIGURE"):
                continue
            match = FIGURE_LINE.match(line.strip())
            if not match:
                errors.append("%s:%d: unparsed figure line: %s" % (path, number, line.strip()))
                continue
            name, value = match.group(1), float(match.group(2))
            if name in figures and figures[name][0] != value:
                errors.append("%s:%d: %s given twice, %g and %g" % (path, number, name, figures[name][0], value))
            figures[name] = (value, path)
    return figures, errors


# ============================================================================
# Targets
# ============================================================================

def judge(figures):
    """Rows of the table, the pending rows of every missed target, and the missing figures."""
    rows = []
    pending = []
    missing = []

    def figure(name):
        if name not in figures:
            missing.append("figure %s missing from the bench logs" % name)
            return None
        return figures[name][0]

    for bank in range(BANKS):
        loop = figure("commit_loop_cycles_bank%d" % bank)
        rate = figure("departures_per_cycle_bank%d" % bank)
        loop_ok = loop is not None and loop == LOOP_CYCLES
        rate_ok = rate is not None and rate > 0 and 1.0 / rate <= BANK_INTERVAL_LIMIT
        rows.append(("bank %d" % bank,
                     "-" if loop is None else "%g" % loop, "exactly %d" % LOOP_CYCLES,
                     "-" if rate is None else "%.4f" % rate, "at least 1/%d" % BANK_INTERVAL_LIMIT,
                     "pass" if loop_ok and rate_ok else "FAIL"))
        if loop is not None and not loop_ok:
            pending.append(("commit_loop", "bank %d loop %g cycles, designed at exactly %d" % (bank, loop, LOOP_CYCLES)))
        if rate is not None and not rate_ok:
            pending.append(("bank_throughput", "bank %d alone %.4f departures per cycle, at least 1/%d needed"
                            % (bank, rate, BANK_INTERVAL_LIMIT)))

    spread = figure("commit_loop_spread_cycles")
    interval = figure("departure_interval_cycles")
    spread_ok = spread is not None and spread <= SPREAD_LIMIT
    interval_ok = interval is not None and interval <= DEPARTURE_INTERVAL_LIMIT
    rows.append(("spread", "-" if spread is None else "%g" % spread, "%g" % SPREAD_LIMIT, "", "",
                 "pass" if spread_ok else "FAIL"))
    rows.append(("all banks", "", "", "-" if interval is None else "%.3f cycles" % interval,
                 "at most %g cycles" % DEPARTURE_INTERVAL_LIMIT, "pass" if interval_ok else "FAIL"))
    if spread is not None and not spread_ok:
        pending.append(("commit_loop_spread", "banks differ by %g cycles in their loops, 0 needed" % spread))
    if interval is not None and not interval_ok:
        pending.append(("departure_interval", "%.3f cycles per departure over all banks, at most %g needed"
                        % (interval, DEPARTURE_INTERVAL_LIMIT)))
    return rows, pending, missing


def table(rows):
    header = ("Load", "Loop", "Target", "Throughput", "Target", "Result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold the bench figures of every bank to the specification")
    parser.add_argument("logs", nargs="+", help="bench logs (the commit_loop and workload runs)")
    parser.add_argument("--table", help="also write the table to this file")
    arguments = parser.parse_args()

    figures, errors = read_logs(arguments.logs)
    rows, pending, missing = judge(figures)
    errors += missing
    text = table(rows)
    sys.stdout.write(text)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(text)

    for error in errors:
        print("error: %s" % error)
    if pending:
        print("rows for signoff/pending while these targets are missed:")
        for key, reason in pending:
            print("%-30s %s" % (key, reason))
    if errors or pending:
        print("bench figures: FAIL")
        return 1
    print("bench figures: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
