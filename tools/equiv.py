#!/usr/bin/env python3
# ============================================================================
# equiv.py  Equivalence of a level's netlist with its RTL
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Reference
    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.findings")]
    for lib in args.lib:
        reference += ["--lib", lib]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(reference + [os.path.abspath(f) for f in args.files], stdout=log, stderr=log) != 0:
            print(f"{args.top}: the reference could not be written, see {work}/ref.log")
            return 1

    # Job
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    # Several clocks leave glitches and crossings to the crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Proof: only exit 0 passes, since 2 is no answer
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=log)
    verdict = "no verdict line"
    with open(os.path.join(work, "run.log")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    print(f"{args.top}: {verdict[:160]}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
