#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing of every mode and corner
# ============================================================================

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCRIPT = PROJECT / "scripts" / "flat_timing.tcl"

DESIGN = "shp_top"
PARTITIONS = {
    "u_bank0": "shp_bank",
    "u_bank1": "shp_bank",
    "u_bank2": "shp_bank",
    "u_bank3": "shp_bank",
    "u_selector": "shp_selector",
}
LEVELS = ("shp_bank", "shp_selector", DESIGN)
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")
SCOPES = ("all", "internal", "boundary")
CROSSING_MODE = "func"


# ============================================================================
# Inputs
# ============================================================================

def kit_files(flow_home, corner):
    lib = Path(flow_home) / "platforms/asap7/lib/NLDM"
    lef = Path(flow_home) / "platforms/asap7/lef"
    process = CORNERS[corner]

    # The kit's cells come first, because the first Liberty file sets the
    # time unit (ps) that the constraints are written in.
    liberty = []
    for vt in ("RVT", "LVT", "SLVT"):
        liberty += [
            lib / f"asap7sc7p5t_AO_{vt}_{process}_nldm_211120.lib.gz",
            lib / f"asap7sc7p5t_INVBUF_{vt}_{process}_nldm_220122.lib.gz",
            lib / f"asap7sc7p5t_OA_{vt}_{process}_nldm_211120.lib.gz",
            lib / f"asap7sc7p5t_SEQ_{vt}_{process}_nldm_220123.lib",
            lib / f"asap7sc7p5t_SIMPLE_{vt}_{process}_nldm_211120.lib.gz",
        ]
    liberty += [lib / "fakeram_256x128.lib", lib / "fakeregfile_128x64.lib"]

    abstracts = [lef / "asap7_tech_1x_201209.lef"]
    abstracts += [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    abstracts += [lef / "fakeram_256x128.lef", lef / "fakeregfile_128x64.lef"]
    return liberty, abstracts


def level_files(args, level, corner):
    build = Path(args.build)
    if args.source == "signoff":
        netlist = build / "signoff" / level / "layout" / "final.v"
        spef = build / "signoff" / level / "parasitics" / f"{CORNERS[corner]}.spef"
    else:
        # The flow writes one extraction, and the kit has one set of RC rules
        netlist = build / "flow" / level / "results" / "6_final.v"
        spef = build / "flow" / level / "results" / "6_final.spef"

    netlist = args.netlist.get(level, netlist)
    spef = args.spef.get(f"{level}:{corner}", args.spef.get(level, spef))
    return Path(netlist), Path(spef)


def parse_overrides(items, kind):
    overrides = {}
    for item in items:
        key, separator, value = item.partition("=")
        level = key.split(":")[0]
        corner = key.split(":")[1] if ":" in key else None
        if not separator or level not in LEVELS or (corner and corner not in CORNERS):
            sys.exit(f"flat_timing: bad {kind} override '{item}'")
        overrides[key] = value
    return overrides


# ============================================================================
# One mode and corner
# ============================================================================

def run_session(args, mode, corner):
    work = Path(args.out) / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    result = work / "results.tsv"
    log = work / "flat.log"
    crossings = work / "crossings.tsv" if mode == CROSSING_MODE else None
    for stale in (result, log, work / "paths.rpt", work / "crossings.tsv"):
        stale.unlink(missing_ok=True)

    liberty, abstracts = kit_files(args.flow_home, corner)
    netlists = []
    partition_spefs = []
    for instance, level in PARTITIONS.items():
        netlist, spef = level_files(args, level, corner)
        if netlist not in netlists:
            netlists.append(netlist)
        partition_spefs += [instance, spef]
    top_netlist, top_spef = level_files(args, DESIGN, corner)
    netlists.append(top_netlist)
    sdc = Path(args.sdc.get(mode, PROJECT / "constraints" / f"{DESIGN}_{mode}.sdc"))

    inputs = liberty + abstracts + netlists + [top_spef, sdc] + partition_spefs[1::2]
    missing = sorted({str(path) for path in inputs if not Path(path).is_file()})
    if missing:
        return {"failures": [f"missing input {path}" for path in missing]}

    environment = dict(os.environ)
    environment.update({
        "FLAT_DESIGN": DESIGN,
        "FLAT_PARTITIONS": " ".join(PARTITIONS),
        "FLAT_PATH_COUNT": str(args.paths),
        "FLAT_RESULT": str(result),
        "FLAT_PATHS": str(work / "paths.rpt"),
        "FLAT_CROSSINGS": str(crossings or ""),
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty),
        "FLAT_LEF": " ".join(str(path) for path in abstracts),
        "FLAT_NETLISTS": " ".join(str(path) for path in netlists),
        "FLAT_TOP_SPEF": str(top_spef),
        "FLAT_PARTITION_SPEFS": " ".join(str(item) for item in partition_spefs),
        "FLAT_SDC": str(sdc),
    })
    # The flow and the sign-off runs rewrite their results in place, so an
    # input that changes while it is read may pair one run's netlist with
    # another's parasitics.
    stamps = {path: (path.stat().st_mtime_ns, path.stat().st_size) for path in map(Path, inputs)}

    command = ["taskset", "-c", args.cpus] + shlex.split(args.engine)
    command += ["-no_splash", "-threads", "1", "-exit", str(SCRIPT)]

    failures = []
    with open(log, "w") as stream:
        try:
            process = subprocess.run(command, cwd=work, env=environment, stdout=stream,
                                     stderr=subprocess.STDOUT, timeout=args.timeout)
            if process.returncode != 0:
                failures.append(f"timing engine exited with {process.returncode} (see {log})")
        except subprocess.TimeoutExpired:
            failures.append(f"timing engine ran past {args.timeout} s")
        except OSError as error:
            failures.append(f"timing engine did not start: {error}")

    for path, stamp in stamps.items():
        if not path.is_file() or (path.stat().st_mtime_ns, path.stat().st_size) != stamp:
            failures.append(f"input changed during the run: {path}")

    # Warnings of the parasitics reader mean that names did not match
    spef_warnings = 0
    if log.is_file():
        spef_warnings = sum(1 for line in open(log, errors="replace")
                            if "Warning" in line and ".spef" in line)
    if spef_warnings:
        failures.append(f"{spef_warnings} warnings while reading parasitics (see {log})")

    parsed = parse_results(result, failures)
    if crossings:
        check_crossings(crossings, failures)
    parsed["failures"] = failures
    parsed["inputs"] = {"netlists": netlists, "top_spef": top_spef, "sdc": sdc,
                        "partition_spefs": dict(zip(partition_spefs[::2], partition_spefs[1::2]))}
    return parsed


# ============================================================================
# Results of one session
# ============================================================================

def number(text):
    return None if text == "-" else float(text)


def parse_results(path, failures):
    parsed = {"summary": {}, "paths": {}, "violations": {}, "arrivals": [],
              "blackboxes": [], "unannotated": [], "annotation": None}
    if not path.is_file():
        failures.append(f"no results written ({path})")
        return parsed

    ended = False
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "units" and len(fields) == 2:
                parsed["units"] = fields[1]
            elif kind == "blackbox" and len(fields) == 3:
                parsed["blackboxes"].append((fields[1], int(fields[2])))
            elif kind == "unannotated" and len(fields) == 3:
                parsed["unannotated"].append((fields[1], int(fields[2])))
            elif kind == "annotation" and len(fields) == 3:
                parsed["annotation"] = (int(fields[1]), int(fields[2]))
            elif kind == "summary" and len(fields) == 4 and fields[1] in CHECKS:
                parsed["summary"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "path" and len(fields) == 10 and fields[1] in CHECKS and fields[2] in SCOPES:
                entry = {"rank": int(fields[3]), "slack": float(fields[4]), "skew": float(fields[5]),
                         "from": fields[6], "to": fields[7], "start": fields[8], "end": fields[9]}
                parsed["paths"].setdefault((fields[1], fields[2]), []).append(entry)
            elif kind == "violations" and len(fields) == 6 and fields[1] in CHECKS and fields[2] in SCOPES:
                parsed["violations"][(fields[1], fields[2])] = (int(fields[3]), int(fields[4]), float(fields[5]))
            elif kind == "arrival" and len(fields) == 9 and fields[2] in ("inside", "peer"):
                parsed["arrivals"].append({
                    "partition": fields[1], "side": fields[2], "group": fields[3],
                    "count": int(fields[4]), "early_min": number(fields[5]),
                    "late_min": number(fields[6]), "late_mean": number(fields[7]),
                    "late_max": number(fields[8])})
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            failures.append(f"unparsed line {line_number} of {path}: {line.strip()[:120]}")

    if not ended:
        failures.append(f"results end early ({path})")
    if parsed.get("units") != "1ps":
        failures.append(f"time unit is {parsed.get('units')}, not 1ps")
    for check in CHECKS:
        if check not in parsed["summary"]:
            failures.append(f"no {check} summary")
        for scope in SCOPES:
            if (check, scope) not in parsed["violations"]:
                failures.append(f"no {check} {scope} path search")
    if parsed["annotation"] is None:
        failures.append("no parasitics annotation count")
    elif parsed["annotation"] != (0, 0):
        failures.append(f"{parsed['annotation'][0]} loaded drivers without parasitics, "
                        f"{parsed['annotation'][1]} partly annotated")
    for cell, count in parsed["blackboxes"]:
        failures.append(f"{count} instances of {cell}, which no Liberty file describes")
    inside = {entry["partition"] for entry in parsed["arrivals"] if entry["side"] == "inside"}
    for group in [DESIGN] + list(PARTITIONS):
        if group not in inside:
            failures.append(f"no clock arrival for the registers of {group}")
    return parsed


def check_crossings(path, failures):
    """The port skew target judges the pairs, and here the file need only
    be whole."""
    if not path.is_file():
        failures.append(f"no crossing pairs written ({path})")
        return
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        failures.append(f"crossing pairs end early ({path})")


# ============================================================================
# The top timed alone
# ============================================================================

def reference_slack(args, mode, corner):
    build = Path(args.build)
    if args.source == "signoff":
        slacks = {}
        for check in CHECKS:
            report = build / "signoff" / DESIGN / "timing" / mode / CORNERS[corner] / f"{check}.rpt"
            if not report.is_file():
                return None, f"missing {report}"
            values = [float(match) for match in
                      re.findall(r"^\s*(-?\d+\.\d+)\s+slack \(", report.read_text(), re.M)]
            if not values:
                return None, f"no slack in {report}"
            slacks[check] = min(values) * 1000.0
        return slacks, None

    # The flow times only the functional mode, and takes the worst corner
    report = build / "flow" / DESIGN / "logs" / "6_report.json"
    if mode != "func":
        return None, "not timed by the flow"
    if not report.is_file():
        return None, f"missing {report}"
    metrics = json.loads(report.read_text())
    try:
        return {"setup": float(metrics["finish__timing__setup__ws"]),
                "hold": float(metrics["finish__timing__hold__ws"])}, None
    except (KeyError, ValueError):
        return None, f"no worst slack in {report}"


# ============================================================================
# Report
# ============================================================================

def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def ps(value):
    if value is None:
        return "-"
    if abs(value) > 1e9:
        return "none"
    return f"{value:.1f}"


def shown(args, path):
    """A file's path as seen from the checkout, so that the report names no
    machine's folders."""
    resolved = Path(path).resolve()
    for root, name in ((Path(args.build), "build"), (PROJECT.resolve(), ".")):
        try:
            return str(Path(name) / resolved.relative_to(root))
        except ValueError:
            continue
    return str(path)


def write_report(args, sessions, references):
    lines = [f"Flat timing of {DESIGN} with {', '.join(PARTITIONS)}",
             f"Written by scripts/flat_timing.py from the {args.source} results under build",
             "Timing engine: the one that FLAT_TIMING_ENGINE names (tools/README.rst). Times in ps.", ""]

    summary_rows = []
    for (mode, corner), session in sessions.items():
        summary = session.get("summary", {})
        paths = session.get("paths", {})
        reference, note = references[(mode, corner)]
        row = [mode, corner]
        for check in CHECKS:
            wns, tns = summary.get(check, (None, None))
            row += [ps(wns), ps(tns)]
            for scope in ("internal", "boundary"):
                entries = paths.get((check, scope), [])
                row.append(ps(entries[0]["slack"] if entries else None))
        for check in CHECKS:
            row.append(ps(reference[check]) if reference else "-")
        row.append("ok" if not session["failures"] else "FAIL")
        summary_rows.append(row)
    summary_heading = ["mode", "corner", "setup WNS", "TNS", "internal", "boundary",
                       "hold WNS", "TNS", "internal", "boundary", "top setup", "top hold", "run"]
    summary_lines = table(summary_heading, summary_rows)

    lines += ["1 Summary", "",
              "Flat slack against the top timed alone with its partitions' views. Internal paths",
              "neither start nor end at a top port, and boundary paths cross a partition edge.",
              "Port paths are timed here against the mean clock arrival of every register in the",
              "flat design, so their budgets are judged by the top's own timing instead.", ""]
    lines += summary_lines + [""]
    for (mode, corner), (reference, note) in references.items():
        if note:
            lines.append(f"Top alone, {mode} {corner}: {note}.")
    lines.append("")

    lines += ["2 Inputs", "", "Each session read these netlists and parasitics, with their times of change.", ""]
    rows = []
    seen = set()
    for (mode, corner), session in sessions.items():
        inputs = session.get("inputs")
        if not inputs:
            continue
        files = [("netlist", path) for path in inputs["netlists"]]
        files += [("parasitics", inputs["top_spef"])]
        files += [("parasitics", path) for path in inputs["partition_spefs"].values()]
        for kind, path in files:
            if path in seen or not Path(path).is_file():
                continue
            seen.add(path)
            changed = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime).strftime("%Y-%m-%d %H:%M")
            rows.append([kind, changed, shown(args, path)])
    lines += table(["kind", "changed", "file"], rows) + [""]

    lines += ["3 Worst paths", ""]
    for (mode, corner), session in sessions.items():
        for scope in SCOPES:
            for check in CHECKS:
                entries = session.get("paths", {}).get((check, scope), [])
                violations = session.get("violations", {}).get((check, scope))
                title = {"all": "all paths", "internal": "internal paths",
                         "boundary": "paths across a partition edge"}[scope]
                if violations is None:
                    count = "-"
                else:
                    bound = "" if violations[0] < violations[1] else "at least "
                    count = f"{bound}{violations[0]} violating endpoints, TNS {violations[2]:.1f}"
                lines.append(f"{mode} {corner}, {check}, {title}: {count}")
                lines.append("")
                rows = [[entry["rank"], ps(entry["slack"]), ps(entry["skew"]),
                         f"{entry['from']} > {entry['to']}", entry["start"], entry["end"]]
                        for entry in entries]
                lines += table(["rank", "slack", "skew", "levels", "startpoint", "endpoint"], rows) + [""]

    lines += ["4 Clock arrival at the boundary registers", "",
              "Late arrival at the registers on each partition's ports, against the registers that",
              "they talk to. A peer's difference is its mean less the partition's own mean, and a",
              "partition's own difference is its mean less that of all the top's registers.", ""]
    for (mode, corner), session in sessions.items():
        arrivals = session.get("arrivals", [])
        own = {entry["partition"]: entry for entry in arrivals if entry["side"] == "inside"}
        rows = []
        for entry in arrivals:
            base = own.get(entry["partition"]) if entry["side"] == "peer" else own.get(DESIGN)
            difference = None
            if base and base["late_mean"] is not None and entry["late_mean"] is not None:
                difference = entry["late_mean"] - base["late_mean"]
            rows.append([entry["partition"], entry["side"], entry["group"], entry["count"],
                         ps(entry["early_min"]), ps(entry["late_min"]), ps(entry["late_mean"]),
                         ps(entry["late_max"]), ps(difference) if entry["partition"] != DESIGN else "-"])
        lines.append(f"{mode} {corner}")
        lines.append("")
        lines += table(["partition", "side", "registers of", "count", "early min", "late min",
                        "late mean", "late max", "difference"], rows) + [""]

    failures = []
    for (mode, corner), session in sessions.items():
        failures += [f"{mode} {corner}: {failure}" for failure in session["failures"]]
        for check in CHECKS:
            for scope in ("internal", "boundary"):
                entries = session.get("paths", {}).get((check, scope), [])
                if entries and entries[0]["slack"] < 0:
                    failures.append(f"{mode} {corner}: {check} {scope} WNS {entries[0]['slack']:.1f} ps")
        reference, note = references[(mode, corner)]
        if reference is None and args.source == "signoff":
            failures.append(f"{mode} {corner}: top alone {note}")

    lines += ["5 Result", ""]
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    return summary_lines, failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions as one design.")
    parser.add_argument("--source", choices=("signoff", "flow"), default="signoff",
                        help="take each level's netlist and parasitics from its sign-off run or its flow results")
    parser.add_argument("--build", default=str(PROJECT / "build"))
    parser.add_argument("--out", default=str(PROJECT / "build" / "flat"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--engine", default="sta", help="timing engine command (OpenSTA or OpenROAD)")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL[:CORNER]=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--cpus", default="12-14")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.netlist = parse_overrides(args.netlist, "netlist")
    args.spef = parse_overrides(args.spef, "parasitics")
    args.sdc = dict(item.split("=", 1) for item in args.sdc if "=" in item)
    if set(args.sdc) - set(MODES):
        sys.exit(f"flat_timing: bad constraints override for {' '.join(set(args.sdc) - set(MODES))}")
    for overrides in (args.netlist, args.spef, args.sdc):
        for key in overrides:
            overrides[key] = Path(overrides[key]).resolve()
    args.build = Path(args.build).resolve()
    args.out = Path(args.out).resolve()

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(run_session, args, *run) for run in runs}
        sessions = {run: futures[run].result() for run in runs}
    references = {run: reference_slack(args, *run) for run in runs}

    summary_lines, failures = write_report(args, sessions, references)
    print("\n".join(summary_lines))
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flat timing: {'FAIL' if failures else 'PASS'} (report in {Path(args.out) / 'flat_timing.txt'})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
