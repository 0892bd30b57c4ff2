# ============================================================================
# floorplan_picture.py  Floorplan diagram of the top from its GDS
# ============================================================================

# Run as: klayout -z -r floorplan_picture.py -rd gds=FILE -rd def_file=FILE
#         -rd lefs="FILE FILE" -rd png=FILE -rd width=PIXELS -rd font=NUMBER

import re

import pya

source = pya.Layout()
source.read(gds)
top = source.top_cell()
die = top.bbox()

picture = pya.Layout()
picture.dbu = source.dbu
sheet = picture.create_cell(top.name)

# ============================================================================
# Layers, bottom to top
# ============================================================================

styles = [
    ("die", 0x202020, 0xd0d0d0, 0),
    ("spine", 0x4a4a4a, 0x9a9a9a, 0),
    ("bank", 0x2f5f8f, 0x9fc7ef, 0),
    ("selector", 0x2f7f4f, 0x9fe7bf, 0),
    ("table", 0xc06020, 0xffb070, 0),
    ("head", 0xd0a020, 0xffe080, 0),
    ("keepout", 0xc02020, 0xff6060, 5),
    ("label", 0xffffff, 0xffffff, 0),
]
layers = {name: picture.layer(number, 0) for number, (name, _, _, _) in enumerate(styles, 1)}


def draw(name, box):
    sheet.shapes(layers[name]).insert(box)


def label(text, box, size):
    where = pya.Trans(pya.Trans.R0, box.center().x, box.center().y)
    shape = pya.Text(text, where)
    shape.size = int(size / picture.dbu)
    shape.halign = pya.Text.HAlignCenter
    shape.valign = pya.Text.VAlignCenter
    sheet.shapes(layers["label"]).insert(shape)


draw("die", die)

# ============================================================================
# Partitions and spine
# ============================================================================

banks = []
for instance in top.each_inst():
    name = instance.cell.name
    if name == "shp_bank":
        banks.append(instance.bbox())
    elif name == "shp_selector":
        selector = instance.bbox()
if len(banks) != 4 or "selector" not in globals():
    raise RuntimeError("%s: expected four banks and a selector, found %d banks" % (gds, len(banks)))

# The spine is the strip between the bank columns, over the whole height.
west = max(box.right for box in banks if box.center().x < die.center().x)
east = min(box.left for box in banks if box.center().x > die.center().x)
spine = pya.Box(west, die.bottom, east, die.top)
draw("spine", spine)

for box in banks:
    draw("bank", box)
draw("selector", selector)

# ============================================================================
# Macros
# ============================================================================

# The memories' cells are empty in the GDS, so each takes its outline from
# its abstract.
kinds = {"fakeram_256x128": "table", "fakeregfile_128x64": "head"}
outlines = {}
for lef in lefs.split():
    abstract = open(lef).read()
    for name, across, up in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract, re.S | re.M):
        outlines[name] = pya.Box(0, 0, int(round(float(across) / picture.dbu)), int(round(float(up) / picture.dbu)))
missing = [name for name in kinds if name not in outlines]
if missing:
    raise RuntimeError("no abstract for %s in %s" % (" ".join(missing), lefs))

count = 0
macros = top.begin_instances_rec()
while not macros.at_end():
    cell = macros.inst_cell()
    if cell.name in kinds:
        box = outlines[cell.name].transformed(macros.trans() * macros.inst_trans())
        draw(kinds[cell.name], box)
        count += 1
    macros.next()
if count != 48:
    raise RuntimeError("%s: expected 48 macros, found %d" % (gds, count))

# ============================================================================
# Keep-out
# ============================================================================

# The keep-out is read from the placement blockage of the final DEF, whose
# units differ from the GDS database unit.
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
blockage = re.search(r"-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
if not blockage:
    raise RuntimeError("%s: no placement blockage for the keep-out" % def_file)
corners = [int(round(int(value) / units / picture.dbu)) for value in blockage.groups()]
keepout = pya.Box(*corners)
draw("keepout", keepout)

# ============================================================================
# Labels
# ============================================================================

size = die.width() * picture.dbu / 40
# Each bank is named by its instance in the DEF, whose placement point is
# the lower-left corner of the placed outline in every orientation. The
# name stands in the bank's logic, toward the die center, clear of the
# memories along its outer edges.
for name, across, up in re.findall(r"-\s+(u_bank\d)\s+shp_bank\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", text):
    corner = pya.Point(int(round(int(across) / units / picture.dbu)), int(round(int(up) / units / picture.dbu)))
    placed = [box for box in banks if box.p1 == corner]
    if len(placed) != 1:
        raise RuntimeError("%s: %s is placed at no bank of the GDS" % (def_file, name))
    box = placed[0]
    inward = pya.Vector((die.center().x - box.center().x) // 3, (die.center().y - box.center().y) // 3)
    label(name, box.moved(inward), size)
label("u_selector", selector, size * 0.8)
label("keep-out", pya.Box(keepout.left, keepout.top, keepout.right, keepout.top + 2 * keepout.height() // 3), size * 0.7)
label("spine", pya.Box(spine.left, spine.top - spine.width(), spine.right, spine.top), size * 0.8)

# ============================================================================
# Picture
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "%g" % size)
view.set_config("text-font", font)
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = top.name

for name, frame, fill, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (list(layers).index(name) + 1, index + 1)
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = 2 if name in ("die", "keepout") else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
margin = die.width() // 100
frame = die.enlarged(margin, margin)
view.zoom_box(pya.DBox(frame.left * picture.dbu, frame.bottom * picture.dbu,
                       frame.right * picture.dbu, frame.top * picture.dbu))
pixels = int(width)
height = int(round(pixels * frame.height() / frame.width()))
view.save_image(png, pixels, height)

# The picture names its generator and its layouts.
image = pya.QImage(png)
image.setText("Software", "flow/scripts/floorplan_picture.py")
image.setText("Source", " ".join("/".join(path.split("/")[-3:]) for path in (gds, def_file)))
if not image.save(png, "PNG"):
    raise RuntimeError("%s: not written" % png)
print("picture: %s, %d x %d, 4 banks, selector, %d macros" % (png, pixels, height, count))
