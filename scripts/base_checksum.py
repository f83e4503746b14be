# ----------------------------------------------------------------------------
# base_checksum.py  Checksums of placement, outline and wires
# ----------------------------------------------------------------------------

# openroad -python -exit scripts/base_checksum.py DATABASE OUT
# openroad -python -exit scripts/base_checksum.py DATABASE --check FILE

import hashlib
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) == 3 and not sys.argv[2].startswith("-"):
    database, output, record = sys.argv[1], sys.argv[2], None
elif len(sys.argv) == 4 and sys.argv[2] == "--check":
    database, output, record = sys.argv[1], None, sys.argv[3]
else:
    raise SystemExit("usage: base_checksum.py DATABASE OUT|--check FILE")

SUMS = ("instances", "outline", "wires")
COMMIT = re.compile(r"[0-9a-f]{40}")
SUM = re.compile(r"[0-9a-f]{64}")
COUNTS = re.compile(r"\d+ [a-z ]+(, \d+ [a-z ]+)*")


def digest(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode() + b"\n")
    return sha.hexdigest()


def box(shape):
    return f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}"


# Recorded sums
# The record is read before the database, so that a damaged record fails
# without waiting for the read.
recorded = {}
if record is not None:
    if not os.path.isfile(record):
        raise SystemExit(f"FAIL: no checksum record {record}")
    faults = []
    for number, line in enumerate(open(record), start=1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        key = fields[0]
        if key == "database" and len(fields) == 2:
            value = fields[1]
        elif key == "commit" and len(fields) == 2 and COMMIT.fullmatch(fields[1]):
            value = fields[1]
        elif key in SUMS and len(fields) == 3 and SUM.fullmatch(fields[1]) and COUNTS.fullmatch(fields[2]):
            value = (fields[1], fields[2])
        else:
            faults.append(f"line {number} cannot be parsed: {line}")
            continue
        if key in recorded:
            faults.append(f"line {number} repeats {key}")
        recorded[key] = value
    for key in ("database", "commit") + SUMS:
        if key not in recorded:
            faults.append(f"no {key} line")
    for fault in faults:
        print(f"  {record}: {fault}")
    if faults:
        raise SystemExit(f"FAIL: {record} is no complete checksum record")

if not os.path.isfile(database):
    raise SystemExit(f"FAIL: no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
sums = {}

# Instances
# Fillers and taps are included, since a rebuild must repeat them too.
lines = []
for inst in block.getInsts():
    x, y = inst.getOrigin()
    lines.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                 f"{inst.getOrient()} {inst.getPlacementStatus()}")
lines.sort()
sums["instances"] = (digest(lines), f"{len(lines)} instances")

# Outline, rows and pins
lines = [f"die {box(block.getDieArea())}", f"core {box(block.getCoreArea())}"]
rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    rows.append(f"row {row.getName()} {row.getSite().getName()} {x} {y} {row.getOrient()} "
                f"{row.getDirection()} {row.getSiteCount()} {row.getSpacing()}")
pins = []
pin_shapes = 0
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            shapes.append(f" {bpin.getPlacementStatus()} {shape.getTechLayer().getName()} {box(shape)}")
    pin_shapes += len(shapes)
    pins.append(f"pin {bterm.getName()} {bterm.getIoType()}" + "".join(sorted(shapes)))
lines += sorted(rows) + sorted(pins)
sums["outline"] = (digest(lines), f"{len(rows)} rows, {len(pins)} pins, {pin_shapes} pin shapes")

# Wires and vias
# The path iterator gives segments and vias but skips the RECT patches of
# the detailed router. Each patch is taken from the decoder, which gives its
# layer and reference point, and its four offsets are read from the wire's
# own operands, because the decoder's getRect is not callable from Python.
DECODER = odb.dbWireDecoder
PATH_STARTS = (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE)
PASSED = (DECODER.ITERM, DECODER.BTERM, DECODER.RULE, DECODER.VIA, DECODER.TECH_VIA)
RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F

wires = hashlib.sha256()
nets = shape_count = via_count = special_shapes = special_vias = 0
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    items = []

    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        element = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(element):
                shape = element.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    items.append(f"via {via.getName()} {x} {y}")
                    via_count += 1
                else:
                    items.append(f"shape {shape.getTechLayer().getName()} {box(shape)}")
                    shape_count += 1

        patches = []
        decoder = DECODER()
        decoder.begin(wire)
        point = None
        while (opcode := decoder.next()) != DECODER.END_DECODE:
            if opcode in PATH_STARTS:
                point = None
            elif opcode == DECODER.POINT:
                point = decoder.getPoint()
            elif opcode == DECODER.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode == DECODER.RECT:
                if point is None:
                    raise SystemExit(f"FAIL: net {net.getName()} has a patch with no point before it")
                patches.append((decoder.getLayer().getName(), point))
            elif opcode not in PASSED:
                raise SystemExit(f"FAIL: net {net.getName()} has wire opcode {opcode}, which is not decoded")
        if patches:
            offsets = []
            for index in range(wire.length()):
                if wire.getOpcode(index) & OPCODE_MASK != RECT_OPCODE:
                    continue
                if any(wire.getOpcode(index + step) & OPCODE_MASK != OPERAND_OPCODE for step in (1, 2, 3)):
                    raise SystemExit(f"FAIL: net {net.getName()} has a patch without four offsets")
                offsets.append([wire.getData(index + step) for step in range(4)])
            if len(offsets) != len(patches):
                raise SystemExit(f"FAIL: net {net.getName()} decodes {len(patches)} patches "
                                 f"but stores {len(offsets)}")
            for (layer, (x, y)), (x1, y1, x2, y2) in zip(patches, offsets):
                items.append(f"shape {layer} {x + min(x1, x2)} {y + min(y1, y2)} "
                             f"{x + max(x1, x2)} {y + max(y1, y2)}")
                shape_count += 1

    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                x, y = shape.getViaXY()
                items.append(f"special via {via.getName()} {x} {y}")
                special_vias += 1
            else:
                items.append(f"special shape {shape.getTechLayer().getName()} {box(shape)}")
                special_shapes += 1

    if items:
        nets += 1
        wires.update(f"net {net.getName()}\n".encode())
        for item in sorted(items):
            wires.update(item.encode() + b"\n")
sums["wires"] = (wires.hexdigest(), f"{nets} nets, {shape_count} shapes, {via_count} vias, "
                 f"{special_shapes} special shapes, {special_vias} special vias")

# Write
if output is not None:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise SystemExit(f"FAIL: git rev-parse HEAD: {commit.stderr.strip()}")
    rule = "# " + "-" * 76
    lines = [rule, f"# {os.path.basename(output)}  Checksums of the routed base", rule,
             "# Written by scripts/base_checksum.py from the database below", "",
             f"{'database':<10} {database}", f"{'commit':<10} {commit.stdout.strip()}"]
    for key in SUMS:
        lines.append(f"{key:<10} {sums[key][0]}  {sums[key][1]}")
    if os.path.dirname(output):
        os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    for key in SUMS:
        print(f"{key:<10} {sums[key][0]}  {sums[key][1]}")
    print(f"{output}: checksums of {database} written")
    raise SystemExit(0)

# Check
print(f"{record}: {recorded['database']} at commit {recorded['commit']}")
differ = 0
for key in SUMS:
    value, counts = recorded[key]
    if sums[key][0] == value:
        print(f"{key:<10} equal    {counts}")
    else:
        differ += 1
        print(f"{key:<10} differs  recorded {counts}; {database} has {sums[key][1]}")
if differ:
    raise SystemExit(f"FAIL: {differ} of {len(SUMS)} checksums of {database} differ from {record}")
print(f"PASS: {database} matches the checksums of {record}")
