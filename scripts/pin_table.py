# ----------------------------------------------------------------------------
# pin_table.py  Pin table by edge from the abstract LEF
# ----------------------------------------------------------------------------
# usage: python3 scripts/pin_table.py LEF [TABLE_NUMBER]

import re
import sys

lef_path = sys.argv[1]
number = sys.argv[2] if len(sys.argv) > 2 else "1"
with open(lef_path) as handle:
    text = handle.read()

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = float(size.group(1)), float(size.group(2))

# Signal pins, one entry per port or bus
ports = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    if not re.search(r"USE SIGNAL", body):
        continue
    layer = re.search(r"LAYER (\S+)", body).group(1)
    x0, y0, x1, y1 = map(float, re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body).groups())
    if x0 == 0.0:
        edge, position = "west", (y0 + y1) / 2
    elif x1 == width:
        edge, position = "east", (y0 + y1) / 2
    elif y0 == 0.0:
        edge, position = "south", (x0 + x1) / 2
    elif y1 == height:
        edge, position = "north", (x0 + x1) / 2
    else:
        sys.exit(f"pin_table: {name} lies on no edge")
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    ports.setdefault((edge, base, layer), []).append((position, bit))

# Rows by edge, then by first position
rows = []
for edge in ("north", "south", "west", "east"):
    found = [(key, pins) for key, pins in ports.items() if key[0] == edge]
    for (edge, base, layer), pins in sorted(found, key=lambda item: min(item[1])):
        pins.sort()
        first, last = pins[0], pins[-1]
        if first[1] is None:
            bits = "\\-"
        else:
            bits = f"{first[1]} to {last[1]}" if len(pins) > 1 else str(first[1])
        rows.append((edge, base, str(len(pins)), bits, layer, f"{first[0]:.3f}", f"{last[0]:.3f}"))

header = ("Edge", "Port", "Pins", "Bits", "Layer", "First (um)", "Last (um)")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * size for size in widths)
print(f".. table:: Table {number}. Pins by edge")
print()
print("   " + rule)
print("   " + " ".join(value.ljust(size) for value, size in zip(header, widths)).rstrip())
print("   " + rule)
for row in rows:
    print("   " + " ".join(value.ljust(size) for value, size in zip(row, widths)).rstrip())
print("   " + rule)
