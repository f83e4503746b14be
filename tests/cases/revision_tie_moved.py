# ----------------------------------------------------------------------------
# revision_tie_moved.py  Bad revision: tie connections moved in the base
# ----------------------------------------------------------------------------

# openroad -python -exit tests/cases/revision_tie_moved.py SOURCE FLIPPED CROSSED
# FLIPPED moves D of revision bit 1 from its u_lo to its u_hi, as a metal
# change would, so the byte reads 0x03 against the RTL's 0x01. CROSSED moves
# D of bit 2 to the u_hi of bit 3, which scripts/check_revision.py must
# reject as no tie of its bit.

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def register(bit):
    for inst in block.getInsts():
        if f"u_config.revision_q[{bit}]" in inst.getName().replace("\\", "") and inst.getMaster().isSequential():
            return inst
    raise SystemExit(f"no register of revision bit {bit}")


def tie_net(bit, kind, pin):
    name = f"u_config.u_revision.g_bit[{bit}].u_{kind}"
    for inst in block.getInsts():
        if inst.getName().replace("\\", "") == name:
            return inst.findITerm(pin).getNet()
    raise SystemExit(f"no {name}")


# The tie nets are dont_touch, and ODB refuses to disconnect a pin from such
# a net, so the mark is cleared on both nets first
def move(bit, net):
    data = register(bit).findITerm("D")
    before = data.getNet()
    before.setDoNotTouch(False)
    net.setDoNotTouch(False)
    data.disconnect()
    data.connect(net)
    print(f"revision bit {bit}: D moved from {before.getName()} to {net.getName()}")
    return data, before


# Bit 1 flipped
data, before = move(1, tie_net(1, "hi", "H"))
design.writeDb(sys.argv[2])
data.disconnect()
data.connect(before)

# Bit 2 on the tie of bit 3
move(2, tie_net(3, "hi", "H"))
design.writeDb(sys.argv[3])
