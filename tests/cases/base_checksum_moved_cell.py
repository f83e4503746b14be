# ----------------------------------------------------------------------------
# base_checksum_moved_cell.py  Bad base: one standard cell moved one site
# ----------------------------------------------------------------------------

# openroad -python -exit tests/cases/base_checksum_moved_cell.py SOURCE TARGET
# scripts/base_checksum.py --check must report the instance sum of TARGET as
# differing from that of SOURCE

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() == "PLACED"]
cell = min(cells, key=lambda inst: inst.getName())
site = list(block.getRows())[0].getSite().getWidth()
x, y = cell.getLocation()
cell.setLocation(x + site, y)
print(f"moved {cell.getName()} ({cell.getMaster().getName()}) from x {x} to {x + site}")

design.writeDb(sys.argv[2])
