# ============================================================================
# gds_picture.py  Picture of a level's final GDS
# ============================================================================

# Run as: klayout -zz -r gds_picture.py -rd gds=FILE -rd layers=LYP -rd png=FILE
#         -rd width=PIXELS -rd show="M3 M4 M5 M6"

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Only the drawing layers of the named metals are shown, so that the wiring
# of each level stays readable at the size of a page.
wanted = set(show.split())
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    words = node.name.split()
    node.visible = len(words) >= 5 and words[4] == "drawing" and words[3] in wanted
    layer.next()

view.zoom_fit()
pixels = int(width)
box = view.box()
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
print("picture: %s, %d x %d" % (png, pixels, height))
