# ----------------------------------------------------------------------------
# base_checksum.py  Checksums of placement, outline, wires and GDS layers
# ----------------------------------------------------------------------------

# openroad -python -exit scripts/base_checksum.py DATABASE OUT [--gds GDS]
# openroad -python -exit scripts/base_checksum.py DATABASE --check FILE --result FILE [--gds GDS]

import argparse
import hashlib
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="base_checksum.py")
parser.add_argument("database")
parser.add_argument("output", nargs="?")
parser.add_argument("--check", metavar="FILE")
parser.add_argument("--result", metavar="FILE")
parser.add_argument("--gds")
arguments = parser.parse_args()
if (arguments.output is None) == (arguments.check is None) or (arguments.check is None) != (arguments.result is None):
    raise SystemExit("usage: base_checksum.py DATABASE OUT|--check FILE --result FILE [--gds GDS]")
database, output, record, gds = arguments.database, arguments.output, arguments.check, arguments.gds

SUMS = ("instances", "outline", "wires")
GROUPS = ("wires", "special", "gds")
COMMIT = re.compile(r"[0-9a-f]{40}")
SUM = re.compile(r"[0-9a-f]{64}")
COUNTS = re.compile(r"\d+ [a-z ]+(, \d+ [a-z ]+)*")
LAYER = re.compile(r"[A-Za-z0-9_.]+|\d+/\d+")


def digest(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode() + b"\n")
    return sha.hexdigest()


def box(shape):
    return f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}"


def label(key):
    return key if isinstance(key, str) else f"{key[0]} {key[1]}"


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
        layered = line.split(None, 3)
        key = fields[0]
        if key == "database" and len(fields) == 2:
            value = fields[1]
        elif key == "gds" and len(fields) == 2:
            value = fields[1]
        elif key == "commit" and len(fields) == 2 and COMMIT.fullmatch(fields[1]):
            value = fields[1]
        elif key in SUMS and len(fields) == 3 and SUM.fullmatch(fields[1]) and COUNTS.fullmatch(fields[2]):
            value = (fields[1], fields[2])
        elif (key in GROUPS and len(layered) == 4 and LAYER.fullmatch(layered[1])
              and SUM.fullmatch(layered[2]) and COUNTS.fullmatch(layered[3])):
            key = (key, layered[1])
            value = (layered[2], layered[3])
        else:
            faults.append(f"line {number} cannot be parsed: {line}")
            continue
        if key in recorded:
            faults.append(f"line {number} repeats {key}")
        recorded[key] = value
    for key in ("database", "commit") + SUMS:
        if key not in recorded:
            faults.append(f"no {key} line")
    if gds is None and any(key[0] == "gds" for key in recorded if isinstance(key, tuple)):
        faults.append("has GDS sums, and no --gds was given")
    for fault in faults:
        print(f"  {record}: {fault}")
    if faults:
        raise SystemExit(f"FAIL: {record} is no complete checksum record")

if not os.path.isfile(database):
    raise SystemExit(f"FAIL: no database {database}")

# GDS sums
# KLayout reads the GDS under $PYTHON_EXE, beside the database read, because
# OpenROAD's Python has no klayout module.
stream = None
if gds is not None:
    if not os.path.isfile(gds):
        raise SystemExit(f"FAIL: no GDS {gds}")
    if not os.environ.get("PYTHON_EXE"):
        raise SystemExit("FAIL: PYTHON_EXE is not set, so the GDS cannot be read")
    script = os.path.join(os.path.dirname(os.path.abspath(sys.argv[0])), "gds_layers.py")
    stream = subprocess.Popen([os.environ["PYTHON_EXE"], script, "--sums", gds],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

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
layers = {}
via_layers = {}


def layers_of(via, kind):
    """Metal and cut layers that a via draws on"""
    key = (kind, via.getName())
    if key not in via_layers:
        found = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
        found |= {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}
        via_layers[key] = tuple(sorted(found))
    return via_layers[key]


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
                    kind = "tech" if shape.getTechVia() else "block"
                    items.append((f"via {via.getName()} {x} {y}", "wires", layers_of(via, kind)))
                    via_count += 1
                else:
                    layer = shape.getTechLayer().getName()
                    items.append((f"shape {layer} {box(shape)}", "wires", (layer,)))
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
                items.append((f"shape {layer} {x + min(x1, x2)} {y + min(y1, y2)} "
                              f"{x + max(x1, x2)} {y + max(y1, y2)}", "wires", (layer,)))
                shape_count += 1

    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                x, y = shape.getViaXY()
                kind = "tech" if shape.getTechVia() else "block"
                items.append((f"special via {via.getName()} {x} {y}", "special", layers_of(via, kind)))
                special_vias += 1
            else:
                layer = shape.getTechLayer().getName()
                items.append((f"special shape {layer} {box(shape)}", "special", (layer,)))
                special_shapes += 1

    # Per-layer sums take the same records, net by net. A via record joins
    # the sum of each layer it draws on (cut, and the metal below and above),
    # because its enclosures are drawn on those metal masks.
    if items:
        nets += 1
        wires.update(f"net {net.getName()}\n".encode())
        items.sort()
        net_layers = {}
        for text, group, drawn in items:
            wires.update(text.encode() + b"\n")
            for layer in drawn:
                net_layers.setdefault((group, layer), []).append(text)
        for key, texts in net_layers.items():
            if key not in layers:
                layers[key] = [hashlib.sha256(), 0, 0, 0]
            entry = layers[key]
            entry[0].update(f"net {net.getName()}\n".encode())
            for text in texts:
                entry[0].update(text.encode() + b"\n")
            entry[1] += 1
            vias = sum(1 for text in texts if text.startswith(("via ", "special via ")))
            entry[2] += len(texts) - vias
            entry[3] += vias
sums["wires"] = (wires.hexdigest(), f"{nets} nets, {shape_count} shapes, {via_count} vias, "
                 f"{special_shapes} special shapes, {special_vias} special vias")

# Layers in the order of the stack
order = {layer.getName(): index for index, layer in enumerate(block.getTech().getLayers())}
for key in sorted(layers, key=lambda key: (GROUPS.index(key[0]), order.get(key[1], len(order)), key[1])):
    sha, net_count, shapes, vias = layers[key]
    sums[key] = (sha.hexdigest(), f"{net_count} nets, {shapes} shapes, {vias} vias")

if stream is not None:
    text, _ = stream.communicate()
    if stream.returncode != 0:
        print(text, end="")
        raise SystemExit(f"FAIL: the GDS sums of {gds} could not be taken")
    for line in text.splitlines():
        fields = line.split(None, 3)
        if (len(fields) != 4 or fields[0] != "gds" or not LAYER.fullmatch(fields[1])
                or not SUM.fullmatch(fields[2]) or not COUNTS.fullmatch(fields[3])):
            raise SystemExit(f"FAIL: GDS sum line cannot be parsed: {line}")
        sums[("gds", fields[1])] = (fields[2], fields[3])

# Write
if output is not None:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise SystemExit(f"FAIL: git rev-parse HEAD: {commit.stderr.strip()}")
    rule = "# " + "-" * 76
    lines = [rule, f"# {os.path.basename(output)}  Checksums of the routed base", rule,
             "# Written by scripts/base_checksum.py from the database below", "",
             f"{'database':<14} {database}"]
    if gds is not None:
        lines.append(f"{'gds':<14} {gds}")
    lines.append(f"{'commit':<14} {commit.stdout.strip()}")
    for key in sums:
        lines.append(f"{label(key):<14} {sums[key][0]}  {sums[key][1]}")
    if os.path.dirname(output):
        os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    for key in SUMS:
        print(f"{key:<14} {sums[key][0]}  {sums[key][1]}")
    groups = [key[0] for key in sums if isinstance(key, tuple)]
    print(f"{output}: checksums of {database} written, with {groups.count('wires')} wire layers, "
          f"{groups.count('special')} special wire layers and {groups.count('gds')} GDS sums")
    raise SystemExit(0)

# Check
print(f"{record}: {recorded['database']} at commit {recorded['commit']}")
differ = []
for key in SUMS:
    value, counts = recorded[key]
    if sums[key][0] == value:
        print(f"{key:<14} equal    {counts}")
    else:
        differ.append(key)
        print(f"{key:<14} differs  recorded {counts}; {database} has {sums[key][1]}")

# Per-layer sums, where the record has them
changed = []
for group in GROUPS:
    keys = [key for key in recorded if isinstance(key, tuple) and key[0] == group]
    if not keys:
        if group != "gds" or gds is not None:
            print(f"{group + ' layers':<14} not compared, the record has no per-layer sums")
        continue
    keys += [key for key in sums if isinstance(key, tuple) and key[0] == group and key not in recorded]
    for key in keys:
        if key not in sums:
            changed.append(key)
            print(f"{label(key):<14} differs  recorded {recorded[key][1]}; none found")
        elif key not in recorded:
            changed.append(key)
            print(f"{label(key):<14} differs  not recorded; found {sums[key][1]}")
        elif sums[key][0] != recorded[key][0]:
            changed.append(key)
            print(f"{label(key):<14} differs  recorded {recorded[key][1]}; found {sums[key][1]}")
        else:
            print(f"{label(key):<14} equal    {recorded[key][1]}")

# Verdict
if "instances" in differ or "outline" in differ:
    verdict = "base differs"
    masks = "the change is not metal-only on the recorded base"
elif changed and "wires" not in differ:
    verdict = "inconsistent"
    masks = "unknown, the per-layer sums differ while the wire sum is equal"
elif "wires" in differ:
    verdict = "wires differ"
    masks = "every metal and via mask of the change is new"
else:
    verdict = "equal"
    masks = "a layer that the change leaves equal keeps its base mask"
if verdict == "equal":
    listed = "none"
elif any(isinstance(key, tuple) for key in recorded):
    listed = " ".join(label(key) for key in changed) if changed else "none"
else:
    listed = "unknown, the record has no per-layer sums"

if os.path.dirname(arguments.result):
    os.makedirs(os.path.dirname(arguments.result), exist_ok=True)
rule = "# " + "-" * 76
with open(arguments.result, "w") as file:
    file.write("\n".join([rule, f"# {os.path.basename(arguments.result)}  Base checksum verdict", rule,
                          "# Written by scripts/base_checksum.py", "",
                          f"{'database':<9} {database}", f"{'gds':<9} {gds or 'none'}", f"{'record':<9} {record}",
                          f"{'verdict':<9} {verdict}", f"{'differ':<9} {listed}", f"{'masks':<9} {masks}"]) + "\n")

if verdict == "base differs":
    failed = [key for key in differ if key != "wires"]
    raise SystemExit(f"FAIL: the {' and '.join(failed)} {'checksum' if len(failed) == 1 else 'checksums'} of "
                     f"{database} {'differs' if len(failed) == 1 else 'differ'} from {record}, so {masks}")
if verdict == "inconsistent":
    raise SystemExit(f"FAIL: the wire sum of {database} equals {record}, but these per-layer sums differ: {listed}")
if verdict == "wires differ":
    print(f"WIRES DIFFER: the wires of {database} differ from {record}, so {masks} "
          f"(layers that differ: {listed})")
    print(f"{arguments.result}: verdict written")
    raise SystemExit(0)
print(f"PASS: {database} matches the checksums of {record}")
print(f"{arguments.result}: verdict written")
