# ----------------------------------------------------------------------------
# eco1_route.py  Detailed route of the changed nets, others held
# ----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

build_dir    = os.environ["BUILD_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
threads      = os.environ["FLOW_THREADS"]

# Same views as the stages read
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
lefs += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.evalTclString(f"set_thread_count {threads}")

# The router moves neighbours and clock trunks on a database read from
# .odb, so this scratch session starts from the DEF of the edited base
design.readDef(os.path.join(build_dir, "6_1_eco1_edit.def"))
block = design.getBlock()

# Nets to route: those whose pins changed, and the neighbours that earlier
# rounds released because their held wires blocked a changed net's pin
def read_names(path):
    if not os.path.exists(path):
        return set()
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}

released_file = os.path.join(build_dir, "6_2_eco1_released.txt")
changed = read_names(os.path.join(build_dir, "6_1_eco1_nets.txt"))
released = read_names(released_file)
routed = changed | released
for name in routed:
    if block.findNet(name) is None:
        sys.exit(f"eco1 route: no net {name}")

# ============================================================================
# Held nets
# ============================================================================

# Every routed net outside the change becomes special, its wires and vias
# copied as special shapes, so the router sees them as fixed metal of their
# own nets and cannot move them
held = 0
held_shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    if net.getName() in routed:
        odb.dbWire_destroy(wire)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                extent = via.getBBox()
                odb.dbSBox_create(swire, via, box.xMin() - extent.xMin(), box.yMin() - extent.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco1 route: {held} nets held as {held_shapes} special shapes, "
      f"{len(changed)} changed and {len(released)} released nets to route")

# ============================================================================
# Route
# ============================================================================

drc_report = os.path.join(build_dir, "6_2_eco1_route_drc.rpt")
end_iteration = 20
design.evalTclString(f"read_guides {os.path.join(build_dir, '6_1_eco1.guide')}")
# M7 stays the base's, as in the incremental global route
design.evalTclString("set_routing_layers -signal M2-M6")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")

# Markers name their nets as "net:NAME"
markers = []
if not os.path.exists(drc_report):
    sys.exit(f"eco1 route: {drc_report} was not written")
with open(drc_report) as file:
    for line in file:
        if line.startswith("violation type"):
            markers.append([line.split(":", 1)[1].strip(), []])
        elif line.strip().startswith("srcs:"):
            markers[-1][1] = [source[4:] for source in line.split()[1:] if source.startswith("net:")]

unrouted = [name for name in routed
            if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
odb.write_db(design.getDb(), os.path.join(build_dir, "6_2_eco1_route_scratch.odb"))
with open(os.path.join(build_dir, "6_2_eco1_routed.txt"), "w") as file:
    file.writelines(f"{name}\n" for name in sorted(routed))
print(f"eco1 route: {len(markers)} DRC markers, {len(unrouted)} nets without wires")
if unrouted:
    sys.exit(f"eco1 route: unrouted {sorted(unrouted)}")
if not markers:
    sys.exit(0)

# A held signal net in a marker is released for the next round. Clock nets
# stay held, so a marker against one stops the change.
to_release = set()
for kind, nets in markers:
    print(f"eco1 route: marker {kind}: {' '.join(nets)}")
    for name in nets:
        net = block.findNet(name)
        if name in routed or net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getSigType() == "CLOCK" or name.startswith("clknet") or "clk" in name:
            sys.exit(f"eco1 route: marker {kind} against clock net {name}")
        to_release.add(name)
if not to_release:
    sys.exit("eco1 route: markers remain between nets that are already routed")
with open(released_file, "w") as file:
    file.writelines(f"{name}\n" for name in sorted(released | to_release))
print(f"eco1 route: releasing {len(to_release)} nets: {' '.join(sorted(to_release))}")
sys.exit(3)
