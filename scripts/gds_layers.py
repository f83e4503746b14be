# ----------------------------------------------------------------------------
# gds_layers.py  Per-layer comparison and checksums of GDS files
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/gds_layers.py CHANGE BASE [--names LYP] [--out FILE]
# $PYTHON_EXE scripts/gds_layers.py --sums GDS
# The comparison exits 0 when every layer is equal, 1 when a layer differs
# and 2 when it cannot compare, like cmp.

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


# A crash must never read as a difference, so it exits 2 like any other
# failure to compare
def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    sys.stdout.flush()
    os._exit(2)


sys.excepthook = crashed

parser = argparse.ArgumentParser(prog="gds_layers.py")
parser.add_argument("files", nargs="*", metavar="GDS")
parser.add_argument("--sums", metavar="GDS")
parser.add_argument("--names", metavar="LYP")
parser.add_argument("--out", metavar="FILE")
arguments = parser.parse_args()
if len(arguments.files) != (0 if arguments.sums else 2):
    parser.print_usage()
    sys.exit(2)


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(2)


# ============================================================================
# Reading
# ============================================================================

# Only the top cell is read shape by shape. Cells below it are taken by name
# and placement, and a comparison sums their own content once per
# definition, so a block of 66,000 cells is never flattened.
class Stream:
    def __init__(self, path):
        if not os.path.isfile(path):
            stop(f"no GDS {path}")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            stop(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[f"{info.layer}/{info.datatype}"] = index
        self.drawn = {}

    def shapes(self, cell, layer):
        index = self.layers.get(layer)
        if index is None:
            return []
        return [outline(shape) for shape in cell.shapes(index).each()]

    def placements(self, cell):
        lines = []
        for inst in cell.each_inst():
            line = f"{self.names[inst.cell_index]} {inst.cplx_trans if inst.is_complex() else inst.trans}"
            if inst.is_regular_array():
                line += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
            lines.append(line)
        return lines

    def definition(self, cell):
        lines = []
        for layer in sorted(self.layers):
            lines += [f"{layer} {text}" for text in sorted(self.shapes(cell, layer))]
        lines += sorted(self.placements(cell))
        return digest(lines)

    def layers_of(self, name):
        """Layers drawn by a cell and every cell below it"""
        if name not in self.drawn:
            cell = self.layout.cell(name)
            found = {layer for layer, index in self.layers.items() if not cell.shapes(index).is_empty()}
            for child in cell.each_child_cell():
                found |= self.layers_of(self.names[child])
            self.drawn[name] = found
        return self.drawn[name]


# Shapes are compared without their properties, which hold net names and
# draw nothing
def outline(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return shape.to_s()


def digest(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode() + b"\n")
    return sha.hexdigest()


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def layer_key(layer):
    number, datatype = layer.split("/")
    return int(number), int(datatype)


# ============================================================================
# Sums of one file
# ============================================================================

if arguments.sums:
    stream = Stream(arguments.sums)
    for layer in sorted(stream.layers, key=layer_key):
        shapes = sorted(stream.shapes(stream.top, layer))
        if shapes:
            print(f"gds {layer:<9} {digest(shapes)}  {count(len(shapes), 'shape')}")
    placements = sorted(stream.placements(stream.top))
    print(f"gds instances {digest(placements)}  {count(len(placements), 'instance')}")
    sys.exit(0)


# ============================================================================
# Layer names
# ============================================================================

# The kit's layer properties name each layer as "19 / 0 M1 drawing"
names = {}
if arguments.names:
    if not os.path.isfile(arguments.names):
        stop(f"no layer properties {arguments.names}")
    for properties in ElementTree.parse(arguments.names).getroot().iter("properties"):
        title = properties.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(\S*).*", title)
        if match:
            number, datatype, layer, purpose = match.groups()
            names[f"{number}/{datatype}"] = layer if purpose.lower() == "drawing" else f"{layer}.{purpose.lower()}"


def named(layer):
    return f"{layer} {names[layer]}" if layer in names else layer


# ============================================================================
# Comparison
# ============================================================================

change, base = Stream(arguments.files[0]), Stream(arguments.files[1])
if change.top.name != base.top.name:
    stop(f"top cells differ: {change.top.name} and {base.top.name}")
print(f"change {change.path}")
print(f"base   {base.path}")
print(f"top    {change.top.name}")
print()

masks = {}

# Top shapes by layer
print(f"{'layer':<20} {'top shapes':<9} {'change':>9} {'base':>9}")
for layer in sorted(set(change.layers) | set(base.layers), key=layer_key):
    ours, theirs = change.shapes(change.top, layer), base.shapes(base.top, layer)
    if not ours and not theirs:
        continue
    if sorted(ours) == sorted(theirs):
        print(f"{named(layer):<20} {'equal':<9} {len(ours):>9} {len(theirs):>9}")
        continue
    added = Counter(ours) - Counter(theirs)
    removed = Counter(theirs) - Counter(ours)
    print(f"{named(layer):<20} {'differs':<9} {len(ours):>9} {len(theirs):>9}  "
          f"{sum(added.values())} added, {sum(removed.values())} removed")
    masks.setdefault(layer, set()).add("top shapes")

# Top placements by cell
# A moved via or cell changes every layer that the cell draws, so those
# layers join the list.
ours, theirs = Counter(change.placements(change.top)), Counter(base.placements(base.top))
added, removed = ours - theirs, theirs - ours
print()
if not added and not removed:
    print(f"instances equal    {sum(ours.values())} placements")
else:
    print(f"instances differ   {sum(ours.values())} placements in the change, {sum(theirs.values())} in the base, "
          f"{sum(added.values())} added, {sum(removed.values())} removed")
    moved = Counter(line.split(" ", 1)[0] for line in (added + removed).elements())
    for cell, count in sorted(moved.items(), key=lambda item: (-item[1], item[0])):
        drawn = change.layers_of(cell) if cell in change.names.values() else base.layers_of(cell)
        print(f"  {cell:<40} {count:>7} placements  {' '.join(sorted(drawn, key=layer_key))}")
        for layer in drawn:
            masks.setdefault(layer, set()).add("instances")

# Cell definitions
# A cell of the same name with other content (a new kit cell, or a via that
# the router generated with other enclosures) changes the layers it draws.
ours = {name: change.definition(change.layout.cell(name)) for name in change.names.values() if name != change.top.name}
theirs = {name: base.definition(base.layout.cell(name)) for name in base.names.values() if name != base.top.name}
changed = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
print()
if not changed:
    print(f"cells equal        {len(ours)} definitions")
else:
    print(f"cells differ       {len(changed)} of {len(set(ours) | set(theirs))} definitions")
    for cell in changed:
        where = "change only" if cell not in theirs else "base only" if cell not in ours else "both"
        drawn = change.layers_of(cell) if cell in ours else base.layers_of(cell)
        print(f"  {cell:<40} {where:<11}  {' '.join(sorted(drawn, key=layer_key))}")
        for layer in drawn:
            masks.setdefault(layer, set()).add("cells")

# Mask list
print()
layers = sorted(masks, key=layer_key)
lines = [f"{named(layer):<20} {', '.join(sorted(masks[layer]))}" for layer in layers]
if arguments.out:
    with open(arguments.out, "w") as file:
        file.write("".join(f"{layer}\n" for layer in layers))
if not layers:
    print("masks: none, every layer of the change equals the base")
    sys.exit(0)
print(f"masks: {' '.join(named(layer) for layer in layers)}")
for line in lines:
    print(f"  {line}")
sys.exit(1)
