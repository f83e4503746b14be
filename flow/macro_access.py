# ----------------------------------------------------------------------------
# macro_access.py  Router access points for the turned SRAM macros
# ----------------------------------------------------------------------------

# The detailed router's own pin access finds no access point for the first
# connected signal pin of a macro turned by 90 degrees, whatever its shape
# (runs/first_pass.rst). The standard cells' access points are therefore
# found by the router with the macro pins off their nets (flow/pin_access.tcl),
# and every macro pin gets one made here: a V4 cut on the pin's M5 track, centred 1 nm inside the macro
# edge. detailed_route then runs with -no_pin_access.

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layers = block.getTech()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# ============================================================================
# Macro signal pins
# ============================================================================

# flow/pin_access.tcl has found the standard cells' access points
taken_off = []
for inst in macros:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        taken_off.append((iterm, net))

# ============================================================================
# Macro access points
# ============================================================================

# The M4 pad of the kit's VIA45 runs along M4 and would reach into the macro's
# obstruction beside a 24 nm pin. This via turns the pad across, so that pin
# and pad form one 24 nm wide shape.
via = odb.dbVia.create(block, "VIA45_PIN_ACROSS")
for layer, box in (("M4", (-12, -23, 12, 23)),
                   ("V4", (-12, -12, 12, 12)),
                   ("M5", (-12, -23, 12, 23))):
    odb.dbBox.create(via, layers.findLayer(layer), *box)

made = {}
for iterm, net in taken_off:
    inst = iterm.getInst()
    outline = inst.getBBox()
    origin_x, origin_y = inst.getLocation()
    index = inst.getPinAccessIdx()
    mpins = iterm.getMTerm().getMPins()
    if len(mpins) != 1:
        raise SystemExit(f"{iterm.getName()}: {len(mpins)} pin shapes")
    mpin = mpins[0]

    key = (inst.getMaster().getName(), iterm.getMTerm().getName(), index)
    if key not in made:
        pin = iterm.getBBox()
        x = (pin.xMin() + pin.xMax()) // 2
        if pin.yMin() == outline.yMin():
            y = pin.yMin() + 1
        elif pin.yMax() == outline.yMax():
            y = pin.yMax() - 1
        else:
            raise SystemExit(f"{iterm.getName()} is not on a long macro edge")
        point = odb.dbAccessPoint.create(block, mpin, index)
        point.setPoint(odb.Point(x - origin_x, y - origin_y))
        point.setLayer(layers.findLayer("M4"))
        point.setAccess(True, "UP")
        point.addBlockVia(1, via)
        made[key] = point
    iterm.setAccessPoint(mpin, made[key])

print(f"macro access: {len(made)} access points for {len(taken_off)} macro signal pins")
design.writeDb(target)
