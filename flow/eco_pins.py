# ----------------------------------------------------------------------------
# eco_pins.py  Standard-cell access points of the ECO database
# ----------------------------------------------------------------------------
#
# usage: openroad -python -exit eco_pins.py SOURCE.odb TARGET.odb THREADS
#
# The router's pin access of the standard cells, with the macro signal pins
# off their nets as in flow/pin_access.tcl; flow/macro_access.py then gives
# the macro pins their access points. The same commands in a Tcl session
# (run 10) wrote the database and then crashed with signal 11 as the session
# ended, with the routed wires in the database. Here the database is written,
# read back and counted, and the process ends without OpenROAD's teardown.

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
