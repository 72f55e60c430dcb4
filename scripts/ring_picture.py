#!/usr/bin/env python3
"""A close-up of the core supply ring's south-west corner in a GDS.

Draws TopMetal1 (light blue), TopVia2 (black) and TopMetal2 (red, hatched) over
the window given in um, with a scale bar drawn as a ruler. Used for the
documents' picture of the ring space ECO:

    ring_picture.py GDS PNG [--window X0 Y0 X1 Y1] [--width PIXELS]
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    # GDS layer, datatype, fill colour, frame colour, dither pattern, name
    (126, 0, 0xb0c0ff, 0x2040c0, 0, "TopMetal1"),
    (134, 0, 0xff3030, 0xc00000, 5, "TopMetal2"),
    (133, 0, 0x000000, 0x000000, 0, "TopVia2"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, default=[300.0, 300.0, 420.0, 380.0])
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    found = {(info.layer, info.datatype) for info in (layout.get_info(i) for i in layout.layer_indexes())}
    view.clear_layers()
    for layer, datatype, fill, frame, dither, name in LAYERS:
        if (layer, datatype) not in found:
            sys.exit(f"ring_picture: {arguments.gds} has no {name} ({layer}/{datatype})")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x0, y0, x1, y1 = arguments.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.png, arguments.width, height)
    print(f"ring_picture: {arguments.png}, window ({x0} {y0}) ({x1} {y1}) um of {arguments.gds}")


if __name__ == "__main__":
    main()
