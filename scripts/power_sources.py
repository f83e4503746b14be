# ----------------------------------------------------------------------------
# power_sources.py  Supply feed points at the M7 strap ends
# ----------------------------------------------------------------------------

# openroad -python -exit scripts/power_sources.py DATABASE
# Prints the [power] sources of signoff/coronet_ce.toml. The chip has no layer
# above M7, so it joins each M7 strap at its north and south ends only.

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# A point 0.1 um inside each end, so that it lies on the strap
inset = int(0.1 * dbu)

for name in ("VDD", "VSS"):
    points = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M7":
                continue
            if box.yMin() > die.yMin() or box.yMax() < die.yMax():
                raise SystemExit(f"{name} M7 strap at x {box.xMin() / dbu} does not reach both edges")
            x = (box.xMin() + box.xMax()) / 2 / dbu
            for y in (box.yMin() + inset, box.yMax() - inset):
                points.append((x, y / dbu))
    if not points:
        raise SystemExit(f"{name} has no M7 straps")
    points = [f'["M7", {x:.3f}, {y:.3f}]' for x, y in sorted(points)]
    print(f"sources.{name} = [")
    for index in range(0, len(points), 4):
        print("    " + ", ".join(points[index:index + 4]) + ",")
    print("]")
