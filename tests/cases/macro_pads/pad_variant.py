# ----------------------------------------------------------------------------
# pad_variant.py  Macro access pad variants on a reduced design
# ----------------------------------------------------------------------------

# openroad -python -exit pad_variant.py SOURCE VARIANT TARGET
# SOURCE is a route stage's 5_1_grt_pins.odb. Only the nets of one data
# macro (north row) and the tag macro (south row) are kept, so that the
# router's judgement of the pads comes within a few minutes.

import sys

import odb
from openroad import Design, Tech

source, variant, target = sys.argv[1:4]
variants = ("across", "outside_touch", "outside_overlap", "pin_centre", "pad_outside")
if variant not in variants:
    raise SystemExit(f"variant must be one of {variants}")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layers = block.getTech()

# ============================================================================
# Reduced design
# ============================================================================

kept_macros = ("u_cache.u_data_sram0.u_macro", "u_cache.u_tag_sram.u_macro")
kept = set()
for name in kept_macros:
    for iterm in block.findInst(name).getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            kept.add(net.getName())
for net in list(block.getNets()):
    if net.getSigType() not in ("POWER", "GROUND") and net.getName() not in kept:
        odb.dbNet_destroy(net)

# ============================================================================
# Pad vias
# ============================================================================

def block_via(name, boxes):
    via = odb.dbVia.create(block, name)
    for layer, box in boxes:
        odb.dbBox.create(via, layers.findLayer(layer), *box)
    return via

def flipped(boxes):
    return [(layer, (x0, -y1, x1, -y0)) for layer, (x0, y0, x1, y1) in boxes]

stock = layers.findVia("VIA45")
across = block_via("VIA45_PIN_ACROSS", [("M4", (-12, -23, 12, 23)),
                                        ("V4", (-12, -12, 12, 12)),
                                        ("M5", (-12, -23, 12, 23))])
outside = [("M4", (-23, -25, 23, -1)), ("V4", (-12, -25, 12, -1)), ("M5", (-12, -36, 12, 10))]
pad_below = block_via("VIA45_PAD_BELOW", outside)
pad_above = block_via("VIA45_PAD_ABOVE", flipped(outside))

# Access point height from the macro edge and via, for pins on the south
# edge of a macro (pad below it) and on the north edge (pad above it)
placement = {
    "across":          ((1, across), (-1, across)),
    "outside_touch":   ((-12, stock), (12, stock)),
    "outside_overlap": ((-11, stock), (11, stock)),
    "pin_centre":      ((12, stock), (-12, stock)),
    "pad_outside":     ((1, pad_below), (-1, pad_above)),
}[variant]

# ============================================================================
# Access points
# ============================================================================

made = {}
count = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    outline = inst.getBBox()
    origin_x, origin_y = inst.getLocation()
    index = inst.getPinAccessIdx()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        mpin = iterm.getMTerm().getMPins()[0]
        key = (inst.getMaster().getName(), iterm.getMTerm().getName(), index)
        if key not in made:
            pin = iterm.getBBox()
            x = (pin.xMin() + pin.xMax()) // 2
            if pin.yMin() == outline.yMin():
                offset, via = placement[0]
                y = pin.yMin() + offset
            else:
                offset, via = placement[1]
                y = pin.yMax() + offset
            point = odb.dbAccessPoint.create(block, mpin, index)
            point.setPoint(odb.Point(x - origin_x, y - origin_y))
            point.setLayer(layers.findLayer("M4"))
            point.setAccess(True, "UP")
            if isinstance(via, odb.dbTechVia):
                point.addTechVia(1, via)
            else:
                point.addBlockVia(1, via)
            made[key] = point
        iterm.setAccessPoint(mpin, made[key])
        count += 1

print(f"pad variant {variant}: {len(kept)} nets kept, {count} macro pins given access points")
design.writeDb(target)
