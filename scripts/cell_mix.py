#!/usr/bin/env python3
# ============================================================================
# cell_mix.py  Cell count and threshold mix of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVORS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def count(path):
    flavors = Counter()
    others = Counter()
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            for suffix, flavor in FLAVORS.items():
                if cell.endswith(suffix):
                    flavors[flavor] += 1
                    break
            else:
                others[cell] += 1
    return modules, flavors, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-percent", type=float, required=True)
    args = parser.parse_args()

    modules, flavors, others = count(args.netlist)
    cells = sum(flavors.values())
    if modules != 1:
        print(f"{args.netlist}: {modules} modules, expected one flat module")
        return 1
    if cells == 0:
        print(f"{args.netlist}: no kit cells found")
        return 1

    slvt = 100.0 * flavors["SLVT"] / cells
    print(f"{args.netlist}")
    print(f"  kit cells   {cells}")
    for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"  {flavor:<11} {flavors[flavor]:>7}  {100.0 * flavors[flavor] / cells:5.1f}%")
    for cell, number in sorted(others.items()):
        print(f"  {cell:<11} {number:>7}  macro or block")

    if slvt > args.max_slvt_percent:
        print(f"  FAIL: SLVT share {slvt:.1f}% is above {args.max_slvt_percent:g}%")
        return 1
    print(f"  pass: SLVT share {slvt:.1f}% is within {args.max_slvt_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
