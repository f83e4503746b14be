# ----------------------------------------------------------------------------
# gds_picture.py  Picture of the routed layout from the GDS
# ----------------------------------------------------------------------------
#
# usage: $PYTHON_EXE gds_picture.py GDS LYP PNG WIDTH_PIXELS LAYERS
#
# LAYERS lists GDS layer numbers (datatype 0) to draw, comma separated. Each
# metal layer is drawn solid in a colour of its own and the cell boundary
# layer as an outline; every other layer is hidden.

import sys

import klayout.lay as lay

gds, lyp, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
shown = {int(number) for number in sys.argv[5].split(",")}

# M2 to M7, and the boundary layer of the macros and cells
COLOURS = {20: 0x9ECAE1, 30: 0x6BAED6, 40: 0x74C476, 50: 0xFD8D3C,
           60: 0x9E9AC8, 70: 0xE31A1C, 100: 0x303030}
BOUNDARY = 100
SOLID, HOLLOW = 0, 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)

drawn = []
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    if node.visible:
        colour = COLOURS.get(node.source_layer, 0x808080)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = HOLLOW if node.source_layer == BOUNDARY else SOLID
        node.width = 0
        drawn.append(node.source_layer)
    view.set_layer_properties(layer, node)
    layer.next()
if sorted(drawn) != sorted(shown):
    raise SystemExit(f"layers {sorted(shown - set(drawn))} are not in the layer properties")

view.max_hier()
view.zoom_fit()
outline = view.cellview(0).layout().top_cell().dbbox()
height = int(width * outline.height() / outline.width())
view.save_image(png, width, height)
print(f"picture {png}: {width} x {height} pixels, GDS layers {sorted(drawn)}")
