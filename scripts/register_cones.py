#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+|bondpad\w*)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'Z'}


def is_boundary(cell_type):
    return 'dfr' in cell_type or 'dll' in cell_type or 'lgcp' in cell_type or cell_type.startswith('RM_')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('pattern', nargs='+', help='regular expression on register names')
    args = parser.parse_args()

    cells = {}
    driver = {}
    with open(args.netlist) as handle:
        text = handle.read()
    for match in CELL.finditer(text):
        cell_type, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip('\\')] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name.lstrip('\\')
    if not cells:
        sys.exit(f'{args.netlist}: no cells read')

    union = set()
    for pattern in args.pattern:
        registers = [name for name, (cell_type, _) in cells.items()
                     if is_boundary(cell_type) and re.search(pattern, name)]
        if not registers:
            sys.exit(f'no register matches {pattern}')
        for register in sorted(registers):
            cone = set()
            stack = [cells[register][1].get('D', '')]
            while stack:
                name = driver.get(stack.pop())
                if name is None or name in cone or is_boundary(cells[name][0]):
                    continue
                cone.add(name)
                stack.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUTS)
            union |= cone
            print(f'{len(cone):6d} {register}')
    print(f'{len(union):6d} cells in all these cones')


if __name__ == '__main__':
    main()
