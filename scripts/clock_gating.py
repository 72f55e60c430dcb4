#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(
    r"(?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<word>\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<mark>[()\[\]{}.,;:#=])"
    r"|(?P<other>\S)",
    re.S,
)
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+$|\d+$")

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
REGISTER = re.compile(r"sg13g2_s?df\w*$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
MUX = re.compile(r"sg13g2_mux[24]_\d+$")
MUX_INPUTS = ("A0", "A1", "A2", "A3")
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
                "parameter", "localparam", "genvar", "integer"}


class NetlistError(Exception):
    pass


class Reader:
    def __init__(self, path):
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            if match.lastgroup != "skip":
                self.tokens.append((match.group(), match.start()))
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        self.position = 0

    def line(self, index=None):
        if index is None:
            index = self.position
        offset = self.tokens[index][1] if index < len(self.tokens) else len(self.text)
        return bisect.bisect_left(self.newlines, offset) + 1

    def fail(self, message, index=None):
        raise NetlistError(f"line {self.line(index)}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("netlist ends inside a statement (no endmodule)")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f"expected {expected!r}, read {word!r}")
        self.position += 1
        return word

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.fail(f"expected a number, read {word!r}")
        return int(word)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take()
            low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        """Return the bit names of one connection, most significant first."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if word == ")":
            return []
        self.take()
        if CONSTANT.match(word):
            return ["constant " + word]
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)):
            self.fail(f"cannot read a net from {word!r}")
        if self.peek() != "[":
            return [word]
        high, low = self.range()
        step = -1 if high >= low else 1
        return [f"{word}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    reader = Reader(path)
    modules = [index for index, (word, _) in enumerate(reader.tokens) if word == "module"]
    if not modules:
        raise NetlistError("no module in the netlist")
    if len(modules) > 1:
        raise NetlistError(f"{len(modules)} modules, a flat netlist has one")

    reader.position = modules[0]
    reader.take("module")
    reader.take()
    reader.skip_statement()

    inputs = set()
    aliases = {}
    instances = []
    while True:
        start = reader.position
        word = reader.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            names = []
            bounds = None
            while reader.peek() != ";":
                if reader.peek() == "[":
                    bounds = reader.range()
                elif reader.peek() == ",":
                    reader.take()
                else:
                    names.append(reader.take())
            reader.take(";")
            if word == "input":
                for name in names:
                    if bounds is None:
                        inputs.add(name)
                    else:
                        high, low = bounds
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
            continue
        if word in DECLARATIONS:
            reader.skip_statement()
            continue
        if word == "assign":
            left = reader.expression()
            reader.take("=")
            right = reader.expression()
            reader.take(";")
            if len(left) != len(right):
                reader.fail("assign with sides of different widths", start)
            for target, source in zip(left, right):
                if target in aliases:
                    reader.fail(f"net {target} is assigned twice", start)
                aliases[target] = (source, reader.line(start))
            continue

        cell = word
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)):
            reader.fail(f"cannot read a statement starting with {word!r}", start)
        if reader.peek() == "#":
            reader.take()
            reader.take("(")
            depth = 1
            while depth:
                mark = reader.take()
                depth += {"(": 1, ")": -1}.get(mark, 0)
        name = reader.take()
        if reader.peek() == "[":
            reader.range()
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            if reader.peek() == ",":
                reader.take()
                continue
            if reader.peek() != ".":
                reader.fail(f"instance {name}: connection by position is not read")
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            pins[pin] = reader.expression()
            reader.take(")")
        reader.take(")")
        reader.take(";")
        instances.append((cell, name.lstrip("\\"), pins, reader.line(start)))

    return inputs, aliases, instances


class ClockTracer:
    def __init__(self, inputs, aliases, instances):
        self.inputs = inputs
        self.aliases = aliases
        self.drivers = {}
        for instance in instances:
            cell, name, pins, line = instance
            for pin, bits in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in bits:
                    if net.startswith("constant "):
                        continue
                    if net in self.drivers or net in aliases or net in inputs:
                        raise NetlistError(f"line {line}: net {net} has more than one driver ({name}.{pin})")
                    self.drivers[net] = (instance, pin)
        self.roots = {}
        self.active = set()

    def trace(self, net, via):
        """Return the clock sources of NET as a frozenset of (kind, name)."""
        if net in self.roots:
            return self.roots[net]
        if net in self.active:
            raise NetlistError(f"clock path of {via} loops through net {net}")
        self.active.add(net)
        roots = self.sources(net, via)
        self.active.discard(net)
        self.roots[net] = roots
        return roots

    def sources(self, net, via):
        if net.startswith("constant "):
            return frozenset([("constant", net.split()[1])])
        if net in self.inputs:
            return frozenset([("port", net)])
        if net in self.aliases:
            return self.trace(self.aliases[net][0], via)
        if net not in self.drivers:
            raise NetlistError(f"net {net} on the clock path of {via} has no driver")

        (cell, name, pins, line), pin = self.drivers[net]
        if CLOCK_GATE.match(cell):
            if pin != "GCLK":
                raise NetlistError(f"line {line}: clock gate {name} drives clock net {net} from pin {pin}")
            return frozenset([("gate", name)])
        if BUFFER.match(cell):
            return self.trace(self.single(pins, "A", name, line), via)
        if MUX.match(cell):
            roots = set()
            for data in MUX_INPUTS:
                if data in pins:
                    roots |= self.trace(self.single(pins, data, name, line), via)
            if not roots:
                raise NetlistError(f"line {line}: clock mux {name} has no data input connected")
            return frozenset(roots)
        return frozenset([(cell, name)])

    @staticmethod
    def single(pins, pin, name, line):
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"line {line}: {name} has no single net on pin {pin}")
        return bits[0]


def unit_of(name):
    parts = name.split(".")
    if len(parts) >= 3 and parts[0] == "u_core":
        return parts[1]
    return "top"


def clock_pin(cell):
    if REGISTER.match(cell):
        return "CLK"
    if cell.startswith("sg13g2_dll"):
        return "GATE_N"
    return "GATE"


def main():
    parser = argparse.ArgumentParser(
        description="Share of registers clocked through a clock gate, per unit of a flat netlist.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        inputs, aliases, instances = read_netlist(arguments.netlist)
        tracer = ClockTracer(inputs, aliases, instances)

        # CLASSIFY
        units = {}
        partly = 0
        ungated_roots = {}
        for cell, name, pins, line in instances:
            is_register = bool(REGISTER.match(cell))
            is_latch = bool(LATCH.match(cell))
            is_gate = bool(CLOCK_GATE.match(cell))
            if not (is_register or is_latch or is_gate):
                continue
            counts = units.setdefault(unit_of(name), {"registers": 0, "gated": 0, "latches": 0,
                                                     "latches_gated": 0, "gates": 0})
            if is_gate:
                counts["gates"] += 1
                continue
            pin = clock_pin(cell)
            bits = pins.get(pin, [])
            if len(bits) != 1:
                raise NetlistError(f"line {line}: {cell} {name} has no clock net on pin {pin}")
            roots = tracer.trace(bits[0], name)
            gates = [root for root in roots if root[0] == "gate"]
            kind = "registers" if is_register else "latches"
            counts[kind] += 1
            if gates:
                counts["gated" if is_register else "latches_gated"] += 1
                if len(gates) != len(roots):
                    partly += 1
            else:
                for root in roots:
                    key = f"{root[1]} ({root[0]})"
                    ungated_roots[key] = ungated_roots.get(key, 0) + 1
    except (NetlistError, OSError) as error:
        print(f"clock_gating: {arguments.netlist}: {error}")
        return 1

    total = {key: sum(counts[key] for counts in units.values())
             for key in ("registers", "gated", "latches", "latches_gated", "gates")}
    if total["registers"] == 0:
        print(f"clock_gating: {arguments.netlist}: no registers")
        return 1

    # REPORT
    row = "{:<18} {:>10} {:>8} {:>8} {:>8} {:>14} {:>12}"
    print(row.format("unit", "registers", "gated", "share_%", "latches", "latches_gated", "clock_gates"))
    for unit in sorted(units, key=lambda name: (name == "top", name)):
        counts = units[unit]
        share = 100.0 * counts["gated"] / counts["registers"] if counts["registers"] else 0.0
        print(row.format(unit, counts["registers"], counts["gated"], f"{share:.1f}",
                         counts["latches"], counts["latches_gated"], counts["gates"]))
    share = 100.0 * total["gated"] / total["registers"]
    print(row.format("total", total["registers"], total["gated"], f"{share:.1f}",
                     total["latches"], total["latches_gated"], total["gates"]))
    print()
    print(f"gated registers and latches with an ungated clock branch as well: {partly}")
    print("clock sources of the ungated registers and latches (one behind a clock mux counts for each source):")
    for key in sorted(ungated_roots, key=lambda key: -ungated_roots[key]):
        print(f"  {key:<60} {ungated_roots[key]:>8}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
