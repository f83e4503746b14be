# ----------------------------------------------------------------------------
# gds_moved_shape.py  Bad GDS: one M3 shape of the top moved
# ----------------------------------------------------------------------------

# $PYTHON_EXE tests/cases/gds_moved_shape.py SOURCE TARGET
# scripts/gds_layers.py must name 30/0 (M3) as differing between TARGET and
# SOURCE, and no other layer

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
layer = layout.find_layer(30, 0)
if layer is None:
    raise SystemExit(f"{sys.argv[1]} has no layer 30/0")

# One M3 pitch (36 nm) to the east, on the shape that sorts first
shapes = sorted(top.shapes(layer).each(), key=lambda shape: shape.to_s())
shape = shapes[0]
step = round(0.036 / layout.dbu)
before = shape.to_s()
shape.transform(db.Trans(step, 0))
print(f"moved {before} to {shape.to_s()} on 30/0")

layout.write(sys.argv[2])
