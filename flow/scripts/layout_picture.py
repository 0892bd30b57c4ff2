# ============================================================================
# layout_picture.py  Coloured picture of a level's layout from its DEF
# ============================================================================

# Run as: klayout -z -r layout_picture.py -rd def_file=FILE -rd lefs="FILE ..."
#         -rd partitions="MASTER=DEF ..." -rd straps="M9 M8" -rd png=FILE
#         -rd width=PIXELS -rd note="TEXT"
# The legend's text needs the font database of a GUI application, so the
# script must run under -z: under -zz KLayout crashes at the first text.

import re

import pya

# ============================================================================
# Colours
# ============================================================================

colours = {
    "die":          ("#f2f2f2", "#404040"),
    "shp_bank":     ("#dce8f6", "#1f4e89"),
    "shp_selector": ("#d8f0dc", "#1e6b34"),
    "bank cells":   ("#6f9fd8", None),
    "sel cells":    ("#57b368", None),
    "top cells":    ("#9d7cc9", None),
    "table":        ("#f08c2e", "#8a4300"),
    "head":         ("#f5cc3a", "#8a6a00"),
    "keepout":      ("#ffffff", "#d01010"),
    "pins":         ("#c0108c", None),
}
strap_colours = ["#26264d", "#5c1f1f"]
fill_masters = re.compile(r"^(FILLER|DECAP|TAPCELL)")
macro_kinds = {"fakeram_256x128": "table", "fakeregfile_128x64": "head"}
macro_names = {"table": "256x128 table macro", "head": "128x64 head macro"}

# ============================================================================
# Abstracts
# ============================================================================

sizes = {}
blocks = set()
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            blocks.add(name)

# ============================================================================
# DEF reader
# ============================================================================

component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
strap_line = re.compile(r"^\s*(?:\+\s+ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
blockage_line = re.compile(r"^\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_layer_line = re.compile(r"^\s*\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_place_line = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path, wanted_straps):
    design = {"components": [], "straps": [], "keepouts": [], "pins": []}
    section = None
    pin = None
    for line in open(path):
        if line.startswith("DESIGN "):
            design["name"] = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = pya.Box(*numbers[:4])
        elif line.startswith("END "):
            section = None
        elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s", line):
            section = line.split()[0]
        elif section == "COMPONENTS":
            match = component_line.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"].append((name, master, int(x), int(y), orient))
        elif section == "SPECIALNETS":
            match = strap_line.match(line)
            if match and match.group(1) in wanted_straps:
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) // 2
                box = pya.Box(int(x1), int(y1), int(x2), int(y2)).enlarged(half, half)
                design["straps"].append((layer, box))
        elif section == "BLOCKAGES":
            match = blockage_line.match(line)
            if match:
                design["keepouts"].append(pya.Box(*[int(value) for value in match.groups()]))
        elif section == "PINS":
            if re.match(r"^\s*-\s", line):
                pin = {"supply": "USE POWER" in line or "USE GROUND" in line, "shape": None}
            match = pin_layer_line.match(line)
            if match and pin is not None:
                pin["shape"] = pya.Box(*[int(value) for value in match.groups()])
            match = pin_place_line.search(line)
            if match and pin is not None and pin["shape"] is not None and not pin["supply"]:
                x, y, orient = match.groups()
                placed = pin["shape"].transformed(orientation(orient)).moved(pya.Vector(int(x), int(y)))
                design["pins"].append(placed)
    if "die" not in design or "units" not in design:
        raise RuntimeError("%s: no DIEAREA or UNITS" % path)
    if not design["components"]:
        raise RuntimeError("%s: no placed component" % path)
    for layer in wanted_straps:
        if not any(found == layer for found, _ in design["straps"]):
            raise RuntimeError("%s: no %s strap" % (path, layer))
    return design


def orientation(code):
    table = {"N": pya.Trans.R0, "S": pya.Trans.R180, "E": pya.Trans.R270, "W": pya.Trans.R90,
             "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FE": pya.Trans.M45, "FW": pya.Trans.M135}
    return pya.Trans(table[code])


def placed_box(master, x, y, orient, units):
    if master not in sizes:
        raise RuntimeError("no abstract for %s in %s" % (master, lefs))
    across, up = sizes[master]
    box = pya.Box(0, 0, int(round(across * units)), int(round(up * units))).transformed(orientation(orient))
    return box.moved(pya.Vector(x - box.left, y - box.bottom))


# DEF places an instance by the lower-left corner of its placed outline, so
# the child's outline is turned first and then moved onto that corner.
def placement(x, y, orient, child_die):
    turned = child_die.transformed(orientation(orient))
    return pya.Trans(x - turned.left, y - turned.bottom) * orientation(orient)


# ============================================================================
# Shapes of the level and its partitions
# ============================================================================

wanted_straps = straps.split()
level = read_def(def_file, wanted_straps)
units = level["units"]
die = level["die"]

children = {}
for entry in partitions.split():
    master, path = entry.split("=", 1)
    children[master] = read_def(path, [])
    if children[master]["units"] != units:
        raise RuntimeError("%s: DEF units differ from %s" % (path, def_file))

outlines = []
cells = {"bank cells": [], "sel cells": [], "top cells": []}
macros = []
pins = list(level["pins"])
owner_cells = {"shp_bank": "bank cells", "shp_selector": "sel cells"}.get(level.get("name"), "top cells")

for name, master, x, y, orient in level["components"]:
    if master in children:
        child = children[master]
        move = placement(x, y, orient, child["die"])
        outlines.append((master, name, child["die"].transformed(move)))
        kind = "bank cells" if master == "shp_bank" else "sel cells"
        for _, child_master, cx, cy, corient in child["components"]:
            if fill_masters.match(child_master):
                continue
            box = placed_box(child_master, cx, cy, corient, units).transformed(move)
            if child_master in macro_kinds:
                macros.append((macro_kinds[child_master], box))
            else:
                cells[kind].append(box)
    elif master in macro_kinds:
        macros.append((macro_kinds[master], placed_box(master, x, y, orient, units)))
    elif master in blocks:
        raise RuntimeError("%s: %s (%s) is a block with neither a DEF nor a macro colour" % (def_file, name, master))
    elif not fill_masters.match(master):
        cells[owner_cells].append(placed_box(master, x, y, orient, units))

# ============================================================================
# Painting
# ============================================================================

pixels = int(width)
margin = 6
scale = (pixels - 2 * margin) / float(die.width())
die_height = int(round(die.height() * scale))


def to_rect(box):
    left = margin + (box.left - die.left) * scale
    top = margin + (die.top - box.top) * scale
    return pya.QRectF(left, top, box.width() * scale, box.height() * scale)


def to_point(point):
    return pya.QPointF(margin + (point.x - die.left) * scale, margin + (die.top - point.y) * scale)


def colour(text, alpha=255):
    value = pya.QColor(text)
    value.setAlpha(alpha)
    return value


def pen(text, thickness, alpha=255):
    value = pya.QPen(colour(text, alpha))
    value.setWidthF(thickness)
    return value


font_size = max(9, pixels // 45)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(font_size)
line_height = int(font_size * 1.5)

# Legend entries, in drawing order
entries = [("die", "die, fill and tap cells")]
entries += [(master, "%s partition" % master) for master in sorted(set(master for master, _, _ in outlines))]
entries += [(kind, label) for kind, label in (("bank cells", "bank cells"), ("sel cells", "selector cells"),
                                              ("top cells", "top-level cells")) if cells[kind]]
entries += [(kind, macro_names[kind]) for kind in ("table", "head") if any(found == kind for found, _ in macros)]
entries += [("strap %d" % index, "%s strap" % layer) for index, layer in enumerate(wanted_straps)
            if any(found == layer for found, _ in level["straps"])]
if level["keepouts"]:
    entries.append(("keepout", "keep-out"))
if pins:
    entries.append(("pins", "signal pins"))

# Legend laid out in as many rows as the width needs
metrics = pya.QFontMetrics(font)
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
caption = "%s %s, %.1f x %.1f um" % (level.get("name", "?"), stage, die.width() / float(units), die.height() / float(units))
if note:
    caption += ", " + note
height = margin + die_height + 6 + line_height * (len(rows) + 1) + margin

image = pya.QImage(pixels, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setFont(font)

# Die, partitions and cells
painter.setRenderHint(pya.QPainter.Antialiasing, False)
fill, frame = colours["die"]
painter.setPen(pen(frame, 1))
painter.setBrush(pya.QBrush(colour(fill)))
painter.drawRect(to_rect(die))

for master, name, box in outlines:
    fill, frame = colours[master]
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(to_rect(box))

# Gaps between cells narrower than a pixel or 0.5 um are closed, so that
# the placed area reads as one colour rather than a speckle of fill cells.
gap = int(round(max(1.0 / scale, 0.5 * units)))
painter.setPen(pya.Qt.NoPen)
for kind, boxes in cells.items():
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    region = region.sized(gap).sized(-gap)
    path = pya.QPainterPath()
    path.setFillRule(pya.Qt.OddEvenFill)
    for polygon in region.each_merged():
        for hole in range(-1, polygon.holes()):
            points = polygon.each_point_hull() if hole < 0 else polygon.each_point_hole(hole)
            outline = [to_point(point) for point in points]
            path.addPolygon(pya.QPolygonF(outline + outline[:1]))
    painter.setBrush(pya.QBrush(colour(colours[kind][0])))
    painter.drawPath(path)

for kind, box in macros:
    fill, frame = colours[kind]
    painter.setPen(pen(frame, 1))
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(to_rect(box))

for master, name, box in outlines:
    fill, frame = colours[master]
    painter.setPen(pen(frame, 2))
    painter.setBrush(pya.Qt.NoBrush)
    painter.drawRect(to_rect(box))

# Keep-out
for box in level["keepouts"]:
    fill, frame = colours["keepout"]
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(to_rect(box))
    painter.setBrush(pya.QBrush(colour(frame), pya.Qt.BDiagPattern))
    painter.drawRect(to_rect(box))
    painter.setPen(pen(frame, 2))
    painter.setBrush(pya.Qt.NoBrush)
    painter.drawRect(to_rect(box))

# Supply straps are drawn as thin translucent lines at their centers, because
# at their true width the grid would cover most of the die at this scale.
painter.setRenderHint(pya.QPainter.Antialiasing, True)
for index, layer in enumerate(wanted_straps):
    painter.setPen(pen(strap_colours[index], 1, 85))
    for found, box in level["straps"]:
        if found != layer:
            continue
        rect = to_rect(box)
        if box.width() >= box.height():
            painter.drawLine(pya.QLineF(rect.left, rect.center().y, rect.right, rect.center().y))
        else:
            painter.drawLine(pya.QLineF(rect.center().x, rect.top, rect.center().x, rect.bottom))

# Pins
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(colour(colours["pins"][0])))
for box in pins:
    centre = to_rect(box).center()
    painter.drawRect(pya.QRectF(centre.x - 1.5, centre.y - 1.5, 3, 3))

# Labels of the partitions
for master, name, box in outlines:
    centre = to_rect(box).center()
    across = metrics.horizontalAdvance(name) + 6
    backing = pya.QRectF(centre.x - across / 2.0, centre.y - line_height / 2.0, across, line_height)
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour("#ffffff", 210)))
    painter.drawRoundedRect(backing, 3, 3)
    painter.setPen(pen("#000000", 1))
    painter.drawText(backing, int(pya.Qt.AlignCenter), name)

# Legend
painter.setRenderHint(pya.QPainter.Antialiasing, False)
top = margin + die_height + 6
for row, items in enumerate(rows):
    y = top + row * line_height
    for key, label, x in items:
        box = pya.QRectF(x, y + (line_height - swatch) / 2.0, swatch, swatch)
        if key.startswith("strap"):
            painter.setPen(pen(strap_colours[int(key.split()[1])], 2))
            painter.drawLine(pya.QLineF(box.left, box.center().y, box.right, box.center().y))
        else:
            fill, frame = colours[key]
            painter.setPen(pen(frame or fill, 1))
            painter.setBrush(pya.QBrush(colour(fill)))
            painter.drawRect(box)
            if key == "keepout":
                painter.setBrush(pya.QBrush(colour(frame), pya.Qt.BDiagPattern))
                painter.drawRect(box)
        painter.setPen(pen("#000000", 1))
        painter.drawText(pya.QRectF(x + swatch + 4, y, pixels, line_height), int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), label)

# Caption and scale bar
y = top + len(rows) * line_height
painter.drawText(pya.QRectF(margin, y, pixels - 2 * margin, line_height), int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), caption)
bar = [length for length in (100, 50, 20, 10, 5) if length * units * scale <= pixels / 5.0][0]
bar_pixels = bar * units * scale
bar_label = "%d um" % bar
right = pixels - margin
painter.drawText(pya.QRectF(right - bar_pixels - metrics.horizontalAdvance(bar_label) - 6, y, pixels, line_height),
                 int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), bar_label)
painter.fillRect(pya.QRectF(right - bar_pixels, y + line_height / 2.0 - 2, bar_pixels, 4), colour("#000000"))

painter.end()

# The picture names its generator and its layouts.
image.setText("Software", "flow/scripts/layout_picture.py")
sources = [def_file] + [entry.split("=", 1)[1] for entry in partitions.split()]
image.setText("Source", " ".join("/".join(path.split("/")[-3:]) for path in sources))
image.setText("Description", caption)
if not image.save(png, "PNG"):
    raise RuntimeError("%s: not written" % png)

counts = ", ".join("%d %s" % (len(boxes), kind) for kind, boxes in cells.items() if boxes)
print("picture: %s, %d x %d, %s, %d macros, %d straps, %d pins" % (png, pixels, height, counts, len(macros), len(level["straps"]), len(pins)))
