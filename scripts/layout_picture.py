# ----------------------------------------------------------------------------
# layout_picture.py  Draw the dumped layout boxes as a PNG
# ----------------------------------------------------------------------------
# usage: python3 layout_picture.py BOXES PNG WIDTH_PIXELS

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Layer per kind, drawn bottom to top
kinds = {
    "core": (0x303030, 0x303030),
    "cell": (0x4a7fbf, 0x4a7fbf),
    "flop": (0xe0a030, 0xe0a030),
    "tap": (0x808080, 0x808080),
    "macro": (0x40a040, 0xc0ffc0),
    "pin": (0xff3030, 0xff3030),
    "spare": (0xff40ff, 0xff40ff),
}

# Spare cells and the revision ties are a row high, so each is drawn grown
# by this much to show at the picture's scale
spare_growth = 1.2

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("coronet_ce")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, start=1)}
die = None

with open(boxes_path) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
            continue
        box = db.DBox(x0, y0, x1, y1)
        if kind == "spare":
            box = box.enlarged(spare_growth, spare_growth)
        top.shapes(layers[kind]).insert(box)

if die is None:
    sys.exit("layout_picture: no die box in " + boxes_path)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
for kind, (frame, fill) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0@1"
    properties.source_layer_index = layers[kind]
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if kind in ("macro", "pin", "core", "spare") else 1
    properties.transparent = kind == "core"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
height = int(width * (die.height() + 4.0) / (die.width() + 4.0)) + 1
view.save_image(picture_path, width, height)
