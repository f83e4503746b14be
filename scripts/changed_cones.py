#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# changed_cones.py  Fan-in cones that differ between two gate netlists
# ----------------------------------------------------------------------------
# usage: python3 scripts/changed_cones.py BASE CHANGED [--liberty FILE...]
#            [--cone NAME]... [--depth N]

import argparse
import gzip
import hashlib
import re
import sys

# ============================================================================
# Kit cells
# ============================================================================

OUTPUT_PINS = {"Y", "Q", "QN", "QN0", "QN1", "QN2", "QN3", "GCLK", "SN", "CON", "H", "L", "rd_out"}
SUPPLY_PINS = {"VDD", "VSS"}
SEQUENTIAL = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
MACRO = re.compile(r"fake(ram|regfile)")
TIE = {"TIEHI": "1", "TIELO": "0"}
ENDPOINT_ROLES = ("register", "icg", "macro")

# Yosys appends the type of the flip-flop it mapped (reset value included),
# so a changed reset value would rename the register
YOSYS_FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


class NetlistError(Exception):
    pass


# ============================================================================
# Reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)

SKIPPED = {"space", "comment", "attribute"}
CONSTANT_NETS = {"0": "'0", "1": "'1", "x": "'x", "z": "'z"}


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in SKIPPED:
            tokens.append((kind, match.group(kind), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot parse: {text[position:position + 40].splitlines()[0]!r}")
    return tokens


def constant_bits(literal):
    width, value = literal.lower().split("'")
    value = value.lstrip("s")
    radix, digits = value[0], value[1:].replace("_", "")
    if radix == "d":
        if not digits.isdigit():
            raise ValueError(literal)
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[radix]
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * step
            else:
                bits += format(int(digit, 16), "b").zfill(step)
    width = int(width)
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return [CONSTANT_NETS[bit] for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text, path)
        self.index = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.aliases = {}
        self.parse()

    # Token access

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        text = self.text.splitlines()[line - 1].strip() if self.text else ""
        raise NetlistError(f"{self.path}:{line}: {message}: {text!r}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _ = self.peek()
        if kind == "escaped":
            self.index += 1
            return value[1:]
        if kind == "name":
            self.index += 1
            return value
        self.fail(f"expected a name, found {value!r}")

    def integer(self):
        return int(self.take(kind="number")[1])

    # Module structure

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            elif keyword == "module":
                self.fail("only a flat netlist of one module can be read")
            else:
                self.instance()
        self.take("endmodule")
        if self.index != len(self.tokens):
            self.fail("only a flat netlist of one module can be read")

        # Bits of a vector and escaped scalar names share one name space here
        for name, bounds in self.ranges.items():
            for bit in span(*bounds) if bounds else ():
                if f"{name}[{bit}]" in self.ranges:
                    raise NetlistError(f"{self.path}: {name}[{bit}] names both a wire and a bit of {name}")

    def declaration(self):
        keyword = self.take()[1]
        if keyword == "inout":
            self.fail("inout ports are not supported")
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds or name not in self.ranges:
                self.ranges[name] = bounds
            if keyword == "input":
                self.inputs.append(name)
            elif keyword == "output":
                self.outputs.append(name)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        cell_type = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameterised instances are not supported")
        name = self.identifier()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                for offset, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells.append((cell_type, name, pins))

    # Expressions, as a list of bit nets from the most significant

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.index += 1
            if "'" not in value:
                self.fail("unsized constant")
            try:
                return constant_bits(value)
            except (ValueError, KeyError):
                self.fail("bad constant")
        name = self.identifier()
        if self.peek()[1] != "[":
            bounds = self.ranges.get(name)
            if bounds is None:
                return [name]
            return [f"{name}[{bit}]" for bit in span(*bounds)]
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            return [f"{name}[{bit}]" for bit in span(msb, lsb)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def port_bits(self, names):
        bits = []
        for name in names:
            bounds = self.ranges.get(name)
            bits += [name] if bounds is None else [f"{name}[{bit}]" for bit in span(*bounds)]
        return bits


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def base_type(cell_type):
    return cell_type.split("_ASAP7")[0]


# ============================================================================
# Cell functions from Liberty
# ============================================================================

LIBERTY_ITEM = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions.setdefault((cell, pin), match.group(3))
    return functions


class Function:
    """A Liberty function compiled to Python integer operations."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"cannot read the Liberty function {self.text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0
        self.pins = []
        body = self.either()
        if self.index != len(self.tokens):
            raise NetlistError(f"cannot read the Liberty function {self.text!r}")
        arguments = ", ".join(f"p{number}" for number in range(len(self.pins)))
        self.evaluate = eval(f"lambda mask, {arguments}: ({body}) & mask") if self.pins else \
            eval(f"lambda mask: ({body}) & mask")

    def next(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    # Precedence from the Liberty reference: ' and !, then ^, then AND, then OR

    def either(self):
        terms = [self.both()]
        while self.next() in ("+", "|"):
            self.index += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both(self):
        terms = [self.exclusive()]
        while self.next() is not None and self.next() not in ("+", "|", ")"):
            if self.next() in ("*", "&"):
                self.index += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.next() == "^":
            self.index += 1
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        token = self.next()
        if token is None:
            raise NetlistError(f"cannot read the Liberty function {self.text!r}")
        self.index += 1
        if token == "!":
            value = f"(~{self.unary()})"
        elif token == "(":
            value = self.either()
            if self.next() != ")":
                raise NetlistError(f"cannot read the Liberty function {self.text!r}")
            self.index += 1
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        elif token[0].isalpha() or token[0] == "_":
            if token not in self.pins:
                self.pins.append(token)
            value = f"p{self.pins.index(token)}"
        else:
            raise NetlistError(f"cannot read the Liberty function {self.text!r}")
        while self.next() == "'":
            self.index += 1
            value = f"(~{value})"
        return value


# ============================================================================
# Cones
# ============================================================================

def digest(*parts):
    return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=12).hexdigest()


# Leaf patterns come in blocks of 1,024 with the chance of a one at 1/2, 1/4,
# 3/4, 1/8, 7/8, 1/16 and 15/16, since wide AND and OR terms are rarely
# exercised by even patterns
BLOCK = 1024
BIASES = ((1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (4, False), (4, True))
PATTERNS = BLOCK * len(BIASES)
MASK = (1 << PATTERNS) - 1

# An endpoint pin that takes one value on fewer patterns than this is counted,
# since a change to such a function can go unseen
RARE = 16


def patterns(identity):
    words = hashlib.shake_256(identity.encode()).digest(BLOCK // 8 * sum(count for count, _ in BIASES))
    words = [int.from_bytes(words[offset:offset + BLOCK // 8], "little") for offset in range(0, len(words), BLOCK // 8)]
    value = 0
    for block, (count, ones) in enumerate(BIASES):
        part = words.pop()
        for _ in range(count - 1):
            part = (part | words.pop()) if ones else (part & words.pop())
        value |= part << (block * BLOCK)
    return value


class Cones:
    def __init__(self, netlist, functions=None):
        self.netlist = netlist
        self.functions = functions
        self.functional = False
        self.compiled = {}
        self.drivers = {}
        self.endpoints = {}
        self.values = {}
        self.build()

    def drive(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"{self.netlist.path}: net {net} has more than one driver")
        self.drivers[net] = driver

    def build(self):
        netlist = self.netlist
        for bit in netlist.port_bits(netlist.inputs):
            self.drive(bit, ("port", bit))

        names = {}
        for cell_type, name, pins in netlist.cells:
            kind = base_type(cell_type)
            if MACRO.match(kind):
                role = "macro"
            elif SEQUENTIAL.match(kind):
                role = "register"
            elif CLOCK_GATE.match(kind):
                role = "icg"
            elif kind[:5] in TIE:
                role = "tie"
            else:
                role = "gate"
            key = YOSYS_FLOP_SUFFIX.sub("", name) if role == "register" else name
            if key in names:
                raise NetlistError(f"{netlist.path}: {name} and {names[key]} share the name {key}")
            names[key] = name

            inputs = []
            outputs = []
            for pin, net in pins:
                if pin in SUPPLY_PINS:
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    outputs.append((pin, net))
                else:
                    inputs.append((pin, net))
            if not outputs and role not in ENDPOINT_ROLES:
                raise NetlistError(f"{netlist.path}: {cell_type} {name} has no output pin that is known")

            cell = (role, cell_type, key, name, tuple(inputs))
            for pin, net in outputs:
                if not net.startswith("'"):
                    self.drive(net, ("cell", cell, pin))
            if role in ENDPOINT_ROLES:
                self.endpoints[(role, key)] = cell

        for bit in netlist.port_bits(netlist.outputs):
            self.endpoints[("port", bit)] = ("port", None, bit, bit, (("", bit),))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.drivers:
            if net in seen:
                raise NetlistError(f"{self.netlist.path}: assignments loop through {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    # Leaves and gates, as a structural digest or as simulated patterns

    def leaf(self, net):
        """Value of a net that ends the cone, or None for a gate output."""
        driver = self.drivers.get(net)
        if net.startswith("'") or driver is None:
            identity = ("constant", net[1]) if net.startswith("'") else ("undriven",)
        elif driver[0] == "port":
            identity = ("port", driver[1])
        else:
            role, cell_type, key, _, _ = driver[1]
            pin = driver[2]
            if role == "gate":
                return None
            if role == "tie":
                identity = ("constant", TIE[base_type(cell_type)[:5]])
            elif role == "register" and self.functional:
                # One state per Q or QN pin, so that either pin reads the same state
                inverted = pin.startswith("QN")
                value = patterns("\x1f".join((role, key, pin[2:] if inverted else pin[1:])))
                return ~value & MASK if inverted else value
            else:
                identity = (role, key, pin)
        if not self.functional:
            return digest(*identity)
        if identity[0] == "constant" and identity[1] in "01":
            return MASK if identity[1] == "1" else 0
        return patterns("\x1f".join(identity))

    def gate(self, cell, pin, inputs):
        cell_type = cell[1]
        if not self.functional:
            parts = sorted(f"{name}={self.values[net]}" for name, net in inputs)
            return digest("gate", cell_type, pin, *parts)
        function = self.compiled.get((cell_type, pin))
        if function is None:
            text = self.functions.get((cell_type, pin))
            if text is None:
                raise NetlistError(f"no Liberty function for {cell_type} pin {pin}")
            function = Function(text)
            self.compiled[(cell_type, pin)] = function
        connected = dict(inputs)
        missing = [name for name in function.pins if name not in connected]
        if missing:
            raise NetlistError(f"{self.netlist.path}: {cell[3]} leaves pin {missing[0]} open")
        return function.evaluate(MASK, *(self.values[connected[name]] for name in function.pins))

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]

        # Gates are visited without recursion, since buffer chains and
        # carry logic can be thousands of levels deep
        pending = [(net, False)]
        active = set()
        while pending:
            current, expanded = pending.pop()
            if current in self.values:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                continue
            _, cell, pin = self.drivers[current]
            inputs = [(name, self.resolve(source)) for name, source in cell[4]]
            if expanded:
                self.values[current] = self.gate(cell, pin, inputs)
                active.discard(current)
                continue
            if current in active:
                raise NetlistError(f"{self.netlist.path}: combinational loop through net {current}")
            active.add(current)
            pending.append((current, True))
            for _, source in inputs:
                if source not in self.values:
                    if source in active:
                        raise NetlistError(f"{self.netlist.path}: combinational loop through net {source}")
                    pending.append((source, False))
        return self.values[net]

    def signatures(self):
        """Structure and, given cell functions, simulated function of every endpoint input pin."""
        structure = {}
        for endpoint, (_, cell_type, _, _, inputs) in self.endpoints.items():
            structure[endpoint] = {pin: digest(cell_type or "", self.value(net)) for pin, net in inputs}
        self.values = {}
        if self.functions is None:
            return structure, None, set()

        # Net values are dropped after each pass to bound the memory
        self.functional = True
        function = {}
        rare = set()
        for endpoint, (_, _, _, _, inputs) in self.endpoints.items():
            function[endpoint] = {}
            for pin, net in inputs:
                value = self.value(net)
                ones = value.bit_count()
                if min(ones, PATTERNS - ones) < RARE:
                    rare.add((endpoint, pin))
                function[endpoint][pin] = digest(hex(value))
        self.values = {}
        self.functional = False
        return structure, function, rare

    # Readable cone for the ECO

    def show(self, endpoint, depth, out):
        role, cell_type, key, name, inputs = self.endpoints[endpoint]
        out.write(f"{role} {key} ({cell_type} {name})\n" if cell_type else f"{role} {key}\n")
        printed = set()
        for pin, net in inputs:
            self.show_net(pin, self.resolve(net), 1, depth, printed, out)

    def show_net(self, pin, net, level, depth, printed, out):
        indent = "  " * level
        driver = self.drivers.get(net)
        if net.startswith("'"):
            source = f"constant {net[1]}"
        elif driver is None:
            source = "undriven"
        elif driver[0] == "port":
            source = f"port {driver[1]}"
        else:
            role, cell_type, key, name, inputs = driver[1]
            source = f"{role} {key} {driver[2]}" if role in ENDPOINT_ROLES else f"{cell_type} {name} {driver[2]}"
        line = f"{indent}{pin:<6} {net:<40} <- {source}"
        if driver is None or driver[0] == "port" or driver[1][0] != "gate":
            out.write(line + "\n")
            return
        if net in printed:
            out.write(line + "  (shown above)\n")
            return
        if level >= depth:
            out.write(line + "  ...\n")
            return
        out.write(line + "\n")
        printed.add(net)
        for input_pin, source_net in driver[1][4]:
            self.show_net(input_pin, self.resolve(source_net), level + 1, depth, printed, out)


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Compare the fan-in cones of two gate netlists.",
        epilog="Exit status 0 when every cone matches, 1 when some differ, 2 when a netlist cannot be read.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--liberty", nargs="+", default=None, metavar="FILE",
                        help="compare cone functions on simulated patterns, with cell functions from these files")
    parser.add_argument("--cone", action="append", default=[], metavar="NAME",
                        help="print the changed netlist's cone of matching endpoints (* is a wildcard)")
    parser.add_argument("--depth", type=int, default=8, help="levels of gates printed by --cone")
    arguments = parser.parse_args()

    try:
        functions = read_liberty(arguments.liberty) if arguments.liberty else None
        base = Cones(Netlist(arguments.base), functions)
        base_structure, base_function, _ = base.signatures()
        changed = Cones(Netlist(arguments.changed), functions)
        changed_structure, changed_function, rare = changed.signatures()
        compared = changed_function if functions else changed_structure

        differ = 0
        restructured = 0
        unseen = 0
        only_base = sorted(set(base.endpoints) - set(changed.endpoints))
        only_changed = sorted(set(changed.endpoints) - set(base.endpoints))
        for role, key in only_base:
            print(f"{'only in base':<16}{role:<10}{key}")
        for role, key in only_changed:
            print(f"{'only in changed':<16}{role:<10}{key}")
        for endpoint in sorted(set(base.endpoints) & set(changed.endpoints)):
            before = (base_function if functions else base_structure)[endpoint]
            after = compared[endpoint]
            if before == after:
                for pin, value in changed_structure[endpoint].items():
                    if base_structure[endpoint].get(pin) != value:
                        restructured += 1
                        unseen += (endpoint, pin) in rare
                continue
            differ += 1
            pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
            line = f"{'differs':<16}{endpoint[0]:<10}{endpoint[1]}  {' '.join(pins)}".rstrip()
            old_name = base.endpoints[endpoint][3]
            new_name = changed.endpoints[endpoint][3]
            if old_name != new_name:
                line += f"  ({old_name} -> {new_name})"
            print(line)

        for pattern in arguments.cone:
            wildcard = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            matches = [endpoint for endpoint in sorted(changed.endpoints) if wildcard.match(endpoint[1])]
            if not matches:
                raise NetlistError(f"--cone {pattern} matches no register, macro or output port")
            for endpoint in matches:
                print()
                changed.show(endpoint, arguments.depth, sys.stdout)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2

    counts = {role: sum(1 for endpoint in changed.endpoints if endpoint[0] == role) for role in ("register", "icg", "macro", "port")}
    print(f"changed_cones: {differ} differ, {len(only_base)} only in base, {len(only_changed)} only in changed "
          f"by {f'function on {PATTERNS} patterns' if functions else 'structure'} ({counts['register']} registers, "
          f"{counts['icg']} clock gates, {counts['macro']} macros, {counts['port']} output ports)")
    if functions:
        print(f"changed_cones: {restructured} matching pins differ in structure, "
              f"{unseen} of them taking one value on fewer than {RARE} patterns")
    return 1 if differ or only_base or only_changed else 0


if __name__ == "__main__":
    sys.exit(main())
