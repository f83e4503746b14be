# ----------------------------------------------------------------------------
# eco_pins.py  Access points of the ECO database
# ----------------------------------------------------------------------------
#
# usage: openroad -python -exit eco_pins.py SOURCE.odb TARGET.odb THREADS
#
# The router's pin access of the standard cells, with the macro signal pins
# off their nets as in flow/pin_access.tcl, and then an access point on every
# macro signal pin as flow/macro_access.py makes them, through the via
# VIA45_PIN_ACROSS that the route stage has already added to the design
# (macro_access.py itself creates that via, which fails once it exists). The
# pin access in a Tcl session (run 10) wrote its database and then crashed
# with signal 11 as the session ended, with the routed wires in the database.
# Here the database is written, read back and counted, and the process ends
# without OpenROAD's teardown.

import os
import sys

import odb
from openroad import Design, Tech

source, target, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
design.evalTclString(f"set_thread_count {threads}")

taken_off = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        taken_off.append((iterm, net))
        iterm.disconnect()

design.evalTclString("pin_access")

for iterm, net in taken_off:
    iterm.connect(net)
print(f"macro signal pins set aside during pin access: {len(taken_off)}")

# Macro access points, placed as flow/macro_access.py places them
via = block.findVia("VIA45_PIN_ACROSS")
if via is None:
    print("the design has no via VIA45_PIN_ACROSS: the route stage adds it")
    sys.stdout.flush()
    os._exit(1)
layers = block.getTech()
made = {}
for iterm, net in taken_off:
    inst = iterm.getInst()
    outline = inst.getBBox()
    origin_x, origin_y = inst.getLocation()
    index = inst.getPinAccessIdx()
    mpins = iterm.getMTerm().getMPins()
    if len(mpins) != 1:
        print(f"{iterm.getName()}: {len(mpins)} pin shapes")
        sys.stdout.flush()
        os._exit(1)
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
            print(f"{iterm.getName()} is not on a long macro edge")
            sys.stdout.flush()
            os._exit(1)
        point = odb.dbAccessPoint.create(block, mpin, index)
        point.setPoint(odb.Point(x - origin_x, y - origin_y))
        point.setLayer(layers.findLayer("M4"))
        point.setAccess(True, "UP")
        point.addBlockVia(1, via)
        made[key] = point
    iterm.setAccessPoint(mpin, made[key])
print(f"macro access: {len(made)} access points for {len(taken_off)} macro signal pins")

instances = len(block.getInsts())
design.writeDb(target)

check = odb.dbDatabase.create()
odb.read_db(check, target)
written = len(check.getChip().getBlock().getInsts())
if written != instances:
    print(f"{target}: {written} instances read back, {instances} written")
    sys.stdout.flush()
    os._exit(1)
print(f"{target}: written and read back, {written} instances")
sys.stdout.flush()
os._exit(0)
