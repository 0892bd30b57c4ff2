#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py  Bad inputs that flat timing must refuse
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parents[2]
sys.path.insert(0, str(PROJECT / "scripts"))

import flat_timing  # noqa: E402


# ============================================================================
# Inputs
# ============================================================================

def unknown_cell_netlist(source, target):
    # One buffer of the selector is given a cell name that no Liberty file
    # holds, which the timing engine would otherwise link as an empty box.
    text = source.read_text()
    changed, count = re.subn(r"^(\s*)BUFx2_ASAP7_75t_R(\s)", r"\1BUFx2_ASAP7_75t_Q\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"bad_inputs: no BUFx2_ASAP7_75t_R instance in {source}")
    target.write_text(changed)


def cases(args, out):
    selector_netlist, selector_spef = flat_timing.level_files(args, "shp_selector", "slow")
    unknown = out / "unknown_cell.v"
    unknown_cell_netlist(selector_netlist, unknown)

    constraints = out / "touched.sdc"
    constraints.write_text((PROJECT / "constraints" / "shp_top_func.sdc").read_text())

    stub = f"sh -c 'cat {HERE / 'unparsed_results.tsv'} > \"$FLAT_RESULT\"' stub"
    toucher = "sh -c 'touch \"$FLAT_SDC\"' stub"
    return [
        ("missing_spef", ["--spef", f"shp_bank:slow={out / 'missing.spef'}"], "missing input"),
        ("unknown_cell", ["--netlist", f"shp_selector={unknown}"], "which no Liberty file describes"),
        ("foreign_spef", ["--spef", f"shp_bank:slow={selector_spef}"], "parasitics"),
        ("silent_engine", ["--engine", "true"], "no results written"),
        ("unparsed_results", ["--engine", stub], "unparsed line"),
        ("changed_input", ["--sdc", f"func={constraints}", "--engine", toucher], "input changed during the run"),
    ]


# ============================================================================
# Runs
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run flat timing on each bad input and expect it to fail.")
    parser.add_argument("--source", choices=("signoff", "flow"), default="signoff")
    parser.add_argument("--build", default=str(PROJECT / "build"))
    parser.add_argument("--out", default=str(PROJECT / "build" / "flat" / "cases"))
    parser.add_argument("--run", default="python3 scripts/flat_timing.py",
                        help="command of the flat timing script, with its engine and CPU options")
    parser.add_argument("--only", nargs="+", help="names of the cases to run")
    args, extra = parser.parse_known_args()
    args.netlist = flat_timing.parse_overrides([item.split("=", 1)[1] for item in extra
                                                if item.startswith("--netlist=")], "netlist")
    args.spef = flat_timing.parse_overrides([item.split("=", 1)[1] for item in extra
                                             if item.startswith("--spef=")], "parasitics")
    args.build = Path(args.build).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    missed = []
    for name, options, expected in cases(args, out):
        if args.only and name not in args.only:
            continue
        command = shlex.split(args.run) + ["--source", args.source, "--build", str(args.build),
                                           "--modes", "func", "--corners", "slow",
                                           "--out", str(out / name)] + extra + options
        process = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
        reasons = [line for line in process.stdout.splitlines() if line.startswith("FAIL")]
        matching = [line for line in reasons if expected in line]
        caught = process.returncode != 0 and bool(matching)
        print(f"case {name}: {'refused' if caught else 'NOT REFUSED'}")
        for line in matching[:2]:
            print(f"  {line}")
        if not caught:
            missed.append(name)
            print(process.stdout[-2000:] + process.stderr[-2000:])

    print(f"bad inputs: {'all refused' if not missed else 'missed ' + ' '.join(missed)}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
