#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist
from netlist import NetlistError

TEMPLATE = Path(__file__).resolve().parent / "scan_shift_tb.sv.in"
RESET_PORT = re.compile(r"(^|_)rst_n$")


# ============================================================================
# Cell kinds
# ============================================================================

def base_name(cell):
    match = netlist.KIT_SUFFIX.match(cell)
    return match.group(1) if match else cell


def buffer_kind(cell):
    """Inversion of a buffer or inverter, or None for any other cell."""
    base = base_name(cell)
    if re.match(r"^(BUF|HB)", base):
        return 0
    if re.match(r"^(INV|CKINV)", base):
        return 1
    return None


def is_scan_flop(cell):
    return re.match(r"^SDF[HL]x", base_name(cell)) is not None


def is_plain_register(cell):
    return re.match(r"^(DFF|DHL|DLL)", base_name(cell)) is not None


def is_clock_gate(cell):
    return base_name(cell).startswith("ICG")


# ============================================================================
# Chain description
# ============================================================================

def parse_chains(words):
    """clk:0-59 reg_clk:60 gives the clock of every scan port."""
    domains = {}
    for word in words:
        for spec in word.split():
            match = re.fullmatch(r"(\w+):(\d+)(?:-(\d+))?", spec)
            if not match:
                raise NetlistError(f"chain description '{spec}' is not CLOCK:FIRST-LAST")
            first = int(match.group(2))
            last = int(match.group(3) or first)
            for port in range(first, last + 1):
                if port in domains:
                    raise NetlistError(f"scan port {port} is described twice")
                domains[port] = match.group(1)
    return domains


# ============================================================================
# Trace
# ============================================================================

class Tracer:
    def __init__(self, flat):
        self.flat = flat
        self.clock_cache = {}
        self.port_of_net = {}
        for bit, root in flat.port_nets.items():
            self.port_of_net.setdefault(root, []).append(bit)

    def top_direction(self, bit):
        return self.flat.top.directions.get(bit.split("[")[0])

    def driver(self, root):
        drivers = self.flat.drivers.get(root, [])
        return drivers[0] if len(drivers) == 1 else None

    def backward(self, root, through_gates):
        """Input port behind a net through buffers, inverters and clock gates."""
        parity = 0
        seen = set()
        while root not in seen:
            seen.add(root)
            for bit in self.port_of_net.get(root, []):
                if self.top_direction(bit) == "input":
                    return bit, parity
            driver = self.driver(root)
            if driver is None:
                return None, parity
            number, _ = driver
            _, cell, pins, _ = self.flat.leaves[number]
            kind = buffer_kind(cell)
            if kind is not None:
                parity ^= kind
                root = pins.get("A")
            elif through_gates and is_clock_gate(cell):
                root = pins.get("CLK")
            else:
                return None, parity
            if root is None:
                return None, parity
        return None, parity

    def is_shift_gate(self, cell, pins, pin):
        """A two-input AND whose other input is scan_en passes the chain in shift mode."""
        if not re.match(r"^AND2x", base_name(cell)) or "Y" not in pins or pin not in ("A", "B"):
            return False
        other = pins.get("B" if pin == "A" else "A")
        if other is None:
            return False
        port, parity = self.backward(other, False)
        return port == "scan_en" and parity == 0

    def clock(self, root):
        if root not in self.clock_cache:
            self.clock_cache[root] = self.backward(root, True)
        return self.clock_cache[root]

    def forward(self, root):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        ends = []
        queue = [(root, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = [self.flat.leaves[number][0] for number, _ in self.flat.drivers.get(net, [])]
            drivers += [bit for bit in self.port_of_net.get(net, []) if self.top_direction(bit) == "input"]
            if len(drivers) > 1:
                raise NetlistError(f"net {net} on the chain has {len(drivers)} drivers: {', '.join(drivers[:3])}")
            for bit in self.port_of_net.get(net, []):
                if bit.startswith("scan_out[") and self.top_direction(bit) == "output":
                    ends.append(("port", bit, parity))
            for number, pin in self.flat.loads.get(net, []):
                _, cell, pins, _ = self.flat.leaves[number]
                kind = buffer_kind(cell)
                if kind is not None and pin == "A" and "Y" in pins:
                    queue.append((pins["Y"], parity ^ kind))
                elif self.is_shift_gate(cell, pins, pin):
                    queue.append((pins["Y"], parity))
                elif pin == "SI" and is_scan_flop(cell):
                    ends.append(("flop", number, parity))
        return ends

    def chain(self, index, limit):
        """Flops of one chain from scan_in to scan_out, with the inversion count."""
        start = self.flat.port_nets.get(f"scan_in[{index}]")
        if start is None:
            raise NetlistError(f"chain {index}: no port scan_in[{index}]")
        flops = []
        inversions = 0
        visited = set()
        net = start
        while True:
            try:
                ends = self.forward(net)
            except NetlistError as error:
                raise NetlistError(f"chain {index}: {error}")
            where = "scan_in" if not flops else self.flat.leaves[flops[-1]][0]
            if not ends:
                raise NetlistError(f"chain {index}: broken after {where} ({len(flops)} flops)")
            if len(ends) > 1:
                names = [end[1] if end[0] == "port" else self.flat.leaves[end[1]][0] for end in ends[:4]]
                raise NetlistError(f"chain {index}: forks after {where} into {', '.join(names)}")
            kind, target, parity = ends[0]
            inversions += parity
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index}: ends at {target}")
                if len(flops) > limit:
                    raise NetlistError(f"chain {index}: {len(flops)} flops, over {limit}")
                return flops, inversions
            if target in visited:
                raise NetlistError(f"chain {index}: loops back to {self.flat.leaves[target][0]}")
            visited.add(target)
            flops.append(target)
            pins = self.flat.leaves[target][2]
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise NetlistError(f"chain {index}: {self.flat.leaves[target][0]} has no output connected")


def trace(flat, domains, limit):
    tracer = Tracer(flat)
    problems = []

    # Registers outside the scan
    plain = [name for name, cell, _, _ in flat.leaves if is_plain_register(cell)]
    if plain:
        problems.append(f"{len(plain)} registers without scan, first {plain[0]}")

    # Scan ports against the description
    scan_in = [bit for bit in flat.port_nets if bit.startswith("scan_in[")]
    ports = sorted(int(bit[8:-1]) for bit in scan_in)
    if not ports:
        raise NetlistError("the netlist has no scan_in port")
    if ports != list(range(len(ports))):
        problems.append("scan_in bits are not numbered from 0")
    for port in ports:
        if port not in domains:
            problems.append(f"scan_in[{port}] is in no chain description")
        if f"scan_out[{port}]" not in flat.port_nets:
            problems.append(f"no port scan_out[{port}]")
    for port in domains:
        if port not in ports:
            problems.append(f"chain {port} is described but the netlist has no scan_in[{port}]")

    # Enables of flops and clock gates
    for name, cell, pins, _ in flat.leaves:
        if not (is_scan_flop(cell) or is_clock_gate(cell)):
            continue
        source, parity = tracer.backward(pins["SE"], False) if "SE" in pins else (None, 0)
        if source != "scan_en" or parity:
            problems.append(f"{name}: SE is not driven by scan_en")
            break

    chains = []
    on_chain = set()
    for port in ports:
        if port not in domains:
            continue
        try:
            flops, inversions = tracer.chain(port, limit)
        except NetlistError as error:
            problems.append(str(error))
            continue
        if not flops:
            problems.append(f"chain {port}: no flops between scan_in and scan_out")
            continue

        # Clock of every flop on the chain
        clocks = {}
        for number in flops:
            name, cell, pins, _ = flat.leaves[number]
            source, parity = tracer.clock(pins["CLK"]) if "CLK" in pins else (None, 0)
            if source is None:
                problems.append(f"chain {port}: clock of {name} cannot be traced to a port")
                break
            falling = parity ^ base_name(cell).startswith("SDFL")
            clocks.setdefault((source, "falling" if falling else "rising"), name)
        else:
            if len(clocks) > 1:
                mixed = ", ".join(f"{source} {edge} ({name})" for (source, edge), name in clocks.items())
                problems.append(f"chain {port}: mixes clock domains: {mixed}")
            else:
                (source, edge), _ = next(iter(clocks.items()))
                if source != domains[port]:
                    problems.append(f"chain {port}: flops on {source}, described on {domains[port]}")
                elif edge != "rising":
                    problems.append(f"chain {port}: flops on the falling edge of {source}")
        on_chain.update(flops)
        chains.append({"port": port, "domain": domains[port], "length": len(flops), "invert": inversions % 2})

    # Scan flops that no chain reaches
    scan_flops = [number for number, (_, cell, _, _) in enumerate(flat.leaves) if is_scan_flop(cell)]
    left = [flat.leaves[number][0] for number in scan_flops if number not in on_chain]
    if left:
        problems.append(f"{len(left)} scan flops on no chain, first {left[0]}")
    return chains, len(scan_flops), problems


# ============================================================================
# Testbench
# ============================================================================

def port_declaration(module, port):
    span = module.ranges.get(port)
    width = "" if span is None else f" [{span[0]}:{span[1]}]"
    return f"  logic{width} {port};"


def write_bench(module, chains, clocks, period_ns, path):
    ordered = sorted(chains, key=lambda chain: chain["port"])
    domain_index = {clock: number for number, clock in enumerate(clocks)}
    lengths = ", ".join(str(chain["length"]) for chain in ordered)
    inverts = ", ".join(str(chain["invert"]) for chain in ordered)
    domains = ", ".join(str(domain_index[chain["domain"]]) for chain in ordered)
    domain_lengths = ", ".join(
        str(max(chain["length"] for chain in ordered if chain["domain"] == clock)) for clock in clocks)
    table = "\n".join([
        f"  localparam int CHAINS     = {len(ordered)};",
        f"  localparam int DOMAINS    = {len(clocks)};",
        f"  localparam int MAX_LENGTH = {max(chain['length'] for chain in ordered)};",
        "",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        f"  localparam int DOMAIN [CHAINS] = '{{{domains}}};",
        "",
        f"  localparam int DOMAIN_LENGTH [DOMAINS] = '{{{domain_lengths}}};",
    ])

    # Clocks named by the chains are driven by the bench, other inputs idle
    declarations = [port_declaration(module, port) for port in module.ports]
    clock_lines = [f"  assign {clock} = clock[{number}];" for number, clock in enumerate(clocks)]
    idle = []
    for port in module.ports:
        if module.directions[port] != "input" or port in clocks or port in ("scan_en", "scan_mode", "scan_in"):
            continue
        value = "'1" if RESET_PORT.search(port) else "'0"
        idle.append(f"    {port} = {value};")
    connections = ",\n".join(f"    .{port} ({port})" for port in module.ports)

    text = TEMPLATE.read_text()
    replacements = {
        "@GENERATED@": f"// Generated by scripts/scan_shift.py from scripts/{TEMPLATE.name}",
        "@CHAIN_TABLE@": table,
        "@HALF_PERIOD@": f"{period_ns / 2:.3f}",
        "@DECLARATIONS@": "\n".join(declarations),
        "@CLOCKS@": "\n".join(clock_lines),
        "@DUT@": module.name,
        "@CONNECTIONS@": connections,
        "@IDLE@": "\n".join(idle),
    }
    for key, value in replacements.items():
        text = text.replace(key, value)
    if "@" in text:
        raise NetlistError("template placeholder left unfilled")
    Path(path).write_text(text)


# ============================================================================
# Inputs
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and shift through them.")
    parser.add_argument("--netlist", nargs="+", required=True, help="Verilog or DEF, partitions' netlists after the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", nargs="+", required=True, help="CLOCK:FIRST-LAST for every scan port")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for a DEF netlist")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--max-length", type=int, default=1024)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        # Netlists
        sources = netlist.verilog_netlists(args.netlist, args.lef, work)
        modules = {}
        for path in sources:
            for name, module in netlist.read_modules(path).items():
                if name in modules:
                    raise NetlistError(f"{path}: module {name} is defined twice")
                modules[name] = module
        cells = netlist.kit_cells(args.cells)
        flat = netlist.Flat(modules, args.top, cells)
        print(f"{args.top}: {len(flat.leaves)} cells from {len(sources)} netlists")

        # Chains
        domains = parse_chains(args.chains)
        chains, scan_flops, problems = trace(flat, domains, args.max_length)
        for chain in sorted(chains, key=lambda item: item["port"]):
            polarity = "inverting" if chain["invert"] else "not inverting"
            print(f"  chain {chain['port']:>2}  {chain['domain']:<8} {chain['length']:>5} flops  {polarity}")
        print(f"  {scan_flops} scan flops, {sum(chain['length'] for chain in chains)} on chains")
        if problems:
            for problem in problems:
                print(f"  error: {problem}")
            print(f"SCAN SHIFT FAIL {args.top}: {len(problems)} trace errors")
            return 1
        if args.trace_only:
            print(f"SCAN TRACE PASS {args.top}: {len(chains)} chains")
            return 0

        # Bench and simulation
        clocks = sorted({chain["domain"] for chain in chains}, key=lambda clock: (clock != "clk", clock))
        bench = work / "scan_shift_tb.sv"
        write_bench(modules[args.top], chains, clocks, args.period_ns, bench)
        wrappers = work / "threshold_cells.v"
        missing = netlist.threshold_wrappers(netlist.used_cells(modules), cells, wrappers)
        missing = sorted(set(missing) - netlist.defined_modules(args.models))
        if missing:
            raise NetlistError(f"cells without a model: {', '.join(missing[:5])}")
        files = netlist.kit_model_files(args.cells) + [str(wrappers)]
        files += [str(Path(model).resolve()) for model in args.models]
        files += [str(path) for path in sources] + [str(bench)]
        for path in files:
            if not Path(path).is_file():
                raise NetlistError(f"{path}: no such file")
        file_list = work / "scan_shift.f"
        file_list.write_text("\n".join(files) + "\n")
        log = work / "scan_shift.log"
        code, seconds = netlist.simulate(args.simulator, "scan_shift_tb", file_list, log, work, args.timeout)
        verdict = netlist.bench_result(log, "SCAN SHIFT")
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("chain ") and ("wrong" in line or "read" in line):
                if " 0 wrong" not in line:
                    print(f"  {line}")
        print(f"  simulation {seconds:.0f} s, exit {code}, log {log}")
        if code is None:
            print(f"SCAN SHIFT FAIL {args.top}: simulation timed out after {args.timeout} s")
            return 1
        if code != 0 or verdict is None or not verdict.startswith("SCAN SHIFT PASS"):
            for line in netlist.error_lines(log):
                print(f"  {line}")
            print(f"SCAN SHIFT FAIL {args.top}: simulator exit {code}, bench: {verdict or 'no verdict'}")
            return 1
        print(f"SCAN SHIFT PASS {args.top}: {len(chains)} chains, {seconds:.0f} s")
        return 0
    except (NetlistError, OSError) as error:
        print(f"SCAN SHIFT FAIL {args.top}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
