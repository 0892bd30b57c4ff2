#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py  Short excerpt of a sign-off report for runs/
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--title", required=True)
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)

print("# %s, written by scripts/signoff_excerpt.py from %s" % (args.title, args.report))
for name, check in report["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    status = check["status"].upper().replace("N/A", "N/A")
    count = "%d of %d items passed" % (passed, len(items)) if items else ""
    print("%-5s %-12s %s" % (status, name, count))
    for item in items:
        if item["status"] not in ("pass", "n/a"):
            print("      %s %s: %s" % (item["status"], item["name"], item["text"]))

figures = report["figures"]
keys = ("setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "placed_cells", "die_area_um2", "clock_skew_ns", "port_skew_ns", "power_mw")
print("figures: " + " ".join("%s=%s" % (key, figures[key]) for key in keys if key in figures))
print("SIGNOFF %s %s" % (report["verdict"], report["name"]))
