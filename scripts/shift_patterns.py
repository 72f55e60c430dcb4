#!/usr/bin/env python3

import argparse
import os
import re
import sys

import numpy

UNKNOWN = -1

# LFSR
# One Fibonacci LFSR per chain on the primitive trinomial x^31 + x^3 + 1
# (pseudo-random test generation as in Guo Bin, "Research on test generation
# methods for built-in self-test", Electronic Test, 2010, section 1.3, and the
# LFSR test generator of Bao Qingming and Pan Hongbing, "Variable-period
# reseeding test generation"). Each chain starts from its own seed.
LFSR_DEGREE = 31
LFSR_TAP = 3


def polynomial_is_primitive(degree, tap):
    # For a prime degree whose Mersenne number is prime, irreducible means
    # primitive, and irreducible means x^(2^degree) = x modulo the polynomial.
    modulus = (1 << degree) | (1 << tap) | 1

    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a >> degree & 1:
                a ^= modulus
        return product

    power = 2
    for _ in range(degree):
        power = multiply(power, power)
    return power == 2


class Lfsr:
    def __init__(self, seed):
        self.state = seed & ((1 << LFSR_DEGREE) - 1)
        if self.state == 0:
            raise ValueError("LFSR seed must not be zero")

    def bits(self, count):
        out = numpy.empty(count, dtype=numpy.int8)
        state = self.state
        for index in range(count):
            out[index] = state & 1
            feedback = (state ^ (state >> LFSR_TAP)) & 1
            state = (state >> 1) | (feedback << (LFSR_DEGREE - 1))
        self.state = state
        return out


# CHAIN DEFINITION
CHAIN_LINE = re.compile(r"^chain (\d+) (scan_in_(\d+)) (scan_out_(\d+)) (\d+)$")
FLOP_LINE = re.compile(r"^  (\d+) flop (\S+) ([AB]) (a|b|adc|spi)$")
LATCH_LINE = re.compile(r"^  (\d+) latch (\S+) ([AB])$")
ENTRY_REGISTER = re.compile(r"^scan_entry_\d+$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                index, _, port_in, _, port_out, registers = match.groups()
                if int(index) != len(chains):
                    sys.exit(f"{path}:{number}: chain {index} out of order")
                chains.append({"index": int(index), "scan_in": int(port_in), "scan_out": int(port_out),
                               "registers": int(registers), "elements": []})
                continue
            match = FLOP_LINE.match(line) or LATCH_LINE.match(line)
            if not match or not chains:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            position = int(match.group(1))
            elements = chains[-1]["elements"]
            if position != len(elements):
                sys.exit(f"{path}:{number}: position {position}, expected {len(elements)}")
            kind = "flop" if " flop " in line else "latch"
            elements.append({"kind": kind, "name": match.group(2), "group": match.group(3)})
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        if flops != chain["registers"]:
            sys.exit(f"{path}: chain {chain['index']} lists {flops} registers, header says {chain['registers']}")
    return chains


def netlist_name(name):
    # The definition keeps the database's escapes, the netlist does not.
    return name.replace("\\", "")


# MODEL
# Every element is simulated at the two pad edges of a shift cycle, as the
# specification's scan section describes. Group A registers take their
# predecessor's value at the rising edge, group B registers at the falling
# edge. A latch on group A's clock is open from the falling to the rising
# edge, one on group B's clock from the rising to the falling edge. At an
# edge, registers and closing latches keep what was there before the edge.
# Values are labels: each scan_in bit has its own (0 and up), each register's
# captured bit has its own (below UNKNOWN), and UNKNOWN stands for anything
# left from before the first shift.
class ChainModel:
    def __init__(self, chains):
        self.chain_count = len(chains)
        kinds, groups, predecessors, chain_of = [], [], [], []
        self.last = []
        for position, chain in enumerate(chains):
            first = len(kinds)
            for offset, element in enumerate(chain["elements"]):
                kinds.append(element["kind"])
                groups.append(element["group"])
                predecessors.append(first + offset - 1 if offset else -1)
                chain_of.append(position)
            self.last.append(len(kinds) - 1)
        self.size = len(kinds)
        self.predecessor = numpy.array(predecessors)
        self.chain_of = numpy.array(chain_of)
        self.from_input = self.predecessor < 0
        kind = numpy.array(kinds)
        group = numpy.array(groups)
        self.flops_a = numpy.nonzero((kind == "flop") & (group == "A"))[0]
        self.flops_b = numpy.nonzero((kind == "flop") & (group == "B"))[0]
        self.latches_a = [int(i) for i in numpy.nonzero((kind == "latch") & (group == "A"))[0]]
        self.latches_b = [int(i) for i in numpy.nonzero((kind == "latch") & (group == "B"))[0]]
        self.value = numpy.full(self.size, UNKNOWN, dtype=numpy.int64)
        self.scan_in = numpy.full(self.chain_count, UNKNOWN, dtype=numpy.int64)
        self.captures = 0

    def capture_label(self, rows):
        return -2 - (self.captures * self.size + rows)

    def capture_of(self, label):
        """Capture number and element row of a captured bit's label."""
        return divmod(-2 - int(label), self.size)

    def sources(self, value):
        source = value[numpy.where(self.from_input, 0, self.predecessor)]
        source[self.from_input] = self.scan_in[self.chain_of[self.from_input]]
        return source

    def propagate(self, open_latches):
        for latch in open_latches:
            before = self.predecessor[latch]
            self.value[latch] = self.value[before] if before >= 0 else self.scan_in[self.chain_of[latch]]

    def rising_edge(self, shift):
        source = self.sources(self.value)
        self.value[self.flops_a] = source[self.flops_a] if shift else self.capture_label(self.flops_a)
        self.propagate(self.latches_b)

    def falling_edge(self, shift):
        source = self.sources(self.value)
        self.value[self.flops_b] = source[self.flops_b] if shift else self.capture_label(self.flops_b)
        self.propagate(self.latches_a)
        if not shift:
            self.captures += 1

    def set_inputs(self, labels):
        self.scan_in[:] = labels
        self.propagate(self.latches_b)


# SEQUENCES
def build_sequence(chains, patterns, captures, length, seeds):
    """Scan enable per cycle, scan_in bits per cycle and chain, and the
    cycles after which the chain contents are checked."""
    generators = [Lfsr(seed) for seed in seeds]
    enable = []
    bits = []
    checks = []
    # The last load only unloads the pattern before it.
    for pattern in range(patterns + 1):
        block = numpy.stack([generator.bits(length) for generator in generators], axis=1)
        bits.append(block)
        enable.extend([1] * length)
        if pattern == patterns:
            break
        checks.append(len(enable) - 1)
        if pattern < captures:
            bits.append(numpy.zeros((1, len(chains)), dtype=numpy.int8))
            enable.append(0)
    return numpy.array(enable, dtype=numpy.int8), numpy.concatenate(bits), checks


def simulate(model, enable, bits, checks, flop_rows, sorted_index, entry_rows, names, load_length):
    """Expected scan outputs, register contents after each load, and the
    register whose captured bit each scan output shows.

    Fails where a load cannot set every register to a bit of its own, or
    where a register's captured bit never reaches a scan output."""
    cycles, chain_count = bits.shape
    expected_value = numpy.zeros((cycles, chain_count), dtype=numpy.int8)
    expected_known = numpy.zeros((cycles, chain_count), dtype=numpy.int8)
    source = numpy.full((cycles, chain_count), -1, dtype=numpy.int64)
    snapshots = []
    contents = []
    observed = set()
    faults = []
    check_set = set(checks)
    for cycle in range(cycles):
        # Group B's enable is the register that samples scan_en at the rising
        # edge, so both groups shift or capture on the enable of the cycle before.
        shift = enable[cycle - 1] if cycle else 1
        model.rising_edge(shift)
        model.set_inputs(numpy.arange(chain_count) + cycle * chain_count)
        model.falling_edge(shift)
        if not shift:
            snapshots.append(cycle)
        labels = model.value[model.last]
        known = labels >= 0
        expected_known[cycle] = known
        expected_value[cycle] = numpy.where(known, bits.reshape(-1)[numpy.maximum(labels, 0)], 0)
        for chain, label in enumerate(labels):
            if label < UNKNOWN:
                capture, row = model.capture_of(label)
                if capture == model.captures - 1 and row in sorted_index:
                    source[cycle, chain] = sorted_index[row]
                    observed.add((capture, row))
        if cycle in check_set:
            flop_labels = model.value[flop_rows]
            flop_known = flop_labels >= 0
            flop_value = numpy.where(flop_known, bits.reshape(-1)[numpy.maximum(flop_labels, 0)], 0)
            contents.append((flop_value, flop_known))
            # Every register must hold a bit of its own from this load's
            # cycles. An entry register ahead of group B holds a copy of the
            # next register's bit by design, and is outside the function.
            first_label = (cycle - load_length + 1) * chain_count
            functional = numpy.array([row not in entry_rows for row in flop_rows])
            loaded = flop_labels[functional]
            loaded_rows = flop_rows[functional]
            for position in numpy.nonzero(loaded < first_label)[0][:10]:
                faults.append(f"load ending in cycle {cycle}: {names[loaded_rows[position]]} holds no bit of this load")
            unique, counts = numpy.unique(loaded, return_counts=True)
            for label in unique[counts > 1][:10]:
                sharing = [names[row] for row in loaded_rows[loaded == label]]
                faults.append(f"load ending in cycle {cycle}: {', '.join(sharing)} hold the same scan_in bit")
    # Every register's captured bit must leave the chip, but for the entry
    # registers ahead of group B, which are outside the function.
    for capture in range(model.captures):
        lost = [row for row in flop_rows if row not in entry_rows and (capture, row) not in observed]
        for row in lost[:10]:
            faults.append(f"capture {capture}: the captured bit of {names[row]} never reaches a scan output")
        if len(lost) > 10:
            faults.append(f"capture {capture}: {len(lost)} captured bits never reach a scan output")
    return expected_value, expected_known, contents, source, snapshots, faults


# OUTPUT
def pack(values, order):
    word = 0
    for position in reversed(range(len(order))):
        word = (word << 1) | int(values[order[position]])
    return word


def write_run(folder, chains, enable, bits, expected_value, expected_known, checks, contents, flop_order,
              flop_names, patterns, captures, activity_from, source, snapshots):
    os.makedirs(folder, exist_ok=True)
    width = max(chain["scan_in"] for chain in chains) + 1
    by_port = {chain["scan_in"]: position for position, chain in enumerate(chains)}
    out_port = {chain["scan_out"]: position for position, chain in enumerate(chains)}
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        for cycle in range(len(enable)):
            word = int(enable[cycle]) << width
            for port, position in by_port.items():
                word |= int(bits[cycle, position]) << port
            handle.write(f"{word:03x}\n")
    with open(os.path.join(folder, "expected.mem"), "w") as handle:
        for cycle in range(len(enable)):
            value = 0
            known = 0
            for port, position in out_port.items():
                value |= int(expected_value[cycle, position]) << port
                known |= int(expected_known[cycle, position]) << port
            handle.write(f"{known:02x}{value:02x}\n")
    with open(os.path.join(folder, "checks.mem"), "w") as handle:
        for cycle in checks:
            handle.write(f"{cycle:08x}\n")
    digits = (len(flop_order) + 3) // 4
    with open(os.path.join(folder, "content_value.mem"), "w") as values, \
            open(os.path.join(folder, "content_known.mem"), "w") as knowns:
        for flop_value, flop_known in contents:
            values.write(f"{pack(flop_value, flop_order):0{digits}x}\n")
            knowns.write(f"{pack(flop_known, flop_order):0{digits}x}\n")
    with open(os.path.join(folder, "flops.txt"), "w") as handle:
        for position in flop_order:
            handle.write(f"{flop_names[position]}\n")
    # Per cycle and scan output, one plus the sorted index of the register
    # whose captured bit the output shows, or 0.
    with open(os.path.join(folder, "source.mem"), "w") as handle:
        for cycle in range(len(enable)):
            word = 0
            for port, position in out_port.items():
                word |= int(source[cycle, position] + 1) << (16 * port)
            handle.write(f"{word:032x}\n")
    with open(os.path.join(folder, "snapshots.mem"), "w") as handle:
        for cycle in snapshots:
            handle.write(f"{cycle:08x}\n")
    checked = int(expected_known.sum())
    captured_checked = int((source >= 0).sum())
    with open(os.path.join(folder, "run.txt"), "w") as handle:
        handle.write(f"cycles {len(enable)}\n")
        handle.write(f"checks {len(checks)}\n")
        handle.write(f"patterns {patterns}\n")
        handle.write(f"captures {captures}\n")
        handle.write(f"outputs_checked {checked}\n")
        handle.write(f"snapshots {len(snapshots)}\n")
        handle.write(f"captured_checked {captured_checked}\n")
        if activity_from is not None:
            handle.write(f"activity_from {activity_from}\n")
    return checked, captured_checked


def write_flops(folder, names):
    with open(os.path.join(folder, "flops.svh"), "w") as handle:
        handle.write("// Generated by scripts/shift_patterns.py from the scan chain definition.\n")
        handle.write(f"localparam int FLOPS = {len(names)};\n")
        handle.write("wire [FLOPS-1:0] flop_q;\n")
        for index, name in enumerate(names):
            handle.write(f"assign flop_q[{index}] = dut.\\{name} .Q;\n")


def main():
    parser = argparse.ArgumentParser(
        description="Shift patterns and expected scan outputs from the scan chain definition.")
    parser.add_argument("chains", help="scan chain definition")
    parser.add_argument("output", help="output folder")
    parser.add_argument("--patterns", type=int, default=4, help="shift-only patterns")
    parser.add_argument("--capture-patterns", type=int, default=3,
                        help="patterns of the capture run, with one capture cycle after each but the last")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x2A5F3C1)
    arguments = parser.parse_args()

    if not polynomial_is_primitive(LFSR_DEGREE, LFSR_TAP):
        sys.exit("LFSR polynomial is not primitive")

    chains = read_chains(arguments.chains)
    flop_names = sorted(netlist_name(element["name"]) for chain in chains for element in chain["elements"]
                        if element["kind"] == "flop")
    if len(set(flop_names)) != len(flop_names):
        sys.exit("a register appears twice in the chain definition")
    os.makedirs(arguments.output, exist_ok=True)
    write_flops(arguments.output, flop_names)

    # Flop rows of the model, and their place in the sorted name order.
    flop_rows = []
    flop_row_names = []
    row = 0
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                flop_rows.append(row)
                flop_row_names.append(netlist_name(element["name"]))
            row += 1
    flop_rows = numpy.array(flop_rows)
    row_of_name = {name: index for index, name in enumerate(flop_row_names)}
    flop_order = [row_of_name[name] for name in flop_names]
    sorted_position = {name: index for index, name in enumerate(flop_names)}
    sorted_index = {int(flop_rows[row_of_name[name]]): sorted_position[name] for name in flop_names}
    element_names = [netlist_name(element["name"]) for chain in chains for element in chain["elements"]]
    # The entry registers ahead of group B lose their own captured bit by design.
    entry_rows = {row for row, name in enumerate(element_names) if ENTRY_REGISTER.match(name)}

    # A load is long enough to fill the longest chain from scan_in to scan_out.
    probe = ChainModel(chains)
    latency = [0] * len(chains)
    for cycle in range(4 * max(len(chain["elements"]) for chain in chains)):
        probe.rising_edge(1)
        probe.set_inputs(numpy.full(len(chains), cycle))
        probe.falling_edge(1)
        for position, label in enumerate(probe.value[probe.last]):
            if label == 0 and latency[position] == 0:
                latency[position] = cycle
    if 0 in latency:
        sys.exit("a chain never reaches its scan output")
    length = max(latency) + 1

    seeds = [arguments.seed * (index + 1) + 0x1357 * index for index in range(len(chains))]
    summary = []
    faults = []
    # The activity run records one load in steady state, with every chain
    # already full of pseudo-random data.
    runs = (("shift", arguments.patterns, 0, None),
            ("capture", arguments.capture_patterns, arguments.capture_patterns - 1, None),
            ("activity", 1, 0, length))
    for run, patterns, captures, activity_from in runs:
        enable, bits, checks = build_sequence(chains, patterns, captures, length, seeds)
        model = ChainModel(chains)
        expected_value, expected_known, contents, source, snapshots, run_faults = simulate(
            model, enable, bits, checks, flop_rows, sorted_index, entry_rows, element_names, length)
        faults.extend(f"{run} run, {fault}" for fault in run_faults)
        checked, captured_checked = write_run(
            os.path.join(arguments.output, run), chains, enable, bits, expected_value, expected_known, checks,
            contents, flop_order, flop_row_names, patterns, captures, activity_from, source, snapshots)
        summary.append(f"{run}: {patterns} patterns, {captures} captures, {len(enable)} cycles, "
                       f"{checked} scan_out bits checked against the patterns, "
                       f"{captured_checked} against captured bits")
        seeds = [generator_seed + 7 for generator_seed in seeds]

    if faults:
        for fault in faults[:40]:
            print("CHAIN FAULT " + fault, file=sys.stderr)
        sys.exit(f"{len(faults)} chain faults: a load cannot set every register, or a captured bit is lost")

    for chain, cycles in zip(chains, latency):
        print(f"chain {chain['index']}: {chain['registers']} registers, scan_in to scan_out {cycles} cycles")
    print(f"load: {length} cycles")
    for line in summary:
        print(line)


if __name__ == "__main__":
    main()
