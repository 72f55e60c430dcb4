#!/usr/bin/env python3
"""Draw the placed cells of one area of a DEF as a PNG."""
import argparse
import re
import struct
import sys
import zlib

# COLOURS
BACKGROUND = (255, 255, 255)
RELEASED = (150, 150, 150)
FILLER = (225, 225, 225)
HIGHLIGHT = (200, 30, 30)
OUTLINE = (60, 60, 60)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path, area, sizes):
    x_low, y_low, x_high, y_high = area
    units = None
    cells = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(x) / units
                y = int(y) / units
                if x + width < x_low or x > x_high or y + height < y_low or y > y_high:
                    continue
                cells.append((name, master, x, y, width, height))
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    return cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--highlight", action="append", default=[], help="instance name pattern, * allowed")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--marker", type=int, default=0, help="smallest side of a highlighted cell, in pixels")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cells = read_components(arguments.def_file, arguments.area, sizes)
    if not cells:
        sys.exit("no placed cell in the area")
    patterns = [re.compile(re.escape(text).replace(r"\*", ".*") + "$") for text in arguments.highlight]

    x_low, y_low, x_high, y_high = arguments.area
    scale = arguments.scale
    width = int((x_high - x_low) * scale)
    height = int((y_high - y_low) * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, border):
        left = max(0, int((x0 - x_low) * scale))
        right = min(width, int((x1 - x_low) * scale))
        top = max(0, int((y_high - y1) * scale))
        bottom = min(height, int((y_high - y0) * scale))
        for row in range(top, bottom):
            for column in range(left, right):
                edge = border and (row in (top, bottom - 1) or column in (left, right - 1))
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(OUTLINE if edge else colour)

    # CELLS
    # Released cells first, the highlighted ones on top
    highlighted = 0
    for name, master, x, y, cell_width, cell_height in cells:
        physical = "_fill_" in master or "_decap_" in master
        if not any(pattern.match(name) for pattern in patterns):
            fill(x, y, x + cell_width, y + cell_height, FILLER if physical else RELEASED, not physical)
    # A highlighted cell smaller than the marker grows about its centre
    grow = arguments.marker / scale / 2
    for name, master, x, y, cell_width, cell_height in cells:
        if any(pattern.match(name) for pattern in patterns):
            x_centre = x + cell_width / 2
            y_centre = y + cell_height / 2
            half_width = max(cell_width / 2, grow)
            half_height = max(cell_height / 2, grow)
            fill(x_centre - half_width, y_centre - half_height, x_centre + half_width, y_centre + half_height,
                 HIGHLIGHT, arguments.marker == 0)
            highlighted += 1

    write_png(arguments.png_file, pixels, width, height)
    print(f"{len(cells)} cells drawn, {highlighted} highlighted, {width} x {height} pixels")


if __name__ == "__main__":
    main()
