#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_arcs.py  Liberty port arcs against the interface specification
# ----------------------------------------------------------------------------
# usage: python3 scripts/port_arcs.py LIBERTY [INTERFACE] [--rst TABLE_NUMBER]
# Exit status 0 when every port agrees, 1 on a disagreement, 2 when a line or
# a port cannot be read.

import os
import re
import sys

INPUT_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARCS = ("rising_edge",)
RESET_ARCS = ("recovery_rising", "removal_rising")
CLOCK_TREE_ARCS = ("min_clock_tree_path", "max_clock_tree_path")

TIMING_TYPES = {
    "combinational", "combinational_rise", "combinational_fall",
    "three_state_enable", "three_state_disable",
    "three_state_enable_rise", "three_state_enable_fall",
    "three_state_disable_rise", "three_state_disable_fall",
    "rising_edge", "falling_edge", "preset", "clear",
    "hold_rising", "hold_falling", "setup_rising", "setup_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
    "skew_rising", "skew_falling", "non_seq_setup_rising", "non_seq_setup_falling",
    "non_seq_hold_rising", "non_seq_hold_falling",
    "nochange_high_high", "nochange_high_low", "nochange_low_high", "nochange_low_low",
    "min_pulse_width", "minimum_period",
    "min_clock_tree_path", "max_clock_tree_path",
}


class Unreadable(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<continuation>\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("string", "punct", "word"):
            if kind == "string":
                value = value[1:-1]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("comment", "continuation", "newline") else 0
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyParser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = liberty_tokens(text, path)
        self.index = 0
        self.open_attributes = []

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else ("end", "", self.last_line())

    def last_line(self):
        return self.tokens[-1][2] if self.tokens else 1

    def take(self, kinds, values=None):
        kind, value, line = self.peek()
        if kind not in kinds or (values is not None and value not in values):
            shown = value if kind != "end" else "end of file"
            raise Unreadable(f"{self.path}:{line}: unexpected {shown!r}")
        self.index += 1
        return value, line

    def arguments(self):
        self.take(("punct",), ("(",))
        values = []
        if self.peek()[1] == ")" and self.peek()[0] == "punct":
            self.take(("punct",), (")",))
            return values
        while True:
            value, _ = self.take(("string", "word"))
            values.append(value)
            separator, _ = self.take(("punct",), (",", ")"))
            if separator == ")":
                return values

    def statement(self, parent):
        keyword, line = self.take(("word",))
        if self.peek()[1] == ":" and self.peek()[0] == "punct":
            self.take(("punct",), (":",))
            value, value_line = self.take(("string", "word"))
            kind, following, following_line = self.peek()
            if kind == "punct" and following == ";":
                self.take(("punct",), (";",))
            elif following_line > value_line or kind == "end":
                # Common Liberty readers end a simple attribute at the line
                # end as well, and OpenSTA writes the cell area that way
                self.open_attributes.append(value_line)
            else:
                raise Unreadable(f"{self.path}:{following_line}: unexpected {following!r} after {keyword}")
            parent.attributes.setdefault(keyword, []).append(value)
            return
        arguments = self.arguments()
        kind, following, _ = self.peek()
        if kind == "punct" and following == ";":
            self.take(("punct",), (";",))
            parent.attributes.setdefault(keyword, []).append(arguments)
            return
        self.take(("punct",), ("{",))
        group = Group(keyword, arguments, line)
        parent.groups.append(group)
        while not (self.peek()[0] == "punct" and self.peek()[1] == "}"):
            self.statement(group)
        self.take(("punct",), ("}",))

    def parse(self):
        top = Group("file", [], 1)
        self.statement(top)
        if self.peek()[0] != "end":
            raise Unreadable(f"{self.path}:{self.peek()[2]}: text after the library group")
        libraries = top.children("library")
        if len(libraries) != 1 or top.attributes:
            raise Unreadable(f"{self.path}: the file does not hold exactly one library group")
        return libraries[0]


def single(group, attribute, path):
    values = group.attributes.get(attribute, [])
    if len(values) > 1:
        raise Unreadable(f"{path}:{group.line}: {attribute} given {len(values)} times in {group.kind} {group.name()}")
    return values[0] if values else None


# ============================================================================
# Liberty ports
# ============================================================================

BIT_NAME = re.compile(r"(\w+)\[(\d+)\]")


def liberty_pin(pin, path, bus=None):
    name = pin.name()
    direction = single(pin, "direction", path) or (bus and bus["direction"])
    if direction not in ("input", "output", "inout", "internal"):
        raise Unreadable(f"{path}:{pin.line}: pin {name} has no readable direction")
    arcs = []
    for timing in pin.children("timing"):
        timing_type = single(timing, "timing_type", path) or "combinational"
        if timing_type not in TIMING_TYPES:
            raise Unreadable(f"{path}:{timing.line}: pin {name} has timing_type {timing_type}")
        related = single(timing, "related_pin", path)
        if related is None and timing_type not in CLOCK_TREE_ARCS:
            raise Unreadable(f"{path}:{timing.line}: pin {name} has a {timing_type} arc without related_pin")
        for related_name in (related or "").split():
            arcs.append((related_name, timing_type))
        if related is None:
            arcs.append(("", timing_type))
    return {
        "name": name,
        "direction": direction,
        "clock": single(pin, "clock", path) == "true",
        "arcs": arcs,
        "line": pin.line,
    }


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    parser = LibertyParser(text, path)
    library = parser.parse()

    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]

    # Bus widths from the library's array types
    types = {}
    for bus_type in library.children("type"):
        width = single(bus_type, "bit_width", path)
        first = single(bus_type, "bit_from", path)
        last = single(bus_type, "bit_to", path)
        if width is None or first is None or last is None:
            raise Unreadable(f"{path}:{bus_type.line}: type {bus_type.name()} is not a readable array")
        types[bus_type.name()] = (int(width), int(first), int(last))

    # Pins, bus bits and supply pins
    pins = {}
    buses = {}
    supplies = [group.name() for group in cell.children("pg_pin")]
    for pin in cell.children("pin"):
        pins[pin.name()] = liberty_pin(pin, path)
    for bus in cell.children("bus"):
        name = bus.name()
        bus_type = single(bus, "bus_type", path)
        if bus_type not in types:
            raise Unreadable(f"{path}:{bus.line}: bus {name} has no known bus_type")
        width, first, last = types[bus_type]
        record = {"direction": single(bus, "direction", path), "bits": {}, "line": bus.line}
        for pin in bus.children("pin"):
            match = BIT_NAME.fullmatch(pin.name())
            if not match or match.group(1) != name:
                raise Unreadable(f"{path}:{pin.line}: pin {pin.name()} in bus {name} is not one of its bits")
            record["bits"][int(match.group(2))] = liberty_pin(pin, path, record)
        expected = set(range(min(first, last), max(first, last) + 1))
        if set(record["bits"]) != expected or len(expected) != width:
            raise Unreadable(f"{path}:{bus.line}: bus {name} does not hold bits {first} to {last} exactly")
        buses[name] = record
    for group in cell.groups:
        if group.kind not in ("pin", "bus", "pg_pin"):
            raise Unreadable(f"{path}:{group.line}: {group.kind} group in the cell is not read")
    for bus in cell.children("bus"):
        for group in bus.groups:
            if group.kind != "pin":
                raise Unreadable(f"{path}:{group.line}: {group.kind} group in bus {bus.name()} is not read")

    # Every arc starts at a pin of the cell
    names = set(pins) | {f"{name}[{bit}]" for name, bus in buses.items() for bit in bus["bits"]}
    everything = list(pins.values()) + [pin for bus in buses.values() for pin in bus["bits"].values()]
    for pin in everything:
        for related, _ in pin["arcs"]:
            if related and related not in names:
                raise Unreadable(f"{path}:{pin['line']}: pin {pin['name']} has an arc from {related}, "
                                 f"which the cell does not have")

    return {
        "library": library.name(),
        "cell": cell.name(),
        "pins": pins,
        "buses": buses,
        "supplies": supplies,
        "open_attributes": parser.open_attributes,
    }


# ============================================================================
# Interface specification
# ============================================================================

def simple_tables(lines):
    """Every simple table with a caption, as {caption: (first line, rows)}."""
    tables = {}
    index = 0
    while index < len(lines):
        caption = re.match(r"\.\. table:: (Table \d+)\. (.*)", lines[index].strip())
        if not caption:
            index += 1
            continue
        index += 1
        while index < len(lines) and not lines[index].strip():
            index += 1
        border = lines[index]
        if not re.fullmatch(r"\s*=+( +=+)*\s*", border):
            raise Unreadable(f"line {index + 1}: {caption.group(1)} has no simple-table border")
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
        borders = 0
        rows = []
        first_line = index + 1
        while index < len(lines):
            line = lines[index]
            index += 1
            if line.strip() == border.strip():
                borders += 1
                if borders == 3:
                    break
                continue
            if borders == 0 or not line.strip():
                raise Unreadable(f"line {index}: {caption.group(1)} is broken")
            cells = []
            for number, (start, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                if start > 0 and len(line) > start and line[start - 1] != " ":
                    raise Unreadable(f"line {index}: text crosses a column of {caption.group(1)}")
                cells.append(line[start:stop].strip())
            rows.append((index, borders, cells))
        if borders != 3:
            raise Unreadable(f"line {first_line}: {caption.group(1)} has no closing border")
        tables[caption.group(1)] = (caption.group(2), first_line, [row for row in rows if row[1] == 2])
    return tables


def bit_range(text):
    first, _, last = text.partition(":")
    first, last = int(first), int(last or first)
    return range(min(first, last), max(first, last) + 1)


def read_interface(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = simple_tables(lines)
    ports_table = [key for key, table in tables.items() if table[0] == "Ports"]
    if len(ports_table) != 1:
        raise Unreadable(f"{path}: {len(ports_table)} tables captioned Ports, one expected")
    _, first_line, rows = tables[ports_table[0]]

    # Rows with an empty first column continue the row above
    ports = {}
    order = []
    for line, _, cells in rows:
        if len(cells) != 5:
            raise Unreadable(f"{path}:{line}: Ports row has {len(cells)} columns")
        name, width, direction, clock, function = cells
        if not name:
            if not order or width or direction or clock:
                raise Unreadable(f"{path}:{line}: unreadable continuation row")
            ports[order[-1]]["function"] += " " + function
            continue
        if not re.fullmatch(r"\w+", name) or not width.isdigit() or direction not in ("in", "out", "inout"):
            raise Unreadable(f"{path}:{line}: unreadable port row {name!r}")
        ports[name] = {"width": int(width), "direction": direction, "clock": clock,
                       "function": function, "line": line, "reserved": set()}
        order.append(name)

    # An input whose function says "no hold check" is held to setup arcs only
    for name, port in ports.items():
        port["hold"] = not re.search(r"\bno\s+hold\s+check\b", port["function"])
        if not port["hold"] and (port["direction"] != "in" or port["clock"] == "-"):
            raise Unreadable(f"{path}:{port['line']}: {name} has no hold check, "
                             f"but is not an input on a clock")

    # Clocks are the ports that other ports name as their clock
    clocks = sorted({port["clock"] for port in ports.values()} - {"-", "both"})
    for clock in clocks:
        if clock not in ports or ports[clock]["clock"] != "-":
            raise Unreadable(f"{path}: clock {clock} is not a port without a clock of its own")
    for name, port in ports.items():
        if port["clock"] == "both" and len(clocks) != 2:
            raise Unreadable(f"{path}:{port['line']}: {name} names both clocks, but there are {len(clocks)}")

    # Bits of a bus on different clocks are given as "chains 0-14 clk_core, 15 clk_cp"
    for name, port in ports.items():
        port["bit_clocks"] = None
        if port["clock"] != "both" or port["width"] == 1:
            continue
        found = re.findall(r"(\d+(?:-\d+)?(?:\s*,\s*\d+(?:-\d+)?)*)\s+(" + "|".join(clocks) + r")\b",
                           port["function"])
        if not found:
            continue
        bit_clocks = {}
        for ranges, clock in found:
            for part in ranges.split(","):
                for bit in bit_range(part.strip().replace("-", ":")):
                    if bit in bit_clocks:
                        raise Unreadable(f"{path}:{port['line']}: {name} bit {bit} given two clocks")
                    bit_clocks[bit] = clock
        if set(bit_clocks) != set(range(port["width"])):
            raise Unreadable(f"{path}:{port['line']}: {name} clocks do not cover bits 0 to {port['width'] - 1}")
        port["bit_clocks"] = bit_clocks

    # Reserved bits of an input word, which the block ignores
    text = "\n".join(lines)
    for number, name in re.findall(r"(Table \d+) gives the fields of (\w+)", text):
        if number not in tables or name not in ports:
            raise Unreadable(f"{path}: {number} of the fields of {name} is not readable")
        for line, _, cells in tables[number][2]:
            if len(cells) >= 3 and cells[1] == "-" and cells[2] == "reserved":
                if not re.fullmatch(r"\d+(:\d+)?", cells[0]):
                    raise Unreadable(f"{path}:{line}: unreadable bits {cells[0]!r}")
                ports[name]["reserved"].update(bit_range(cells[0]))

    return {"ports": ports, "order": order, "clocks": clocks, "table": ports_table[0]}


# ============================================================================
# Comparison
# ============================================================================

def expected_arcs(port, bit, clocks):
    """Arc types the document implies for one bit, by clock, and its kind."""
    if port["clock"] == "-":
        return ("clock", {}) if port["name"] in clocks else ("asynchronous", {})
    if port["direction"] == "in" and bit in port["reserved"]:
        return "reserved", {}
    arcs = OUTPUT_ARCS
    if port["direction"] == "in":
        arcs = INPUT_ARCS if port["hold"] else ("setup_rising",)
    if port["clock"] == "both":
        if port["bit_clocks"] is not None:
            return "synchronous", {port["bit_clocks"][bit]: set(arcs)}
        if port["width"] > 1:
            return "either", {clock: set(arcs) for clock in clocks}
        return "synchronous", {clock: set(arcs) for clock in clocks}
    return "synchronous", {port["clock"]: set(arcs)}


def by_clock(arcs):
    found = {}
    for related, timing_type in arcs:
        found.setdefault(related, set()).add(timing_type)
    return found


def compare_bit(port, pin, clocks):
    """Faults of one Liberty pin against its document entry."""
    faults = []
    liberty_direction = {"input": "in", "output": "out", "inout": "inout"}.get(pin["direction"], pin["direction"])
    if liberty_direction != port["direction"]:
        faults.append(f"direction {pin['direction']} in the Liberty, {port['direction']} in the document")

    kind, expected = expected_arcs(port, pin["bit"], clocks)
    found = by_clock(pin["arcs"])
    if kind == "clock":
        if not pin["clock"]:
            faults.append("clock port without clock : true")
        other = {related: types for related, types in found.items() if related or types - set(CLOCK_TREE_ARCS)}
        if other:
            faults.append(f"clock port has arcs {describe_arcs(pin['arcs'])}, none expected")
        return faults
    if pin["clock"]:
        faults.append("marked clock : true, the document gives it no clock role")

    if kind == "asynchronous":
        wrong = [(related, types) for related, types in found.items() if types - set(RESET_ARCS)]
        if wrong:
            related_clocks = sorted(related for related, _ in wrong)
            faults.append(f"asynchronous in the document (no clock), but related to {', '.join(related_clocks)} "
                          f"with {describe_arcs(pin['arcs'])}, where recovery/removal or none is expected")
        return faults
    if kind == "reserved":
        if found:
            faults.append(f"reserved input bit has arcs {describe_arcs(pin['arcs'])}, none expected")
        return faults

    related = set(found)
    if kind == "either":
        if not related or not related <= set(expected):
            faults.append(f"related to {', '.join(sorted(related)) or 'no clock'}, "
                          f"the document gives {' or '.join(sorted(expected))}")
    elif related != set(expected):
        faults.append(f"related to {', '.join(sorted(related)) or 'no clock'}, "
                      f"the document gives {', '.join(sorted(expected))}")
    for clock, types in sorted(found.items()):
        wanted = expected.get(clock)
        if wanted is not None and types != wanted:
            faults.append(f"arcs {' '.join(sorted(types, key=arc_order))} on {clock}, "
                          f"the document implies {' '.join(sorted(wanted, key=arc_order))}")
    for clock, wanted in sorted(expected.items()):
        if kind != "either" and clock not in found:
            faults.append(f"no arc on {clock}, the document implies {' '.join(sorted(wanted, key=arc_order))}")
    return faults


def describe_arcs(arcs):
    if not arcs:
        return "none"
    parts = []
    for related, types in sorted(by_clock(arcs).items()):
        parts.append(" ".join(sorted(types, key=arc_order)) + (f" ({related})" if related else ""))
    return ", ".join(parts)


def arc_order(timing_type):
    known = INPUT_ARCS + OUTPUT_ARCS + RESET_ARCS + CLOCK_TREE_ARCS
    return (known.index(timing_type) if timing_type in known else len(known), timing_type)


def bit_list(bits):
    """Bits as ranges, highest first: 63:62, 59:0."""
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{high}" if high == low else f"{high}:{low}" for high, low in ranges)


def compare(liberty, interface):
    ports = interface["ports"]
    clocks = interface["clocks"]
    rows = []
    faults = []

    names = list(interface["order"])
    names += sorted((set(liberty["pins"]) | set(liberty["buses"])) - set(names))
    for name in names:
        port = ports.get(name)
        if port is not None:
            port["name"] = name

        # Liberty bits of the port
        if name in liberty["buses"]:
            bus = liberty["buses"][name]
            pins = dict(bus["bits"])
            liberty_direction = bus["direction"]
            for bit, pin in pins.items():
                if pin["direction"] != bus["direction"]:
                    faults.append((name, f"bit {bit} is {pin['direction']}, its bus is {bus['direction']}"))
        elif name in liberty["pins"]:
            pins = {0: liberty["pins"][name]}
            liberty_direction = pins[0]["direction"]
        else:
            pins = {}
            liberty_direction = "-"

        if port is None:
            faults.append((name, "in the Liberty, not in the document"))
        elif not pins:
            faults.append((name, "in the document, not in the Liberty"))
        elif len(pins) != port["width"] or (port["width"] > 1) != (name in liberty["buses"]):
            faults.append((name, f"{len(pins)} bits in the Liberty, {port['width']} in the document"))
        else:
            for bit, pin in sorted(pins.items(), reverse=True):
                pin["bit"] = bit
                label = f"{name}[{bit}]" if port["width"] > 1 else name
                for fault in compare_bit(port, pin, clocks):
                    faults.append((label, fault))
            if expected_arcs(port, 0, clocks)[0] == "either":
                related = {related for pin in pins.values() for related, _ in pin["arcs"]}
                if related != set(clocks):
                    faults.append((name, f"bits related to {', '.join(sorted(related)) or 'no clock'}, "
                                         f"the document gives {' and '.join(clocks)}"))

        # One row per bus or scalar port, with bits grouped by what they carry
        groups = {}
        for bit, pin in pins.items():
            key = (tuple(sorted({related for related, _ in pin["arcs"] if related})), describe_arcs(pin["arcs"]))
            groups.setdefault(key, []).append(bit)
        arc_text = []
        clock_text = set()
        for (related, text), bits in sorted(groups.items(), key=lambda item: -max(item[1])):
            clock_text.update(related)
            if len(groups) > 1:
                text += f" [{bit_list(bits)}]"
            arc_text.append(text)
        if pins and pins[next(iter(pins))]["clock"]:
            clock_text = {"(clock)"}
        rows.append({
            "port": name,
            "width": str(len(pins) if pins else port["width"]),
            "liberty_direction": liberty_direction,
            "document_direction": port["direction"] if port else "-",
            "liberty_clock": ", ".join(sorted(clock_text)) or "-",
            "document_clock": port["clock"] if port else "-",
            "arcs": "; ".join(arc_text) or "-",
            "faults": sum(1 for fault in faults if fault[0] == name or fault[0].startswith(name + "[")),
        })
    return rows, faults


# ============================================================================
# Report
# ============================================================================

def print_table(header, rows, indent=""):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * size for size in widths)
    lines = [rule, " ".join(value.ljust(size) for value, size in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(size) for value, size in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    for line in lines:
        print(indent + line)


def main(arguments):
    table_number = None
    if "--rst" in arguments:
        at = arguments.index("--rst")
        table_number = arguments[at + 1] if at + 1 < len(arguments) else None
        del arguments[at:at + 2]
        if table_number is None:
            print("usage: port_arcs.py LIBERTY [INTERFACE] [--rst TABLE_NUMBER]")
            return 2
    if len(arguments) not in (1, 2):
        print("usage: port_arcs.py LIBERTY [INTERFACE] [--rst TABLE_NUMBER]")
        return 2
    liberty_path = arguments[0]
    interface_path = arguments[1] if len(arguments) > 1 else \
        os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst"))

    try:
        liberty = read_liberty(liberty_path)
        interface = read_interface(interface_path)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL: unreadable input: {error}")
        return 2

    rows, faults = compare(liberty, interface)

    if table_number is not None:
        header = ("Port", "Width", "Direction", "Clock", "Arcs")
        body = []
        for row in rows:
            arcs = row["arcs"]
            if "," not in row["liberty_clock"]:
                arcs = arcs.replace(f" ({row['liberty_clock']})", "")
            values = (row["port"], row["width"], row["liberty_direction"], row["liberty_clock"], arcs)
            body.append(tuple("\\-" if value == "-" else value for value in values))
        print(f".. table:: Table {table_number}. Port arcs of {liberty['library']}")
        print()
        print_table(header, body, "   ")
    else:
        print(f"liberty    {liberty_path} (library {liberty['library']}, cell {liberty['cell']})")
        print(f"document   {interface_path} ({interface['table']}, clocks {', '.join(interface['clocks'])})")
        print(f"supplies   {', '.join(liberty['supplies']) or 'none'} (not compared)")
        for name in interface["order"]:
            port = interface["ports"][name]
            if port["clock"] == "both" and port["width"] > 1 and port["bit_clocks"] is None:
                print(f"note       {name}: the document does not give each bit's clock, "
                      f"so each bit is held to either clock and the bus to both")
        setup_only = [name for name in interface["order"] if not interface["ports"][name]["hold"]]
        if setup_only:
            print(f"note       {', '.join(setup_only)}: no hold check in the document, so setup arcs only")
        if liberty["open_attributes"]:
            lines = liberty["open_attributes"]
            plural = "s end" if len(lines) > 1 else " ends"
            print(f"note       {len(lines)} simple attribute{plural} at the line without ';' (line {lines[0]})")
        print()
        header = ("port", "width", "dir lib", "dir doc", "clock lib", "clock doc", "arcs lib", "faults")
        body = [(row["port"], row["width"], row["liberty_direction"], row["document_direction"],
                 row["liberty_clock"], row["document_clock"], row["arcs"], str(row["faults"]))
                for row in rows]
        print_table(header, body)
        print()

    for label, fault in faults:
        print(f"DISAGREE: {label}: {fault}", file=sys.stderr if table_number is not None else sys.stdout)
    if faults:
        print(f"FAIL: {len(faults)} disagreements on "
              f"{len({label.split('[')[0] for label, _ in faults})} ports",
              file=sys.stderr if table_number is not None else sys.stdout)
        return 1
    if table_number is None:
        print(f"PASS: {len(rows)} ports agree with the document")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
