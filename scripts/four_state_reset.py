#!/usr/bin/env python3
# ============================================================================
# four_state_reset.py  Control outputs known after reset from X
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist
from netlist import NetlistError

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE = Path(__file__).resolve().parent / "four_state_tb.sv.in"

# ============================================================================
# Levels
# ============================================================================

# Periods in ns, reset lengths in cycles of their own clock. Inputs not
# listed under idle are held at 0.
LEVELS = {
    "shp_top": {
        "clocks": {"clk": 0.833, "reg_clk": 5.0},
        "resets": [("rst_n", "clk", 8), ("reg_rst_n", "reg_clk", 4)],
        "idle": {"dep_ready": "1'b1"},
        "controls": ["act_ready", "rq_ready", "dep_valid", "reg_ack", "scan_out"],
        "events": ["act_ready", "rq_ready"],
    },
    "shp_bank": {
        "clocks": {"clk": 0.833},
        "resets": [("rst_n", "clk", 8)],
        "idle": {},
        "controls": ["ev_credit", "rsp_valid", "cand_valid", "cand_seq", "cand_more", "elig",
                     "shape_valid", "shape_below", "pending", "rq_done", "scrub_wrap", "init_done",
                     "stat_drop_act_busy", "stat_drop_rq_idle", "stat_weight_refused", "scan_out"],
        "events": ["init_done"],
    },
    "shp_selector": {
        "clocks": {"clk": 0.833},
        "resets": [("rst_n", "clk", 8)],
        "idle": {"dep_ready": "1'b1", "init_done": "'1"},
        "controls": ["grant_valid", "release_valid", "dep_valid", "stat_departure", "scan_out"],
        "events": [],
    },
}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*(//.*)?$")


# ============================================================================
# Ports from the RTL header
# ============================================================================

def rtl_ports(path, level):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{level}\b", text, re.MULTILINE)
    if not start:
        raise NetlistError(f"{path}: no module {level}")
    end = text.find(");", start.end())
    ports = []
    for line in text[start.end():end].splitlines():
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        raise NetlistError(f"{path}: no ports read from module {level}")
    return ports


# ============================================================================
# Bench
# ============================================================================

def write_bench(level, ports, window, path):
    setting = LEVELS[level]
    directions = {name: direction for direction, _, name in ports}
    main_clock = next(iter(setting["clocks"]))
    for name in list(setting["clocks"]) + [reset for reset, _, _ in setting["resets"]] + list(setting["idle"]):
        if directions.get(name) != "input":
            raise NetlistError(f"{level} has no input {name}")
    for name in setting["controls"] + setting["events"]:
        if directions.get(name) != "output":
            raise NetlistError(f"{level} has no output {name}")

    declarations = [f"  logic {width + ' ' if width else ''}{name};" for _, width, name in ports]
    connections = ",\n".join(f"    .{name} ({name})" for _, _, name in ports)

    # Clocks start low, with the second one offset so that edges seldom meet
    clocks = []
    for number, (clock, period) in enumerate(setting["clocks"].items()):
        period_ps = round(period * 1000)
        high = (period_ps + 1) // 2
        low = period_ps - high
        offset = 0 if number == 0 else 290
        clocks += [
            "  initial begin",
            f"    {clock} = 1'b0;",
            f"    #{(low + offset) / 1000:.3f};",
            "    forever begin",
            f"      {clock} = 1'b1;",
            f"      #{high / 1000:.3f};",
            f"      {clock} = 1'b0;",
            f"      #{low / 1000:.3f};",
            "    end",
            "  end",
            "",
        ]

    idle = []
    resets = {reset for reset, _, _ in setting["resets"]}
    for direction, _, name in ports:
        if direction != "input" or name in setting["clocks"] or name in resets:
            continue
        value = setting["idle"].get(name, "'0")
        idle.append(f"    {name} = {value};")
    assert_resets = [f"    {reset} = 1'b0;" for reset in sorted(resets)]

    # Each reset sees exactly its minimum count of rising edges
    release = []
    for reset, clock, cycles in setting["resets"]:
        release += [
            "      begin",
            f"        repeat ({cycles}) @(posedge {clock});",
            f"        @(negedge {clock});",
            f"        {reset} = 1'b1;",
            "      end",
        ]

    controls = [f"      control(\"{name}\", {name}, $bits({name}));" for name in setting["controls"]]
    checked = set(setting["controls"])
    data = [f"        data(\"{name}\", {name});" for direction, _, name in ports
            if direction == "output" and name not in checked]

    events = []
    for name in setting["events"]:
        events += [
            f"  int rose_{name} = -1;",
            "",
            f"  always @(negedge {main_clock}) begin",
            f"    if (watching && rose_{name} < 0 && {name} === 1'b1) begin",
            f"      rose_{name} = cycle;",
            f"      $display(\"cycle %0d: {name} rose\", cycle);",
            "    end",
            "  end",
            "",
        ]

    text = TEMPLATE.read_text()
    replacements = {
        "@GENERATED@": f"// Generated by scripts/four_state_reset.py from scripts/{TEMPLATE.name}",
        "@WINDOW@": str(window),
        "@DECLARATIONS@": "\n".join(declarations),
        "@DUT@": level,
        "@CONNECTIONS@": connections,
        "@CLOCKS@": "\n".join(clocks).rstrip(),
        "@MAIN_CLOCK@": main_clock,
        "@CONTROLS@": "\n".join(controls),
        "@DATA@": "\n".join(data),
        "@EVENTS@": "\n".join(events).rstrip(),
        "@IDLE@": "\n".join(idle),
        "@ASSERT_RESETS@": "\n".join(assert_resets),
        "@RELEASE_RESETS@": "\n".join(release),
    }
    for key, value in replacements.items():
        text = text.replace(key, value)
    if "@" in text.replace("@(", ""):
        raise NetlistError("template placeholder left unfilled")
    Path(path).write_text(text)


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reset a level from X and check that no control output stays unknown.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--rtl", nargs="*", default=None, help="RTL files; default: the level's design file list")
    parser.add_argument("--netlist", nargs="*", default=None, help="Verilog or DEF of the level, then its partitions")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for a DEF netlist")
    parser.add_argument("--header", default=None, help="RTL file with the level's ports")
    parser.add_argument("--cells", default=None, help="folder of the kit's cell models, for netlists")
    parser.add_argument("--models", nargs="*", default=[], help="memory and clock gate models")
    parser.add_argument("--package", default=str(ROOT / "rtl" / "shp_pkg.sv"))
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--window", type=int, default=400, help="core clock cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    label = f"{args.level} {'netlist' if args.netlist is not None else 'RTL'}"
    try:
        # Design files
        if args.netlist is not None:
            if not args.netlist:
                raise NetlistError("no netlist given")
            if not args.cells:
                raise NetlistError("a netlist run needs --cells")
            sources = [str(path) for path in netlist.verilog_netlists(args.netlist, args.lef, work)]
            wrappers = work / "threshold_cells.v"
            cells = netlist.kit_cells(args.cells)
            missing = netlist.threshold_wrappers(netlist.quick_cells(sources), cells, wrappers)
            missing = sorted(set(missing) - netlist.defined_modules(args.models))
            if missing:
                raise NetlistError(f"cells without a model: {', '.join(missing[:5])}")
            design = [args.package] + netlist.kit_model_files(args.cells) + [str(wrappers)] + sources
        else:
            design = args.rtl
            if not design:
                listing = ROOT / "designs" / f"{args.level}.json"
                design = [str(ROOT / name) for name in json.loads(listing.read_text())["files"]]
        header = args.header or str(ROOT / "rtl" / f"{args.level}.sv")

        # Bench
        bench = work / "four_state_tb.sv"
        write_bench(args.level, rtl_ports(header, args.level), args.window, bench)
        files = [str(Path(path).resolve()) for path in design + args.models] + [str(bench)]
        for path in files:
            if not Path(path).is_file():
                raise NetlistError(f"{path}: no such file")
        file_list = work / "four_state.f"
        file_list.write_text("\n".join(files) + "\n")

        # Simulation
        log = work / "four_state.log"
        code, seconds = netlist.simulate(args.simulator, "four_state_tb", file_list, log, work, args.timeout)
        verdict = netlist.bench_result(log, "FOUR STATE")
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("cycle "):
                print(f"  {line}")
        print(f"  simulation {seconds:.0f} s, exit {code}, log {log}")
        if code is None:
            print(f"FOUR STATE FAIL {label}: simulation timed out after {args.timeout} s")
            return 1
        if code != 0 or verdict is None or not verdict.startswith("FOUR STATE PASS"):
            for line in netlist.error_lines(log):
                print(f"  {line}")
            print(f"FOUR STATE FAIL {label}: simulator exit {code}, bench: {verdict or 'no verdict'}")
            return 1
        print(f"FOUR STATE PASS {label}: {args.window} cycles after reset, {seconds:.0f} s")
        return 0
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FOUR STATE FAIL {label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
