#!/usr/bin/env python3
# ============================================================================
# ir_sum.py  Static drop of the top and a partition, added per rail
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

import rows

DROP_LIMIT = 3.0
SHARES = {"shp_top": 2.4, "shp_bank": 0.6, "shp_selector": 0.6}
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


class RunError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def worst_drops(folder, layout, rails):
    """Worst drop per rail, in percent of the supply, from one level's
    sign-off run. The run must have judged this very layout."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise RunError("no sign-off run in %s" % folder)
    with open(path) as handle:
        report = json.load(handle)
    if layout is not None:
        if not os.path.isfile(layout):
            raise RunError("cannot read %s" % layout)
        judged = {os.path.realpath(name): digest for name, digest in report.get("inputs", {}).items()}
        if judged.get(os.path.realpath(layout)) != sha256(layout):
            raise RunError("the run in %s did not judge the current %s" % (folder, layout))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise RunError("the run in %s has no ir check" % folder)
    drops = {}
    for item in check.get("items", []):
        if item.get("status") == "error":
            raise RunError("ir did not run in %s: %s" % (folder, item.get("text", "")[:120]))
        rail = item.get("name", "").split("/")[-1]
        if rail not in rails:
            continue
        match = PERCENT.search(item.get("text", ""))
        if not match:
            raise RunError("no drop in the ir item %s of %s: %s" % (item["name"], folder, item.get("text", "")[:80]))
        drops[rail] = max(drops.get(rail, 0.0), float(match.group(1)))
    missing = [rail for rail in rails if rail not in drops]
    if missing:
        raise RunError("the ir check in %s gives no drop for %s" % (folder, " ".join(missing)))
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static drop of the levels, added per rail")
    parser.add_argument("--top", required=True, help="RUN_FOLDER[:DEF] of the top's sign-off run")
    parser.add_argument("--partition", action="append", required=True, help="NAME=RUN_FOLDER[:DEF]")
    parser.add_argument("--rails", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def split(spec):
        folder, _, layout = spec.partition(":")
        return folder, layout or None

    result = []
    try:
        top = worst_drops(*split(args.top), args.rails)
        for spec in args.partition:
            name, _, rest = spec.partition("=")
            partition = worst_drops(*split(rest), args.rails)
            for rail in args.rails:
                total = top[rail] + partition[rail]
                measured = "%.2f%% (top %.2f%% + %s %.2f%%)" % (total, top[rail], name, partition[rail])
                over = [level for level, drop in (("shp_top", top[rail]), (name, partition[rail]))
                        if drop > SHARES[level]]
                note = "over its share at %s" % " and ".join(over) if over else ""
                result.append(rows.judged("ir_drop_%s" % rail, name, "at most %.0f%% together" % DROP_LIMIT,
                                          measured, total <= DROP_LIMIT + 1e-9, note))
    except (RunError, OSError, ValueError, KeyError) as error:
        result.append(rows.row("ir_drop", "shp_top", "runs", "cannot run: %s" % error, "error"))
    rows.write(args.out, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
