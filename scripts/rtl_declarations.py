#!/usr/bin/env python3
# ============================================================================
# rtl_declarations.py  Names used before their declaration in the RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# A name used before its declaration is read by the simulator as the later
# declaration, while synthesis follows the language and makes it an implicit
# one-bit net at a port connection. Each file is read with implicit nets
# turned off, so that both cases stop the elaboration.

parser = argparse.ArgumentParser()
parser.add_argument("--design", help="design description whose files and top are read")
parser.add_argument("--top", help="top module, when no design description is given")
parser.add_argument("--models", nargs="*", default=[], help="models read as they are")
parser.add_argument("files", nargs="*")
args = parser.parse_args()

if args.design:
    design = json.load(open(args.design))
    top = design["top"]
    files = design["files"]
else:
    top = args.top
    files = args.files
if not top or not files:
    sys.exit("rtl_declarations: no top or no files given")

yosys = shutil.which("yosys")
if yosys is None:
    sys.exit("rtl_declarations: yosys not found")

with tempfile.TemporaryDirectory() as folder:
    copies = []
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        with open(path) as source, open(copy, "w") as target:
            target.write("`default_nettype none\n")
            target.write(source.read())
        copies.append(copy)
    command = "read_slang --top %s %s" % (top, " ".join(args.models + copies))
    result = subprocess.run([yosys, "-p", command], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if "error:" in line]
    for line in errors:
        print("rtl_declarations: %s" % re.sub(r"\S*/([^/\s]+\.sv)", r"\1", line))
    if result.returncode != 0 or errors:
        print("rtl_declarations: %s FAIL" % top)
        sys.exit(1)
print("rtl_declarations: %s PASS (%d files)" % (top, len(files)))
