#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r'^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'Z', 'p2c', 'A_DOUT', 'B_DOUT'}


def is_boundary(cell_type):
    return (re.search(r'_(s?dfr|dll|s?lgcp)', cell_type) is not None
            or cell_type.startswith('RM_') or 'IOPad' in cell_type)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in CELL.finditer(text):
        _, cell_type, name, body = match.groups()
        if cell_type in ('module', 'input', 'output', 'wire'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip().lstrip('\\')] = (cell_type, pins, match.span())
    if not cells:
        sys.exit(f'{path}: no cells read')
    return text, cells


def output_pin(cell_type, pin):
    return pin in OUTPUTS or pin.startswith('A_DOUT') or pin.startswith('B_DOUT')


def escaped(net):
    return net if not net.startswith('\\') else net + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('release', help='netlist of the released layout')
    parser.add_argument('patched', help='synthesized netlist of the patched RTL')
    parser.add_argument('output')
    parser.add_argument('--register', action='append', required=True,
                        help='regular expression on the names of the changed registers')
    parser.add_argument('--new-register', required=True)
    parser.add_argument('--clock-like', required=True, help='register whose clock, scan enable and scan place the new one takes')
    parser.add_argument('--reset-like', required=True, help='register whose reset net the new one takes')
    args = parser.parse_args()

    release_text, release = read_netlist(args.release)
    _, patched = read_netlist(args.patched)
    driver = {}
    for name, (cell_type, pins, _) in patched.items():
        for pin, net in pins.items():
            if output_pin(cell_type, pin):
                driver[net] = (name, pin)

    # CHANGED REGISTERS
    changed = sorted(name for name, (cell_type, _, _) in patched.items()
                     if is_boundary(cell_type) and any(re.search(p, name) for p in args.register))
    if args.new_register not in changed:
        sys.exit(f'{args.new_register} is not among the changed registers')
    for name in changed:
        if name != args.new_register and name not in release:
            sys.exit(f'{name} is not in the released netlist')

    # CONES
    new_nets = {}
    cone = {}

    def net_name(net):
        source = driver.get(net)
        if source is None:
            sys.exit(f'net {net} of the patched netlist has no driver')
        cell, pin = source
        if is_boundary(patched[cell][0]):
            if cell == args.new_register:
                return escaped(net)
            if cell not in release:
                sys.exit(f'{cell} drives the cones but is not in the released netlist')
            released = release[cell][1].get(pin)
            if released is None:
                sys.exit(f'{cell}/{pin} is not connected in the released netlist')
            return escaped(released)
        if net not in new_nets:
            new_nets[net] = f'eco1_n{len(new_nets)}'
            cone[cell] = patched[cell]
            for input_pin, input_net in patched[cell][1].items():
                if not output_pin(patched[cell][0], input_pin):
                    net_name(input_net)
        return new_nets[net]

    sys.setrecursionlimit(100000)
    d_nets = {name: net_name(patched[name][1]['D']) for name in changed}

    # SPLICE
    edits = []
    for name in changed:
        if name == args.new_register:
            continue
        cell_type, pins, (start, end) = release[name]
        body = release_text[start:end]
        body, count = re.subn(r'\.D\(\s*(\\\S+\s|[^\s()]+)\s*\)', lambda match: f'.D({d_nets[name]})', body)
        if count != 1:
            sys.exit(f'{name} has {count} D pins')
        edits.append((start, end, body))
    like_pins = release[args.clock_like][1]
    successors = [name for name, (_, pins, _) in release.items() if pins.get('SCD') == like_pins['Q']]
    if len(successors) != 1:
        sys.exit(f'{len(successors)} scan inputs follow {args.clock_like}')
    new_q = escaped(patched[args.new_register][1]['Q'])
    start, end = release[successors[0]][2]
    body, count = re.subn(r'\.SCD\(\s*(\\\S+\s|[^\s()]+)\s*\)', lambda match: f'.SCD({new_q})', release_text[start:end])
    if count != 1:
        sys.exit(f'{successors[0]} has {count} scan inputs')
    edits.append((start, end, body))

    lines = [f'  wire {net};' for net in sorted(new_nets.values())]
    lines.append(f'  wire {new_q};')
    for index, (cell, (cell_type, pins, _)) in enumerate(sorted(cone.items())):
        connections = ', '.join(
            f'.{pin}({new_nets[net] if net in new_nets else net_name(net)})' for pin, net in pins.items())
        lines.append(f'  {cell_type} eco1_c{index} ({connections});')
    lines.append(
        f'  sg13g2_sdfrbpq_1 \\{args.new_register} (.CLK({escaped(like_pins["CLK"])}), '
        f'.RESET_B({escaped(release[args.reset_like][1]["RESET_B"])}), .SCE({escaped(like_pins["SCE"])}), '
        f'.SCD({escaped(like_pins["Q"])}), .D({d_nets[args.new_register]}), .Q({new_q}));')

    out = release_text
    for start, end, body in sorted(edits, reverse=True):
        out = out[:start] + body + out[end:]
    position = out.rindex('endmodule')
    out = out[:position] + '\n'.join(lines) + '\n' + out[position:]
    with open(args.output, 'w') as handle:
        handle.write(out)
    print(f'splice: {len(changed)} registers, {len(cone)} cells in their cones, '
          f'scan link {args.clock_like} -> {args.new_register} -> {successors[0]}')


if __name__ == '__main__':
    main()
