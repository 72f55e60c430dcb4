#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.DOTALL)
OUTPUT_PINS = ("Q", "X", "Y")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
FLOPS = ("sg13g2_dfrbp", "sg13g2_sdfrbp")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\").strip()] = (cell, pins, match.span(3))
    return instances


def netlist_instance_name(name):
    return name.replace("\\", "")


def replace_pin(text, instances, name, pin, value):
    cell, pins, (start, end) = instances[name]
    body = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(\s*[^()]*?\s*\)")
    if len(pattern.findall(body)) != 1:
        sys.exit(f"{name}: pin {pin} not found once")
    # An escaped name ends at white space, and its backslash is no escape here
    if value.startswith("\\") and not value.endswith(" "):
        value += " "
    return text[:start] + pattern.sub(lambda match: f".{pin}({value})", body) + text[end:]


# SCAN DATA INPUT CUT
def cut_scan_input(arguments):
    text = open(arguments.netlist).read()
    instances = read_instances(text)
    name = None
    with open(arguments.chains) as handle:
        chain = None
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chain = int(words[1])
            elif chain == arguments.chain and words and int(words[0]) == arguments.position:
                if words[1] != "flop":
                    sys.exit(f"chain {chain} position {arguments.position} is not a register")
                name = netlist_instance_name(words[2])
    if name is None or name not in instances:
        sys.exit(f"chain {arguments.chain} position {arguments.position}: register not in the netlist")
    text = replace_pin(text, instances, name, "SCD", "1'b0")
    open(arguments.output, "w").write(text)
    print(f"scan data input of {name} tied low")


# CHAIN DEFINITION SWAP
def swap_registers(arguments):
    lines = open(arguments.chains).read().splitlines(keepends=True)
    chain = None
    rows = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif chain == arguments.chain and words and int(words[0]) in arguments.positions:
            if words[1] != "flop":
                sys.exit(f"chain {chain} position {words[0]} is not a register")
            rows[int(words[0])] = index
    if len(rows) != 2:
        sys.exit("both positions must be registers of the chain")
    first, second = (rows[position] for position in arguments.positions)
    first_words = lines[first].split()
    second_words = lines[second].split()
    if first_words[3:] != second_words[3:]:
        sys.exit("the two registers must share group and clock tree")
    lines[first] = lines[first].replace(first_words[2], second_words[2])
    lines[second] = lines[second].replace(second_words[2], first_words[2])
    open(arguments.output, "w").writelines(lines)
    for words in (first_words, second_words):
        print(netlist_instance_name(words[2]))


# OUTPUT REGISTER RESET REMOVAL
def remove_reset(arguments):
    text = open(arguments.netlist).read()
    instances = read_instances(text)
    driver = {}
    for name, (cell, pins, _) in instances.items():
        for pin in OUTPUT_PINS:
            if pin in pins:
                driver[pins[pin]] = name
    pad = f"u_pad_{arguments.port}"
    if pad not in instances:
        sys.exit(f"no pad {pad}")
    net = instances[pad][1]["c2p"]
    for _ in range(32):
        name = driver.get(net)
        if name is None:
            sys.exit(f"nothing drives {net}")
        cell, pins, _ = instances[name]
        if cell.startswith(FLOPS):
            text = replace_pin(text, instances, name, "RESET_B", "1'b1")
            open(arguments.output, "w").write(text)
            print(f"reset of {name} ({cell}) tied inactive")
            return
        if not cell.startswith(BUFFERS):
            sys.exit(f"{arguments.port} is driven through {cell}, not a register")
        net = pins["A"]
    sys.exit(f"no register found behind {arguments.port}")


# ENTRY REGISTER AHEAD OF GROUP B
def entry_successor(chains, entry):
    """Name of the register that follows the entry register in its chain."""
    found = False
    with open(chains) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[1] in ("flop", "latch"):
                if found:
                    if words[1] != "flop":
                        sys.exit(f"{entry} is followed by a latch")
                    return netlist_instance_name(words[2])
                found = words[2] == entry
    sys.exit(f"{entry} not followed by a register in {chains}")


def bypass_entry(arguments):
    text = open(arguments.netlist).read()
    instances = read_instances(text)
    if arguments.entry not in instances:
        sys.exit(f"{arguments.entry} not in the netlist")
    successor = entry_successor(arguments.chains, arguments.entry)
    if successor not in instances:
        sys.exit(f"{successor} not in the netlist")
    source = instances[arguments.entry][1]["SCD"]
    text = replace_pin(text, instances, successor, "SCD", source)
    open(arguments.output, "w").write(text)
    print(f"{successor} takes its scan data from {source}, ahead of {arguments.entry}")


def drop_entry(arguments):
    """The chain definition without the entry register: the group B register
    after it then follows the last group A register directly."""
    output = []
    header = None       # index of the current chain's header line in output
    shift = 0           # positions to take off in the current chain
    for line in open(arguments.chains).read().splitlines(keepends=True):
        words = line.split()
        if words and words[0] == "chain":
            header = len(output)
            shift = 0
            output.append(line)
        elif len(words) >= 3 and words[1] == "flop" and words[2] == arguments.entry:
            fields = output[header].split()
            fields[4] = str(int(fields[4]) - 1)
            output[header] = " ".join(fields) + "\n"
            shift = 1
        elif shift and len(words) >= 3 and words[1] in ("flop", "latch"):
            output.append(f"  {int(words[0]) - shift} " + " ".join(words[1:]) + "\n")
        else:
            output.append(line)
    if not any(line.split()[:1] == ["chain"] for line in output) or \
            sum(1 for line in output if f" {arguments.entry} " in line) or \
            len(output) == len(open(arguments.chains).read().splitlines()):
        sys.exit(f"{arguments.entry} not dropped from {arguments.chains}")
    open(arguments.output, "w").write("".join(output))
    print(f"{arguments.entry} dropped from its chain")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a netlist or a scan chain definition.")
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("cut-scan-input", help="tie one register's scan data input low")
    cut.add_argument("netlist")
    cut.add_argument("chains")
    cut.add_argument("output")
    cut.add_argument("--chain", type=int, default=2)
    cut.add_argument("--position", type=int, default=500)
    cut.set_defaults(run=cut_scan_input)

    swap = commands.add_parser("swap-registers", help="swap two registers in the chain definition")
    swap.add_argument("chains")
    swap.add_argument("output")
    swap.add_argument("--chain", type=int, default=3)
    swap.add_argument("--positions", type=int, nargs=2, default=[200, 201])
    swap.set_defaults(run=swap_registers)

    reset = commands.add_parser("remove-reset", help="tie off the reset of the register behind an output")
    reset.add_argument("netlist")
    reset.add_argument("output")
    reset.add_argument("--port", default="adc_cnv")
    reset.set_defaults(run=remove_reset)

    bypass = commands.add_parser("bypass-entry",
                                 help="feed the register after an entry register from the entry's scan data source")
    bypass.add_argument("netlist")
    bypass.add_argument("chains")
    bypass.add_argument("output")
    bypass.add_argument("--entry", default="scan_entry_0")
    bypass.set_defaults(run=bypass_entry)

    drop = commands.add_parser("drop-entry", help="drop an entry register from the chain definition")
    drop.add_argument("chains")
    drop.add_argument("output")
    drop.add_argument("--entry", default="scan_entry_0")
    drop.set_defaults(run=drop_entry)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
