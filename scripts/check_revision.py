# ----------------------------------------------------------------------------
# check_revision.py  Revision byte of the tie drivers against the RTL
# ----------------------------------------------------------------------------

# openroad -python -exit scripts/check_revision.py DATABASE EXPECTED
# EXPECTED is a byte (0x02) or a SystemVerilog file with the ce_revision
# instance, whose REVISION parameter is then evaluated from the files beside it.

import os
import re
import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    raise SystemExit("usage: check_revision.py DATABASE EXPECTED")
database, expected_source = sys.argv[1:]

BITS = 8
REGISTER = re.compile(r"u_config\.revision_q\[(\d+)\]")


# ============================================================================
# Expected revision
# ============================================================================

def plain(name):
    return name.replace("\\", "")


def uncommented(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def enclosed(text, start):
    """Text inside the parenthesis that opens at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit(f"FAIL: unbalanced parenthesis in {expected_source}")


def evaluate(expression, sources, depth=0):
    """Value of a literal, a parameter name or a part select of either"""
    expression = expression.strip()
    if depth > 8:
        raise SystemExit(f"FAIL: {expression} is defined in a loop")

    match = re.fullmatch(r"(.+?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if match:
        value = evaluate(match.group(1), sources, depth + 1)
        high, low = int(match.group(2)), int(match.group(3))
        return (value >> low) & ((1 << (high - low + 1)) - 1)

    match = re.fullmatch(r"(\d+)?\s*'\s*([hdbo])\s*([0-9a-f_]+)", expression, re.I)
    if match:
        width, radix, digits = match.groups()
        value = int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[radix.lower()])
        return value & ((1 << int(width)) - 1) if width else value

    if re.fullmatch(r"\d[\d_]*", expression):
        return int(expression.replace("_", ""))

    match = re.fullmatch(r"(?:\w+::)?([A-Za-z_]\w*)", expression)
    if not match:
        raise SystemExit(f"FAIL: cannot evaluate {expression}")
    name = match.group(1)
    pattern = re.compile(r"\b(?:localparam|parameter)\b[^;]*?\b" + name + r"\s*=\s*([^;,]+)")
    found = {(path, definition.strip()) for path, text in sources for definition in pattern.findall(text)}
    if not found:
        raise SystemExit(f"FAIL: no definition of {name} beside {expected_source}")
    if len({definition for _, definition in found}) > 1:
        places = ", ".join(f"{definition} in {path}" for path, definition in sorted(found))
        raise SystemExit(f"FAIL: {name} has several definitions: {places}")
    return evaluate(found.pop()[1], sources, depth + 1)


if re.fullmatch(r"0x[0-9a-fA-F]{1,2}|\d{1,3}", expected_source):
    expected = int(expected_source, 0)
    origin = "the argument"
else:
    if not os.path.isfile(expected_source):
        raise SystemExit(f"FAIL: no file {expected_source}")
    folder = os.path.dirname(expected_source) or "."
    paths = [expected_source] + sorted(os.path.join(folder, name) for name in os.listdir(folder)
                                       if name.endswith(".sv") and name != os.path.basename(expected_source))
    sources = [(path, uncommented(open(path).read())) for path in paths]
    text = sources[0][1]
    match = re.search(r"\bce_revision\s*#\s*\(", text)
    if not match:
        raise SystemExit(f"FAIL: {expected_source} has no ce_revision instance with parameters")
    parameters = enclosed(text, match.end() - 1)
    match = re.search(r"\.REVISION\s*\(", parameters)
    if not match:
        raise SystemExit(f"FAIL: the ce_revision instance of {expected_source} sets no REVISION")
    expression = enclosed(parameters, match.end() - 1)
    expected = evaluate(expression, sources)
    origin = f"REVISION ({expression.strip()}) of {expected_source}"
if expected >= 1 << BITS:
    raise SystemExit(f"FAIL: the expected revision {expected:#x} does not fit in {BITS} bits")
print(f"expected revision 0x{expected:02x} from {origin}")


# ============================================================================
# Tie drivers
# ============================================================================

if not os.path.isfile(database):
    raise SystemExit(f"FAIL: no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# Only flops count, so a buffer named after a register is not taken for it
registers = {}
for inst in block.getInsts():
    match = REGISTER.search(plain(inst.getName()))
    if match and inst.getMaster().isSequential():
        registers.setdefault(int(match.group(1)), []).append(inst)

failures = []
revision = 0
for bit in sorted(set(range(BITS)) | set(registers)):
    flops = registers.get(bit, [])
    if bit >= BITS:
        failures.append(f"revision bit {bit}: register outside the byte ({plain(flops[0].getName())})")
        continue
    if len(flops) != 1:
        failures.append(f"revision bit {bit}: {len(flops)} registers named u_config.revision_q[{bit}]")
        continue
    flop = flops[0]
    data = flop.findITerm("D")
    net = data.getNet() if data is not None else None
    if net is None:
        failures.append(f"revision bit {bit}: {plain(flop.getName())} has no connected D pin")
        continue

    drivers = [f"{plain(iterm.getInst().getName())} ({iterm.getInst().getMaster().getName()})"
               for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")]
    drivers += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if len(drivers) != 1:
        failures.append(f"revision bit {bit}: net {plain(net.getName())} at D of {plain(flop.getName())} "
                        f"has {len(drivers)} drivers ({', '.join(drivers) or 'none'})")
        continue

    # The bit's own tie pair only, so a connection moved to another bit's tie fails
    driver = drivers[0]
    tie = f"u_config.u_revision.g_bit[{bit}]"
    high = re.fullmatch(re.escape(f"{tie}.u_hi") + r" \(TIEHI\w*\)", driver)
    low = re.fullmatch(re.escape(f"{tie}.u_lo") + r" \(TIELO\w*\)", driver)
    if not (high or low):
        failures.append(f"revision bit {bit}: D of {plain(flop.getName())} is driven by {driver}, "
                        f"not by {tie}.u_hi or {tie}.u_lo")
        continue
    value = 1 if high else 0
    revision |= value << bit
    print(f"revision bit {bit}: {value} from {driver} at D of {plain(flop.getName())}")

for failure in failures:
    print(f"  {failure}")
if failures:
    raise SystemExit(f"FAIL: {len(failures)} of {BITS} revision bits of {database} lack a tie driver of their own bit")
if revision != expected:
    raise SystemExit(f"FAIL: revision 0x{revision:02x} from the tie drivers of {database}, "
                     f"0x{expected:02x} expected from {origin}")
print(f"PASS: revision 0x{revision:02x} from the tie drivers of {database}, as expected from {origin}")
