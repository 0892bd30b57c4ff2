# ============================================================================
# clock_picture.py  Clock tree of the top over its floorplan
# ============================================================================

# Run as: klayout -z -r clock_picture.py -rd def=FILE -rd pairs=FILE
#         -rd lefs="FILE ..." -rd out=FILE -rd run=NAME -rd width=PIXELS
# The legend's text needs the font database of a GUI application, so the
# script must run under -z: under -zz KLayout crashes at the first text.

import re

import pya

# "def" is a Python keyword, so the DEF's path is taken from the globals.
def_file = globals()["def"]

# ============================================================================
# Colours
# ============================================================================

colours = {
    "die":          ("#f4f4f4", "#404040"),
    "shp_bank":     ("#e6eef8", "#6f8fb8"),
    "shp_selector": ("#e4f3e7", "#6fa47c"),
    "keepout":      ("#ffffff", "#d01010"),
    "tree":         ("#202020", None),
    "delay":        ("#f08c00", "#7a4700"),
    "gate":         ("#8e5cc8", None),
    "edge gate":    ("#e0107a", "#e0107a"),
    "clock pin":    ("#d01010", "#000000"),
    "several":      ("#000000", None),
}
link_colour = "#909090"
facing_colours = {
    "u_bank0":    "#1f5fbf",
    "u_bank1":    "#18a8b8",
    "u_bank2":    "#8a5a2b",
    "u_bank3":    "#a8a000",
    "u_selector": "#2c9a3c",
}
partition_masters = ("shp_bank", "shp_selector")
tree_masters = re.compile(r"^(BUF|INV)")
gate_masters = re.compile(r"^ICG")
delay_names = re.compile(r"^edge_delay")

# ============================================================================
# Abstracts
# ============================================================================

sizes = {}
pin_shapes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if name in partition_masters:
            for pin, shapes in re.findall(r"^\s*PIN\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", shapes)
                if rect:
                    pin_shapes[(name, pin)] = [float(value) for value in rect.groups()]
missing = [name for name in partition_masters if name not in sizes]
if missing:
    raise RuntimeError("no abstract for %s in %s" % (" ".join(missing), lefs))

# ============================================================================
# DEF reader
# ============================================================================

component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
blockage_line = re.compile(r"^\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_name_line = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s")
pin_place_line = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


components = {}
keepouts = []
ports = {}
clock_nets = []
section = None
statement = []
port = None
for line in open(def_file):
    if line.startswith("DESIGN "):
        design = line.split()[1]
    elif line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = pya.Box(*numbers[:4])
    elif line.startswith("END "):
        section = None
    elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS)\s", line):
        section = line.split()[0]
    elif section == "COMPONENTS":
        match = component_line.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components[plain(name)] = (master, int(x), int(y), orient)
    elif section == "BLOCKAGES":
        match = blockage_line.match(line)
        if match:
            keepouts.append(pya.Box(*[int(value) for value in match.groups()]))
    elif section == "PINS":
        match = pin_name_line.match(line)
        if match:
            port = plain(match.group(1))
        match = pin_place_line.search(line)
        if match and port:
            ports[port] = pya.Point(int(match.group(1)), int(match.group(2)))
    elif section == "NETS":
        # A net runs over several lines up to its semicolon, and its
        # connections stand before the first option.
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(statement)
            statement = []
            if re.search(r"\+\s+USE\s+CLOCK\b", text):
                head = text.split("+", 1)[0]
                clock_nets.append([(plain(instance), pin) for instance, pin in connection.findall(head)])
for found in ("design", "units", "die"):
    if found not in globals():
        raise RuntimeError("%s: no %s line" % (def_file, found.upper()))
if not clock_nets:
    raise RuntimeError("%s: no net is marked USE CLOCK" % def_file)

# ============================================================================
# Placement
# ============================================================================


def orientation(code):
    table = {"N": pya.Trans.R0, "S": pya.Trans.R180, "E": pya.Trans.R270, "W": pya.Trans.R90,
             "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FE": pya.Trans.M45, "FW": pya.Trans.M135}
    return pya.Trans(table[code])


# DEF places an instance by the lower-left corner of its placed outline, so
# the outline is turned first and then moved onto that corner.
def placement(name):
    master, x, y, orient = components[name]
    if master not in sizes:
        raise RuntimeError("no abstract for %s (%s) in %s" % (master, name, lefs))
    across, up = sizes[master]
    turned = pya.Box(0, 0, int(round(across * units)), int(round(up * units))).transformed(orientation(orient))
    return pya.Trans(x - turned.left, y - turned.bottom) * orientation(orient)


def outline(name):
    across, up = sizes[components[name][0]]
    return pya.Box(0, 0, int(round(across * units)), int(round(up * units))).transformed(placement(name))


def centre(name):
    return outline(name).center()


partitions = [(name, components[name][0], outline(name)) for name in sorted(components)
              if components[name][0] in partition_masters]
if not partitions:
    raise RuntimeError("%s: no instance of %s" % (def_file, " or ".join(partition_masters)))

# ============================================================================
# Clock tree
# ============================================================================

# A tree cell drives a clock net from its output. The links join each
# driver to the tree cells and partition pins on its net, leaving out the
# registers, which would cover the picture.
tree = set()
gates = set()
clock_pins = []
links = []
for net in clock_nets:
    driver = None
    loads = []
    for instance, pin in net:
        if instance == "PIN":
            if pin not in ports:
                raise RuntimeError("%s: clock port %s has no placement" % (def_file, pin))
            driver = ports[pin]
            clock_pins.append(ports[pin])
            continue
        if instance not in components:
            raise RuntimeError("%s: clock net reaches %s, which is not placed" % (def_file, instance))
        master = components[instance][0]
        if tree_masters.match(master) and pin == "Y":
            tree.add(instance)
            driver = centre(instance)
        elif gate_masters.match(master) and pin == "GCLK":
            gates.add(instance)
            driver = centre(instance)
        elif master in partition_masters:
            if (master, pin) not in pin_shapes:
                raise RuntimeError("no shape of pin %s of %s in %s" % (pin, master, lefs))
            left, bottom, right, top = [int(round(value * units)) for value in pin_shapes[(master, pin)]]
            point = pya.Box(left, bottom, right, top).transformed(placement(instance)).center()
            clock_pins.append(point)
            loads.append(point)
        elif tree_masters.match(master) or gate_masters.match(master):
            loads.append(centre(instance))
    if driver is not None:
        links += [(driver, load) for load in loads]
if not tree:
    raise RuntimeError("%s: no buffer or inverter drives a clock net" % def_file)

delays = set(name for name in tree if delay_names.match(name))

# ============================================================================
# Edge registers
# ============================================================================

# The register section names each register with its owner and kind, and
# each pair names the partition it crosses and its launch and capture
# registers, one of which is the top's own where the top takes part.
owners = {}
kinds = {}
faces = {}
section = None
ended = False
for number, line in enumerate(open(pairs), 1):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "units" or fields[0] == "edge":
        continue
    if fields[0] == "section" and len(fields) == 2:
        section = fields[1]
    elif fields[0] == "register" and section == "registers" and len(fields) == 6:
        owners[fields[1]] = fields[2]
        kinds[fields[1]] = fields[3]
    elif fields[0] == "pair" and section == "pairs" and len(fields) == 5:
        for register in fields[3:5]:
            if register not in owners:
                raise RuntimeError("%s:%d: %s is not in the register section" % (pairs, number, register))
            if owners[register] == design:
                faces.setdefault(register, set()).add(fields[1])
    elif fields[0] == "end" and len(fields) == 1:
        ended = True
    else:
        raise RuntimeError("%s:%d: unexpected line: %s" % (pairs, number, line.strip()))
if not ended:
    raise RuntimeError("%s: no end line, the file is cut short" % pairs)

registers = {}
edge_gates = set()
for register, owner in owners.items():
    if owner != design:
        continue
    if register not in faces:
        raise RuntimeError("%s: register %s is in no pair" % (pairs, register))
    if register not in components:
        raise RuntimeError("%s: %s is not placed in %s, so the files come from different layouts" % (pairs, register, def_file))
    if kinds[register] == "clock_gate":
        if register not in gates:
            raise RuntimeError("%s: %s is marked a clock gate but drives no clock net of %s" % (pairs, register, def_file))
        edge_gates.add(register)
    else:
        facing = sorted(faces[register])
        registers[register] = "face " + facing[0] if len(facing) == 1 else "several"
if not registers:
    raise RuntimeError("%s: no register of %s at a partition edge" % (pairs, design))
unknown = set(key[5:] for key in registers.values() if key != "several") - set(facing_colours)
if unknown:
    raise RuntimeError("%s: no colour for partition %s" % (pairs, " ".join(sorted(unknown))))

# ============================================================================
# Painting
# ============================================================================

pixels = int(width)
margin = 6
inner = pixels - 2 * margin

# The gates enabled across an edge and the edge delay buffers crowd the
# junction of the channels among most edge registers, so their window is
# drawn again below the die at a larger scale.
crowd = list(edge_gates | delays) or list(registers)
window = pya.Box()
for name in crowd:
    window += centre(name)
window = window.enlarged(4 * units, 4 * units)
if window.width() < 2 * window.height():
    window = window.enlarged((2 * window.height() - window.width()) // 2, 0)
else:
    window = window.enlarged(0, (window.width() // 2 - window.height()) // 2)


def colour(text, alpha=255):
    value = pya.QColor(text)
    value.setAlpha(alpha)
    return value


def pen(text, thickness, alpha=255):
    value = pya.QPen(colour(text, alpha))
    value.setWidthF(thickness)
    return value


def triangle(where, side):
    return pya.QPolygonF([pya.QPointF(where.x, where.y - side / 2.0),
                          pya.QPointF(where.x + side / 2.0, where.y + side / 2.0),
                          pya.QPointF(where.x - side / 2.0, where.y + side / 2.0)])


def symbol(key, where, dot):
    side = dot + 1
    if key == "clock pin":
        fill, frame = colours[key]
        painter.setPen(pen(frame, 1))
        painter.setBrush(pya.QBrush(colour(fill)))
        painter.drawPolygon(triangle(where, 2 * dot + 2))
        return
    if key.startswith("face ") or key == "several":
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(colour(facing_colours.get(key[5:], colours["several"][0]))))
        painter.drawEllipse(where, dot / 2.0, dot / 2.0)
        return
    fill, frame = colours[key]
    painter.setPen(pen(frame, 1) if frame else pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(pya.QRectF(where.x - side / 2.0, where.y - side / 2.0, side, side))


# Draws the floorplan and the tree within a window of the die, with its
# top edge at the given height of the image
def panel(area, top, dot):
    scale = inner / float(area.width())

    def to_point(point):
        return pya.QPointF(margin + (point.x - area.left) * scale, top + (area.top - point.y) * scale)

    def to_rect(box):
        return pya.QRectF(to_point(pya.Point(box.left, box.top)), to_point(pya.Point(box.right, box.bottom)))

    painter.save()
    painter.setClipRect(to_rect(area))
    painter.setRenderHint(pya.QPainter.Antialiasing, False)

    # Die, partitions and keep-out
    fill, frame = colours["die"]
    painter.setPen(pen(frame, 1))
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(to_rect(die))

    for name, master, box in partitions:
        fill, frame = colours[master]
        painter.setPen(pen(frame, 1))
        painter.setBrush(pya.QBrush(colour(fill)))
        painter.drawRect(to_rect(box))

    for box in keepouts:
        fill, frame = colours["keepout"]
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(colour(frame, 110), pya.Qt.BDiagPattern))
        painter.drawRect(to_rect(box))
        painter.setPen(pen(frame, 1, 160))
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawRect(to_rect(box))

    # Partition names, faint and toward the outer corners, clear of the
    # spine and channels where the tree runs
    painter.setPen(pen("#8090a0", 1))
    for name, master, box in partitions:
        rect = to_rect(box)
        if master == "shp_selector":
            place = pya.QRectF(rect.left, rect.bottom - line_height - 2, rect.width, line_height)
            painter.drawText(place, int(pya.Qt.AlignCenter), name)
            continue
        across = int(pya.Qt.AlignLeft) if box.center().x < die.center().x else int(pya.Qt.AlignRight)
        below = box.center().y < die.center().y
        place = pya.QRectF(rect.left + 4, rect.bottom - line_height - 2 if below else rect.top + 2, rect.width - 8, line_height)
        painter.drawText(place, across | int(pya.Qt.AlignVCenter), name)

    # Tree links
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setPen(pen(link_colour, 0.8, 200))
    for start, end in links:
        painter.drawLine(pya.QLineF(to_point(start), to_point(end)))

    # Edge registers, then the tree cells and gates over them
    for register, facing in sorted(registers.items(), key=lambda item: item[1]):
        symbol(facing, to_point(centre(register)), dot)
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for name in sorted(tree - delays):
        symbol("tree", to_point(centre(name)), dot)
    for name in sorted(delays):
        symbol("delay", to_point(centre(name)), dot)
    for name in sorted(gates - edge_gates):
        symbol("gate", to_point(centre(name)), dot)
    for name in sorted(edge_gates):
        symbol("edge gate", to_point(centre(name)), dot + 1)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for point in clock_pins:
        symbol("clock pin", to_point(point), dot)
    painter.restore()
    return scale


font_size = max(9, pixels // 45)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(font_size)
line_height = int(font_size * 1.5)
metrics = pya.QFontMetrics(font)
dot = max(3.0, pixels / 160.0)

# Legend entries, in drawing order
entries = [("shp_bank", "bank partition"), ("shp_selector", "selector partition")]
if keepouts:
    entries.append(("keepout", "keep-out"))
entries += [("tree", "tree buffer"), ("delay", "edge delay buffer"), ("gate", "clock gate"),
            ("edge gate", "gate enabled across an edge"), ("clock pin", "clock pin")]
entries += [("face " + name, "register facing %s" % name) for name in sorted(facing_colours)
            if "face " + name in registers.values()]
if "several" in registers.values():
    entries.append(("several", "register facing several"))

# Legend laid out in as many rows as the width needs
swatch = font_size
rows = [[]]
used = margin
for key, label in entries:
    need = swatch + 4 + metrics.horizontalAdvance(label) + 12
    if used + need > pixels - margin and rows[-1]:
        rows.append([])
        used = margin
    rows[-1].append((key, label, used))
    used += need
stage = def_file.split("/")[-1].rsplit(".", 1)[0]
caption = "%s %s clock tree, %.1f x %.1f um, run %s" % (design, stage, die.width() / float(units),
                                                       die.height() / float(units), run)

die_height = int(round(die.height() * inner / float(die.width())))
detail_top = margin + die_height + 8
detail_height = int(round(window.height() * inner / float(window.width())))
legend_top = detail_top + detail_height + 6
height = legend_top + line_height * (len(rows) + 1) + margin

image = pya.QImage(pixels, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setFont(font)

# Die and detail
scale = panel(die, margin, dot)
detail_scale = panel(window, detail_top, 2 * dot)

# The window's frame on the die, and a scale bar of its own
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen("#000000", 1))
painter.drawRect(pya.QRectF(margin + (window.left - die.left) * scale, margin + (die.top - window.top) * scale,
                            window.width() * scale, window.height() * scale))
painter.drawRect(pya.QRectF(margin, detail_top, inner, detail_height))


def scale_bar(pixels_per_unit, right, y):
    bar = [length for length in (100, 50, 20, 10, 5, 2, 1) if length * units * pixels_per_unit <= pixels / 5.0][0]
    bar_pixels = bar * units * pixels_per_unit
    bar_label = "%d um" % bar
    painter.setPen(pen("#000000", 1))
    painter.drawText(pya.QRectF(right - bar_pixels - metrics.horizontalAdvance(bar_label) - 6, y, pixels, line_height),
                     int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), bar_label)
    painter.fillRect(pya.QRectF(right - bar_pixels, y + line_height / 2.0 - 2, bar_pixels, 4), colour("#000000"))


backing = pya.QRectF(margin + 1, detail_top + 1, inner - 2, line_height)
painter.fillRect(backing, colour("#ffffff", 200))
painter.setPen(pen("#000000", 1))
painter.drawText(backing.adjusted(4, 0, 0, 0), int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter),
                 "framed window, %.0f x %.0f um" % (window.width() / float(units), window.height() / float(units)))
scale_bar(detail_scale, pixels - margin - 4, detail_top + 1)

# Legend
for row, items in enumerate(rows):
    y = legend_top + row * line_height
    for key, label, x in items:
        middle = pya.QPointF(x + swatch / 2.0, y + line_height / 2.0)
        if key in ("shp_bank", "shp_selector", "keepout"):
            painter.setRenderHint(pya.QPainter.Antialiasing, False)
            fill, frame = colours[key]
            box = pya.QRectF(x, y + (line_height - swatch) / 2.0, swatch, swatch)
            if key == "keepout":
                painter.setPen(pen(frame, 1, 160))
                painter.setBrush(pya.QBrush(colour(frame, 110), pya.Qt.BDiagPattern))
            else:
                painter.setPen(pen(frame, 1))
                painter.setBrush(pya.QBrush(colour(fill)))
            painter.drawRect(box)
        else:
            painter.setRenderHint(pya.QPainter.Antialiasing, key.startswith("face ") or key in ("several", "clock pin"))
            symbol(key, middle, 2 * dot if key != "edge gate" else 2 * dot + 1)
        painter.setPen(pen("#000000", 1))
        painter.drawText(pya.QRectF(x + swatch + 4, y, pixels, line_height), int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), label)

# Caption and scale bar
painter.setRenderHint(pya.QPainter.Antialiasing, False)
y = legend_top + len(rows) * line_height
painter.setPen(pen("#000000", 1))
painter.drawText(pya.QRectF(margin, y, pixels - 2 * margin, line_height), int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), caption)
scale_bar(scale, pixels - margin, y)

painter.end()

# The picture names its generator and its inputs.
image.setText("Software", "flow/scripts/clock_picture.py")
image.setText("Source", " ".join("/".join(path.split("/")[-3:]) for path in (def_file, pairs)))
image.setText("Description", caption)
if not image.save(out, "PNG"):
    raise RuntimeError("%s: not written" % out)

print("picture: %s, %d x %d, %d tree buffers (%d edge delay), %d clock gates (%d enabled across an edge), "
      "%d edge registers, %d clock pins" % (out, pixels, height, len(tree), len(delays), len(gates),
                                           len(edge_gates), len(registers), len(clock_pins)))
