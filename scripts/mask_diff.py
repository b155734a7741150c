#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit's drawing layers (datatype 0) and their fill
# (datatype 22), by name.
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29,
    "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125,
    "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134, "NWell": 31, "pSD": 14, "nSD": 7,
}


class Fail(Exception):
    pass


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Layers on which two layouts of the block differ, by XOR.")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--allowed", nargs="+", required=True, metavar="LAYER",
                        help="layers that may change, by name (drawing and fill)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    unknown = [name for name in arguments.allowed if name not in LAYERS]
    if unknown:
        raise Fail(f"unknown layer names {unknown}")
    start = time.time()
    before, before_top = read(arguments.before)
    after, after_top = read(arguments.after)
    if before_top.name != after_top.name:
        raise Fail(f"top cells {before_top.name} and {after_top.name} differ")
    if abs(before.dbu - after.dbu) > 1e-9:
        raise Fail(f"database units {before.dbu} and {after.dbu} differ")

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    names = {number: name for name, number in LAYERS.items()}
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        name = names.get(layer, f"layer {layer}")
        label = f"{name} ({layer}/{datatype})"
        if area > 0 or not difference.is_empty():
            changed.append((label, name, area, difference.count()))
            print(f"mask_diff: {label} changed, {area:.3f} um2 of XOR in {difference.count()} shapes")
    print(f"mask_diff: {len(keys)} layers compared in {time.time() - start:.0f} s")

    if not changed:
        raise Fail("the layouts are identical")
    outside = [label for label, name, area, count in changed if name not in arguments.allowed]
    if outside:
        raise Fail(f"layers outside {' '.join(arguments.allowed)} changed: {', '.join(outside)}")
    print(f"mask_diff: PASS, only {', '.join(sorted({name for _, name, _, _ in changed}))} changed")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"mask_diff: FAIL: {error}")
        sys.exit(1)
