# ----------------------------------------------------------------------------
# row_in_halo.py  Bad floorplan input: a cell row inside a macro halo
# ----------------------------------------------------------------------------

# openroad -python -exit tests/cases/row_in_halo.py SOURCE TARGET
# scripts/check_floorplan.tcl must fail on TARGET with "rows inside macro halos"

import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

row = list(block.getRows())[0]
macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock()][0].getBBox()
odb.dbRow_create(block, "ROW_IN_HALO", row.getSite(), macro.xMin(), macro.yMin() - 300,
                 "R0", "HORIZONTAL", 10, row.getSpacing())
design.writeDb(sys.argv[2])
