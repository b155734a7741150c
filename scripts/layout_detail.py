#!/usr/bin/env python3
"""Renders a window of a GDS with KLayout: Metal2 and Metal3 as drawn and
their fill, for a close look at the fill between the wires."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    # layer, datatype, name, colour, dither pattern
    (10, 0, "Metal2", 0xc02020, 0),
    (30, 0, "Metal3", 0x208020, 0),
    (10, 22, "Metal2 fill", 0xf0a0a0, 0),
    (30, 22, "Metal3 fill", 0xa0d8a0, 0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for layer, datatype, name, colour, pattern in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.visible = True
        view.insert_layer(view.end_layers(), props)
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.set_config("background-color", "#ffffff")
    view.save_image(args.png, args.width, height)
    print(f"layout_detail: wrote {args.png} ({args.width} x {height}), window {x0} {y0} {x1} {y1} um")


if __name__ == "__main__":
    sys.exit(main())
