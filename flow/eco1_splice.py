# ----------------------------------------------------------------------------
# eco1_splice.py  Routed nets of the scratch session into the edit
# ----------------------------------------------------------------------------

import os
import sys

import odb

build_dir = os.environ["BUILD_DIR"]

edit = odb.read_db(odb.dbDatabase.create(), os.path.join(build_dir, "6_1_eco1_edit.odb"))
scratch = odb.read_db(odb.dbDatabase.create(), os.path.join(build_dir, "6_2_eco1_route_scratch.odb"))
edit_block = edit.getChip().getBlock()
scratch_block = scratch.getChip().getBlock()
edit_tech = edit.getTech()

with open(os.path.join(build_dir, "6_2_eco1_routed.txt")) as file:
    routed = [line.strip() for line in file if line.strip()]


# Layers, vias, rules and pins are found again by name in the edit database
def layer_of(layer):
    return edit_tech.findLayer(layer.getName())


def tech_via_of(via):
    found = edit_tech.findVia(via.getName())
    if found is None:
        sys.exit(f"eco1 splice: no technology via {via.getName()}")
    return found


def block_via_of(via):
    found = edit_block.findVia(via.getName())
    if found is None:
        sys.exit(f"eco1 splice: no via {via.getName()} in the edit database")
    return found


def iterm_of(iterm):
    inst = edit_block.findInst(iterm.getInst().getName())
    return inst.findITerm(iterm.getMTerm().getName())


def copy_wire(source, target):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer_of(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer_of(decoder.getLayer()),
                                 decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer_of(decoder.getLayer()),
                                       decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech_via_of(decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via_of(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # The binding gives no getRect, so the four offsets are read
            # from the wire's own entries at the patch
            index = decoder.getJunctionId()
            encoder.addRect(*[source.getData(index + offset) for offset in range(4)])
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(iterm_of(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(edit_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit("eco1 splice: a routed net has a non-default rule")
        else:
            sys.exit(f"eco1 splice: opcode {opcode} is not handled")
    encoder.end()


# Every shape as layer name and box, for the comparison after the copy
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                name = via.getName()
            else:
                name = box.getTechLayer().getName()
            shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


copied = 0
for name in routed:
    source_net = scratch_block.findNet(name)
    target_net = edit_block.findNet(name)
    if source_net is None or target_net is None:
        sys.exit(f"eco1 splice: net {name} is missing")
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    source = source_net.getWire()
    if source is None:
        continue
    target = odb.dbWire_create(target_net)
    copy_wire(source, target)
    if wire_shapes(source) != wire_shapes(target):
        sys.exit(f"eco1 splice: the copy of net {name} differs from its route")
    copied += 1

print(f"eco1 splice: {copied} routed nets copied, shapes equal to the scratch route")
odb.write_db(edit, os.path.join(build_dir, "5_3_eco.odb"))
