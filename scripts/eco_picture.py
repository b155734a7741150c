#!/usr/bin/env python3
"""Renders a window of the changed layout with the metal that the change
added or removed drawn over the layout's Metal2 and Metal3."""
import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# layer, datatype: name, colour
BASE = [((10, 0), "Metal2", 0xd8c8c8), ((30, 0), "Metal3", 0xc8d8c8), ((8, 0), "Metal1", 0xe4e4f0)]
CHANGED = [((10, 0), "new Metal2", 0xd01010), ((30, 0), "new Metal3", 0x1060d0), ((19, 0), "new Via1", 0x000000),
           ((29, 0), "new Via2", 0x000000)]
REMOVED_FILL = [((10, 22), "Metal2 fill removed", 0xf0a020), ((30, 22), "Metal3 fill removed", 0x20b0a0)]
MARK = 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    top = after.top_cells()[0]
    box = db.Box(*(round(v / after.dbu) for v in args.window))

    def region(layout, key):
        index = layout.find_layer(*key)
        if index is None:
            return db.Region()
        return db.Region(layout.top_cells()[0].begin_shapes_rec_touching(index, box))

    marks = []
    for number, (key, name, colour) in enumerate(CHANGED):
        added = region(after, key) - region(before, key)
        target = after.layer(MARK + number, 0)
        top.shapes(target).insert(added)
        marks.append((MARK + number, name, colour, True))
    for number, (key, name, colour) in enumerate(REMOVED_FILL):
        removed = region(before, key) - region(after, key)
        target = after.layer(MARK + 10 + number, 0)
        top.shapes(target).insert(removed)
        marks.append((MARK + 10 + number, name, colour, True))
    path = os.path.join(tempfile.mkdtemp(), "marked.gds")
    after.write(path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), name, colour in BASE:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for layer, name, colour, solid in marks:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
