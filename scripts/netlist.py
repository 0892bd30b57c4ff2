# ============================================================================
# netlist.py  Gate-level netlist reader and simulator runs
# ============================================================================

import re
import shlex
import subprocess
import time
from pathlib import Path

KIT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# ============================================================================
# Tokens
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<string>"[^"]*")
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        result.append(match.group())
    return result


def constant_bits(word):
    if "'" not in word:
        value = int(word)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = word.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        value = int(digits)
        width = int(size) if size else 32
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * base)
        else:
            bits.extend(format(int(digit, 16), f"0{base}b"))
    width = int(size) if size else len(bits)
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


# ============================================================================
# Modules
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' before '{item}' near token {self.position}")
        self.position += 1
        return item

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass


def identifier(item):
    return item[1:] if item.startswith("\\") else item


def read_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_expression(reader, module):
    item = reader.peek()
    if item == "{":
        reader.take("{")
        bits = []
        while True:
            if reader.peek() == "}":
                break
            if reader.peek(1) == "{" and re.fullmatch(r"[0-9]+", reader.peek() or ""):
                count = int(reader.take())
                inner = read_expression(reader, module)
                bits.extend(inner * count)
            else:
                bits.extend(read_expression(reader, module))
            if reader.peek() == ",":
                reader.take(",")
        reader.take("}")
        return bits
    if item is not None and re.match(r"[0-9']", item):
        return ["const:" + bit for bit in constant_bits(reader.take())]
    name = identifier(reader.take())
    if reader.peek() == "[":
        reader.take("[")
        first = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            second = int(reader.take())
            reader.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        reader.take("]")
        return [f"{name}[{first}]"]
    return module.bits(name)


def read_declaration(reader, module, kind):
    ranges = None
    while reader.peek() in ("wire", "reg", "logic", "signed"):
        reader.take()
    if reader.peek() == "[":
        ranges = read_range(reader)
    while True:
        name = identifier(reader.take())
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
            if name not in module.ports:
                module.ports.append(name)
        if ranges is not None or name not in module.ranges:
            module.ranges[name] = ranges
        if reader.peek() == "=":
            reader.take("=")
            module.assigns.append((module.bits(name), read_expression(reader, module)))
        separator = reader.take()
        if separator == ";":
            return
        if separator != ",":
            raise NetlistError(f"{reader.path}: bad declaration of {name}")


def read_instance(reader, module, cell):
    if reader.peek() == "#":
        reader.take("#")
        reader.take("(")
        depth = 1
        while depth:
            item = reader.take()
            depth += {"(": 1, ")": -1}.get(item, 0)
    name = identifier(reader.take())
    reader.take("(")
    pins = {}
    ordered = []
    while reader.peek() != ")":
        if reader.peek() == ".":
            reader.take(".")
            pin = identifier(reader.take())
            reader.take("(")
            if reader.peek() == ")":
                bits = []
            else:
                bits = read_expression(reader, module)
            reader.take(")")
            pins[pin] = bits
        else:
            ordered.append(read_expression(reader, module))
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    if ordered:
        raise NetlistError(f"{reader.path}: instance {name} of {cell} connects pins by order")
    module.instances.append((name, cell, pins))


def read_modules(path):
    text = Path(path).read_text()
    reader = Reader(tokens(text, path), path)
    modules = {}
    while reader.peek() is not None:
        item = reader.take()
        if item != "module":
            if item.startswith("`"):
                continue
            raise NetlistError(f"{path}: '{item}' outside a module")
        module = Module(identifier(reader.take()))
        if reader.peek() == "#":
            raise NetlistError(f"{path}: module {module.name} has parameters, not a netlist")
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                item = reader.take()
                if item in ("input", "output", "inout"):
                    raise NetlistError(f"{path}: module {module.name} has ANSI ports, not a netlist")
                if item != ",":
                    module.ports.append(identifier(item))
            reader.take(")")
        reader.take(";")
        while True:
            item = reader.take()
            if item == "endmodule":
                break
            if item in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                read_declaration(reader, module, item)
            elif item == "assign":
                while True:
                    left = read_expression(reader, module)
                    reader.take("=")
                    right = read_expression(reader, module)
                    module.assigns.append((left, right))
                    if reader.take() == ";":
                        break
            else:
                read_instance(reader, module, identifier(item))
        modules[module.name] = module
    return modules


# ============================================================================
# Kit cells
# ============================================================================

def kit_model_files(cell_dir):
    files = sorted(str(path) for path in Path(cell_dir).glob("*.v") if path.name != "dff.v")
    if not files:
        raise NetlistError(f"no cell models in {cell_dir}")
    return files


def kit_cells(cell_dir):
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.MULTILINE)
    direction = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)
    for path in kit_model_files(cell_dir):
        text = Path(path).read_text()
        for match in header.finditer(text):
            name = match.group(1)
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            body = text[match.end():text.find("endmodule", match.end())]
            pins = {}
            for declaration in direction.finditer(body):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            cells[name] = (ports, pins)
    return cells


def threshold_wrappers(used_cells, cells, path):
    """Write modules that map LVT and SLVT cells onto the RVT models."""
    lines = []
    missing = []
    for cell in sorted(used_cells):
        if cell in cells:
            continue
        match = KIT_SUFFIX.match(cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base not in cells:
            missing.append(cell)
            continue
        ports, pins = cells[base]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {pins[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    header = ["// Generated by scripts/netlist.py: LVT and SLVT cells on the kit's RVT models", ""]
    Path(path).write_text("\n".join(header + lines))
    return missing


def cell_pins(cell, cells):
    if cell in cells:
        return cells[cell][1]
    match = KIT_SUFFIX.match(cell)
    if match and f"{match.group(1)}_ASAP7_75t_R" in cells:
        return cells[f"{match.group(1)}_ASAP7_75t_R"][1]
    return None


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    return names


def used_cells(modules):
    defined = set(modules)
    used = set()
    for module in modules.values():
        for _, cell, _ in module.instances:
            if cell not in defined:
                used.add(cell)
    return used


def quick_cells(paths):
    """Kit cell names in netlists, read without a full parse."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(?:R|L|SL))\s", re.MULTILINE)
    used = set()
    for path in paths:
        used.update(instance.findall(Path(path).read_text()))
    return used


# ============================================================================
# Flat net graph
# ============================================================================

class Flat:
    """Every leaf cell with its pins joined into flat nets."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.cells = cells
        self.walk(modules, self.top, "")
        self.index()

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            following = parent.get(net, net)
            parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("const:"):
            first, second = second, first
        self.parent[first] = second

    def local(self, prefix, bit):
        return bit if bit.startswith("const:") else prefix + bit

    def walk(self, modules, module, prefix):
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(self.local(prefix, target), self.local(prefix, source))
        for name, cell, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                inner = f"{prefix}{name}/"
                for pin, bits in pins.items():
                    if pin not in child.ranges:
                        raise NetlistError(f"{prefix}{name}: {cell} has no port {pin}")
                    port = child.bits(pin)
                    if len(port) != len(bits):
                        raise NetlistError(f"{prefix}{name}: port {pin} has {len(port)} bits, connection {len(bits)}")
                    for inner_bit, outer_bit in zip(port, bits):
                        self.join(inner + inner_bit, self.local(prefix, outer_bit))
                self.walk(modules, child, inner)
                continue
            directions = cell_pins(cell, self.cells)
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = self.local(prefix, bits[0])
                elif len(bits) > 1:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = self.local(prefix, bit)
            self.leaves.append((prefix + name, cell, connections, directions))

    def index(self):
        self.drivers = {}
        self.loads = {}
        for number, (name, cell, connections, directions) in enumerate(self.leaves):
            resolved = {}
            for pin, net in connections.items():
                root = self.find(net)
                resolved[pin] = root
                direction = directions.get(pin) if directions else None
                if direction == "output":
                    self.drivers.setdefault(root, []).append((number, pin))
                else:
                    self.loads.setdefault(root, []).append((number, pin))
            self.leaves[number] = (name, cell, resolved, directions)
        self.port_nets = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_nets[bit] = self.find(bit)


# ============================================================================
# Placed netlists
# ============================================================================

def def_to_verilog(def_path, lefs, out, work):
    """A placed DEF written out as a Verilog netlist by OpenROAD."""
    design = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                design = match.group(1)
                break
    if design is None:
        raise NetlistError(f"{def_path}: no DESIGN line")

    # A partition's own abstract would clash with the design of that name
    lines = [f"read_lef {lef}" for lef in lefs if Path(lef).stem != design]
    lines += [f"read_def {Path(def_path).resolve()}", f"write_verilog {out}"]
    script = Path(work) / f"{Path(out).stem}.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = Path(work) / f"{Path(out).stem}.log"
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            handle.write(f"{error}\n")
            code = -1
    if code != 0 or not Path(out).exists():
        raise NetlistError(f"{def_path}: conversion to Verilog failed, see {log}")
    return Path(out)


def verilog_netlists(paths, lefs, work):
    """Verilog netlists of the inputs, with DEF files written out first."""
    sources = []
    for number, path in enumerate(paths):
        if not Path(path).is_file():
            raise NetlistError(f"{path}: no such netlist")
        if path.endswith(".def"):
            if not lefs:
                raise NetlistError(f"{path}: a DEF needs LEF files")
            for lef in lefs:
                if not Path(lef).is_file():
                    raise NetlistError(f"{lef}: no such LEF file")
            path = def_to_verilog(path, lefs, Path(work) / f"netlist{number}_{Path(path).stem}.v", work)
        sources.append(Path(path).resolve())
    return sources


# ============================================================================
# Simulator runs
# ============================================================================

def simulate(command, top, file_list, log_path, work, timeout):
    """Run the simulator command of the make include, with {top} and {files} filled in."""
    if not command:
        raise NetlistError("no simulator command given")
    words = [word.replace("{top}", top).replace("{files}", str(file_list)) for word in shlex.split(command)]
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(words, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write(f"cannot start the simulator: {error}\n")
            code = -1
    return code, time.monotonic() - started


def bench_result(log_path, prefix):
    """The bench's own verdict line, or None when it never printed one."""
    verdict = None
    for line in Path(log_path).read_text(errors="replace").splitlines():
        if line.startswith(prefix + " PASS") or line.startswith(prefix + " FAIL"):
            verdict = line.strip()
    return verdict


def error_lines(log_path, count=5):
    lines = Path(log_path).read_text(errors="replace").splitlines()
    return [line.strip() for line in lines if "error" in line.lower()][:count]
