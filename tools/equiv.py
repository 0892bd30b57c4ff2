#!/usr/bin/env python3
# ============================================================================
# equiv.py  Equivalence of a level's netlist with its RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_ports(source, target, top, ports):
    """Copy a netlist with outputs of its top turned into inner wires."""
    text = open(source).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"{top}: no module {top} in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    for port in ports:
        name = re.escape(port)
        header, count = re.subn(rf",\s*{name}(?=\s*[,)])", "", body, count=1)
        if count == 0:
            header, count = re.subn(rf"(\(\s*){name}\s*,\s*", r"\1", body, count=1)
        declared = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{name}\s*;", re.M)
        if count != 1 or not declared.search(header):
            raise SystemExit(f"{top}: output {port} not found in {source}")
        body = declared.sub(rf"\1wire\2 {port};", header, count=1)
    with open(target, "w") as out:
        out.write(text[:start.start()] + body + text[end:])


def merge_gate_copies(path):
    """Fold each clock gate copy NAME_copy into NAME: its registers go back
    onto the original's output. A copy is refused unless it has the same
    cell as its original, and an enable, a test enable and a clock that
    each come from the original's net through buffers alone (the router's
    hold fixing puts buffers on a copy's enable)."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^ (\S+) (\\\S+|\S+)\s+\((.*?)\);\n", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances[match.group(2)] = (match.group(1), pins, match.start(), match.end())
    drivers = {}
    for name, (cell, pins, start, end) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)

    def source(net):
        for _ in range(64):
            if net not in drivers or not drivers[net][0].startswith(("BUF", "HB")):
                return net
            net = drivers[net][1]["A"]
        return net

    removed = []
    renamed = {}
    for name, (cell, pins, start, end) in instances.items():
        if not (cell.startswith("ICG") and name.endswith("_copy")):
            continue
        original = name[:-len("_copy")]
        if original not in instances:
            raise SystemExit(f"gate copy {name}: no gate {original}")
        original_cell, original_pins = instances[original][:2]
        if cell != original_cell or any(pins.get(pin) is None or source(pins[pin]) != source(original_pins.get(pin))
                                        for pin in ("ENA", "SE")):
            raise SystemExit(f"gate copy {name}: cell, enable or test enable differs from {original}")
        if source(pins["CLK"]) != source(original_pins["CLK"]):
            raise SystemExit(f"gate copy {name}: clocked from another net than {original}")
        renamed[pins["GCLK"]] = original_pins["GCLK"]
        removed.append((start, end))
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    for copy, original in renamed.items():
        text = re.sub(r"\(" + re.escape(copy) + r"\)", "(" + original + ")", text)
    with open(path, "w") as out:
        out.write(text)
    return len(removed)


def main():
    # A netlist's gate copies alone, checked and folded into a scratch copy
    if len(sys.argv) == 3 and sys.argv[1] == "--check-gate-copies":
        scratch = sys.argv[2] + ".folded"
        shutil.copy(sys.argv[2], scratch)
        try:
            count = merge_gate_copies(scratch)
        finally:
            os.remove(scratch)
        print(f"{sys.argv[2]}: {count} clock gate copies match their gates")
        return 0 if count > 0 else 1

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
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], metavar="OUTPUT")
    parser.add_argument("--merge-gate-copies", action="store_true",
                        help="fold copies of clock gates (NAME_copy) into their originals first")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    # Outputs that the RTL ties off, such as scan_out, leave both designs
    if args.remove_port:
        drop_ports(args.netlist, os.path.join(inputs, "net.v"), args.top, args.remove_port)
    else:
        shutil.copy(args.netlist, os.path.join(inputs, "net.v"))
    if args.merge_gate_copies:
        print(f"{args.top}: {merge_gate_copies(os.path.join(inputs, 'net.v'))} clock gate copies folded into their gates")
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Reference
    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.findings")]
    for lib in args.lib:
        reference += ["--lib", lib]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    for port in args.remove_port:
        reference += ["--remove-port", port]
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
    # Inputs held in functional mode, such as the scan controls
    if args.hold:
        held = ", ".join(f"{name}: {value}" for name, value in (hold.split("=", 1) for hold in args.hold))
        lines.append(f"constants: {{{held}}}")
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
