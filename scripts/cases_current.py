#!/usr/bin/env python3
# ============================================================================
# cases_current.py  Committed bench scripts against their generator
# ============================================================================

import argparse
import filecmp
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--generator", default="tests/cases/gen_cases.py")
parser.add_argument("--model", default="model")
parser.add_argument("--cases", default="tests/cases", help="folder of the committed scripts")
parser.add_argument("--work", required=True)
parser.add_argument("--present-only", action="store_true",
                    help="compare only the scripts that the cases folder holds")
args = parser.parse_args()

# The generator writes beside itself, so it runs from a copy
shutil.rmtree(args.work, ignore_errors=True)
generated = os.path.join(args.work, "tests", "cases")
os.makedirs(generated)
shutil.copy(args.generator, generated)
shutil.copytree(args.model, os.path.join(args.work, "model"))
run = subprocess.run([sys.executable, os.path.join(generated, os.path.basename(args.generator))],
                     capture_output=True, text=True)
if run.returncode != 0:
    print(run.stdout + run.stderr)
    sys.exit(f"cases: the generator failed with exit {run.returncode}")

written = sorted(name for name in os.listdir(generated) if name.endswith(".hex"))
if not written:
    sys.exit("cases: the generator wrote no script")

faults = []
compared = 0
for name in written:
    committed = os.path.join(args.cases, name)
    if not os.path.exists(committed):
        if not args.present_only:
            faults.append(f"{name}: written by the generator, not committed")
        continue
    compared += 1
    if not filecmp.cmp(committed, os.path.join(generated, name), shallow=False):
        faults.append(f"{name}: differs from what the generator writes")
if compared == 0:
    faults.append("no committed script was compared")

for fault in faults:
    print("cases:", fault)
print(f"cases: {compared} scripts compared, {len(faults)} faults")
sys.exit(1 if faults else 0)
