#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build/flow/results/ihp-sg13g2/cck_demod/fill/6_final.gds"
SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"
TECH_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
# The flow writes the die polygon to 189/4 in the top cell (the platform's
# DEF layer map). Cells and the SRAM carry their own 189/4 outlines, so only
# the top cell's shapes are read.
OUTLINE = (189, 4)
# On the chip the windows are anchored to the chip's origin. A 25 um step
# from the block's corner, with a last row and column on the box's edges,
# leaves every other anchoring within 12.5 um of a measured window.
GRID_STEP = 25.0
LARGEST_RASTER = 400

# layer, deck name, global max, window max, global min, window min, window size, step
LAYERS = [
    ("Activ", "activ", "AFil_g1", "AFil_g3", "AFil_g", "AFil_g2", "AFil_g_w", "act"),
    ("GatPoly", "poly", None, None, "GFil_g", None, "AFil_g_w", "act"),
    ("Metal1", "metal1", "M1_k", "MFil_k", "M1_j", "MFil_h", "MFil_h_w", "met"),
    ("Metal2", "metal2", "Mn_k", "MFil_k", "Mn_j", "MFil_h", "MFil_h_w", "met"),
    ("Metal3", "metal3", "Mn_k", "MFil_k", "Mn_j", "MFil_h", "MFil_h_w", "met"),
    ("Metal4", "metal4", "Mn_k", "MFil_k", "Mn_j", "MFil_h", "MFil_h_w", "met"),
    ("Metal5", "metal5", "Mn_k", "MFil_k", "Mn_j", "MFil_h", "MFil_h_w", "met"),
    ("TopMetal1", "topmetal1", "TM1_d", None, "TM1_c", None, "MFil_h_w", "met"),
]

# Global minima that the block leaves to the chip, by layer and rule, with
# their cause. Windows and maxima are never accepted. An entry whose figure
# is no longer below its minimum fails, so that the list stays current.
ACCEPTED = {
    "Activ AFil.g": "the kit's technology LEF has no Activ layer, so the block's database cannot hold "
                    "Activ fill, and filler cells take the free room in the rows; the chip makes the "
                    "global figure up outside the block",
}


class Fail(Exception):
    pass


# KIT INPUTS
def read_deck(path):
    if not path.is_file():
        raise Fail(f"density deck {path} is missing")
    text = path.read_text()
    sources = {name: (int(layer), int(datatype)) for name, layer, datatype
               in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)$", text, re.M)}
    derived = {}
    for name, base, chain in re.findall(r"^(\w+) = (\w+)((?:\.(?:join|not)\(\w+\))+)$", text, re.M):
        operations = re.findall(r"\.(join|not)\((\w+)\)", chain)
        kinds = [kind for kind, _ in operations]
        if "not" in kinds and "join" in kinds[kinds.index("not"):]:
            raise Fail(f"density deck: {name} joins after a subtraction, which is not handled")
        members = [base] + [source for kind, source in operations if kind == "join"]
        removed = [source for kind, source in operations if kind == "not"]
        for source in members + removed:
            if source not in sources:
                raise Fail(f"density deck: {name} uses {source}, which has no GDS layer")
        derived[name] = ([sources[s] for s in members], [sources[s] for s in removed])

    steps = {}
    for _, _, _, _, _, _, _, prefix in LAYERS:
        match = re.search(rf"^{prefix}_step = ([\d.]+) \* {prefix}_size$", text, re.M)
        if not match:
            raise Fail(f"density deck: no window step for {prefix}_size")
        steps[prefix] = float(match.group(1))
    for _, name, *_ in LAYERS:
        if name not in derived:
            raise Fail(f"density deck: no layer derivation for {name}")
    return derived, steps


def read_rules(deck, pdk, extra=()):
    # Same precedence as the deck: its default values, overridden by the tech file.
    default_path = deck.parent / "sg13g2_tech_default.json"
    tech_path = pdk / TECH_RULES
    rules = {}
    for path in (default_path, tech_path):
        try:
            rules.update(json.loads(path.read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise Fail(f"rule values: cannot read {path}: {error}")
    needed = {key for row in LAYERS for key in row[2:7] if key} | set(extra)
    missing = sorted(needed - rules.keys())
    if missing:
        raise Fail(f"rule values: {', '.join(missing)} missing")
    return {key: float(rules[key]) for key in needed}


def rule_name(key, layer):
    if key.startswith("Mn_"):
        key = f"M{layer[-1]}_" + key[3:]
    return key.replace("_", ".", 1)


# LAYOUT
def read_layout(path, macro):
    if not path.is_file():
        raise Fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fail(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]

    outline_index = layout.find_layer(*OUTLINE)
    outline = db.Region(top.shapes(outline_index)) if outline_index is not None else db.Region()
    if outline.is_empty():
        raise Fail(f"{path}: top cell {top.name} has no outline on {OUTLINE[0]}/{OUTLINE[1]}")
    outline.merge()

    sram = layout.cell(macro)
    if sram is None or sram.cell_index() == top.cell_index():
        raise Fail(f"{path}: no {macro} cell under {top.name}")
    placements = 0
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [sram.cell_index()]
    while not iterator.at_end():
        placements += 1
        iterator.next()
    if placements == 0:
        raise Fail(f"{path}: {macro} is not placed")
    if all(sram.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        raise Fail(f"{path}: {macro} holds no layout (a reference only), so its coverage would be lost")
    return layout, top, outline, sram, placements


def collect(layout, top, layers, skip):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip is not None:
            shapes.unselect_cells([skip.cell_index()])
        region.insert(shapes)
    return region


def material(layout, top, derivation, skip):
    members, removed = derivation
    region = collect(layout, top, members, skip).merged()
    if removed:
        region -= collect(layout, top, removed, skip)
    return region


# WINDOWS
def deck_windows(box, size, step):
    # Placement follows the deck's with_density_backup: a grid from the
    # lower-left corner, then a top row, a right column and a top-right pair
    # that end on the box edge. Windows reaching past the box are dropped,
    # as the deck drops them.
    spans = []
    for low, length in ((box.left, box.width()), (box.bottom, box.height())):
        origin = low + ((size - step) // 2 if length >= size else 0)
        count = max(1 + (length - size) // step, 1)
        last = origin + max(length - size, 0)
        backup = length > size + (count - 1) * step
        spans.append((origin, count, last, backup, length))
    (x0, nx, x_last, right_column, width), (y0, ny, y_last, top_row, height) = spans
    offset = (size - step) // 2
    origins = [(x0 + i * step, y0 + j * step) for i in range(nx) for j in range(ny)]
    if top_row:
        origins += [(x0 + i * step, y_last) for i in range(max(2, nx))]
    if right_column:
        origins += [(x_last, y0 + j * step) for j in range(max(2, ny))]
    if (top_row and width > size) or (right_column and height > size):
        origins += [(x_last, y_last), (x_last, y_last + step)]

    kept, dropped = [], []
    for x, y in dict.fromkeys(origins):
        window = db.Box(x - offset, y - offset, x - offset + size, y - offset + size)
        (kept if box.contains(window.p1) and box.contains(window.p2) else dropped).append(window)
    return kept, dropped


def grid_windows(box, size, step):
    spans = []
    for low, length in ((box.left, box.width()), (box.bottom, box.height())):
        if length < size:
            raise Fail(f"the box is narrower than a {size} dbu window")
        positions = list(range(low, low + length - size + 1, step))
        if positions[-1] != low + length - size:
            positions.append(low + length - size)
        spans.append(positions)
    return [db.Box(x, y, x + size, y + size) for x in spans[0] for y in spans[1]], []


def window_areas(region, windows, pixel):
    """Area of a merged region inside each window, in dbu2, keyed by the
    window's corners. Windows whose corners share a phase on the pixel grid
    are summed from one raster."""
    phases = {}
    for window in windows:
        phases.setdefault((window.left % pixel, window.bottom % pixel), []).append(window)
    areas = {}
    for members in phases.values():
        left = min(window.left for window in members)
        bottom = min(window.bottom for window in members)
        columns = (max(window.right for window in members) - left) // pixel
        rows = (max(window.top for window in members) - bottom) // pixel
        pixels = region.rasterize(db.Point(left, bottom), db.Vector(pixel, pixel), columns, rows)
        sums = [[0.0] * (columns + 1)]
        for row in pixels:
            running, line = 0.0, [0.0]
            for value in row:
                running += value
                line.append(running)
            sums.append([above + here for above, here in zip(sums[-1], line)])
        for window in members:
            i0, i1 = (window.left - left) // pixel, (window.right - left) // pixel
            j0, j1 = (window.bottom - bottom) // pixel, (window.top - bottom) // pixel
            areas[(window.left, window.bottom, window.right, window.top)] = (
                sums[j1][i1] - sums[j0][i1] - sums[j1][i0] + sums[j0][i0])
    return areas


def label(window, dbu):
    return f"{window.left * dbu:.2f},{window.bottom * dbu:.2f}"


# MEASUREMENT
def measure(args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Fail("PDK_ROOT is not set")
    deck_path = Path(pdk) / DECK
    derivations, steps = read_deck(deck_path)
    rules = read_rules(deck_path, Path(pdk))
    layout, top, outline, sram, placements = read_layout(Path(args.gds), args.macro)
    dbu = layout.dbu
    box = outline.bbox()
    outline_area = outline.area()

    print(f"density: {args.gds}, top cell {top.name}")
    print(f"outline {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um box, "
          f"{outline_area * dbu * dbu:,.0f} um2 inside the outline")
    print(f"{args.macro}: {placements} placements, its layout is in the GDS")

    window_sets, layer_windows = {}, {}
    for name, _, _, _, _, _, size_key, prefix in LAYERS:
        size = round(rules[size_key] / dbu)
        step = round((args.step if args.step else
                      steps[prefix] * rules[size_key] if args.deck_windows else GRID_STEP) / dbu)
        layer_windows[name] = (size, step)
        if (size, step) in window_sets:
            continue
        pixel = math.gcd(size, step)
        if size // pixel > LARGEST_RASTER:
            raise Fail(f"a step of {step * dbu:g} um splits the {size * dbu:g} um window into "
                       f"{size // pixel} pixels a side, more than {LARGEST_RASTER}")
        placement = deck_windows if args.deck_windows else grid_windows
        kept, dropped = placement(box, size, step)
        frames = window_areas(outline, kept, pixel)
        kept = [window for window in kept if frames[(window.left, window.bottom, window.right, window.top)] > 0]
        if not kept:
            raise Fail(f"no {size * dbu:g} um window fits the outline's box")
        window_sets[(size, step)] = (kept, dropped, frames, pixel)
        columns = len({window.left for window in kept})
        rows = len({window.bottom for window in kept})
        print(f"{size * dbu:g} um windows at {step * dbu:g} um "
              + ("as the deck places them" if args.deck_windows else
                 "from the box's south-west corner, the last row and column on its north and east edges")
              + f": {len(kept)} measured ({columns} x {rows})"
              + (f", {len(dropped)} reaching past the box dropped ("
                 + "; ".join(label(window, dbu) for window in dropped) + ")" if dropped else ""))

    results = []
    for name, deck_name, global_max, window_max, global_min, window_min, size_key, prefix in LAYERS:
        derivation = derivations[deck_name]
        members, removed = derivation
        if layout.find_layer(*members[0]) is None:
            raise Fail(f"{name}: the GDS has no {members[0][0]}/{members[0][1]} layer")
        whole = material(layout, top, derivation, None)
        own = material(layout, top, derivation, sram)
        outside = (whole - outline).area() * dbu * dbu
        if outside > 0:
            print(f"note: {name} has {outside:.2f} um2 outside the outline, not counted")
        whole &= outline
        own &= outline

        kept, _, frames, pixel = window_sets[layer_windows[name]]
        areas = window_areas(whole, kept, pixel)
        windows = []
        for window in kept:
            key = (window.left, window.bottom, window.right, window.top)
            windows.append((areas[key] / frames[key], window))
        results.append(dict(frames=frames,
            layer=name, source=" + ".join(f"{l}/{d}" for l, d in members) + "".join(f" - {l}/{d}" for l, d in removed),
            whole=whole.area() / outline_area, own=own.area() / outline_area, windows=windows,
            own_region=own, global_max=global_max, window_max=window_max,
            global_min=global_min, window_min=window_min))
    return results, rules, dbu


# REPORT
def limit(rules, key, layer):
    if not key:
        return "-"
    return f"{100 * rules[key]:5.2f} {rule_name(key, layer)}"


def report(results, rules, dbu, accepted, every_window):
    print()
    print("Layers as the deck counts them: " + ", ".join(f"{row['layer']} {row['source']}" for row in results))

    # global figures
    print()
    print("Global coverage over the L (%)")
    print(f"{'layer':<10} {'all':>6} {'no SRAM':>8}  {'minimum':<14} {'maximum':<14} result")
    failures, used = [], set()
    for row in results:
        name = row["layer"]
        verdicts = []
        if row["global_max"] and row["whole"] > rules[row["global_max"]]:
            verdicts.append("ABOVE")
            failures.append(f"{name} {rule_name(row['global_max'], name)}: global {100 * row['whole']:.2f}% "
                            f"is above {100 * rules[row['global_max']]:.2f}% "
                            f"({100 * row['own']:.2f}% without the SRAMs)")
        if row["global_min"] and row["whole"] < rules[row["global_min"]]:
            key = f"{name} {rule_name(row['global_min'], name)}"
            if key in accepted:
                used.add(key)
                verdicts.append("below, accepted")
            else:
                verdicts.append("BELOW")
                failures.append(f"{key}: global {100 * row['whole']:.2f}% is below "
                                f"{100 * rules[row['global_min']]:.2f}% and no cause is accepted")
        print(f"{name:<10} {100 * row['whole']:6.2f} {100 * row['own']:8.2f}  "
              f"{limit(rules, row['global_min'], name):<14} {limit(rules, row['global_max'], name):<14} "
              f"{', '.join(verdicts) or 'ok'}")

    # windows
    print()
    print("Windows, coverage over each window's part inside the L (%), a window named by its south-west corner in um")
    print(f"{'layer':<10} {'lowest':>6} {'at':<16} {'highest':>7} {'at':<16} {'minimum':<14} {'maximum':<14} "
          f"{'below':>5} {'above':>5}")
    for row in results:
        name = row["layer"]
        windows = row["windows"]
        lowest, highest = min(windows, key=lambda item: item[0]), max(windows, key=lambda item: item[0])
        below = [item for item in windows if row["window_min"] and item[0] < rules[row["window_min"]]]
        above = [item for item in windows if row["window_max"] and item[0] > rules[row["window_max"]]]
        print(f"{name:<10} {100 * lowest[0]:6.2f} {label(lowest[1], dbu):<16} {100 * highest[0]:7.2f} "
              f"{label(highest[1], dbu):<16} {limit(rules, row['window_min'], name):<14} "
              f"{limit(rules, row['window_max'], name):<14} "
              f"{len(below) if row['window_min'] else '-':>5} {len(above) if row['window_max'] else '-':>5}")
        if below:
            failures.append(f"{name} {rule_name(row['window_min'], name)}: {len(below)} of {len(windows)} windows "
                            f"below {100 * rules[row['window_min']]:.2f}%, lowest {100 * lowest[0]:.2f}% "
                            f"at {label(lowest[1], dbu)}")
        if above:
            window = highest[1]
            own = (row["own_region"] & db.Region(window)).area()
            own /= row["frames"][(window.left, window.bottom, window.right, window.top)]
            failures.append(f"{name} {rule_name(row['window_max'], name)}: {len(above)} of {len(windows)} windows "
                            f"above {100 * rules[row['window_max']]:.2f}%, highest {100 * highest[0]:.2f}% "
                            f"at {label(window, dbu)}, {100 * own:.2f}% there without the SRAMs")

    if every_window:
        print()
        print(f"{'layer':<10} {'window':<16} {'coverage':>8}")
        for row in results:
            for coverage, window in sorted(row["windows"], key=lambda item: (item[1].left, item[1].bottom)):
                print(f"{row['layer']:<10} {label(window, dbu):<16} {100 * coverage:8.2f}")

    if used:
        print()
        for key in sorted(used):
            print(f"accepted: {key}: {accepted[key]}")
    for key in sorted(set(accepted) - used):
        failures.append(f"accepted entry {key} names no global minimum that the block misses")
    for line in failures:
        print(f"density: {line}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Coverage of the block's shapes against the kit's density minima and maxima.")
    parser.add_argument("gds", nargs="?", default=str(DEFAULT_GDS))
    parser.add_argument("--macro", default=SRAM_MASTER, help="SRAM cell whose shapes are also left out")
    parser.add_argument("--accept", action="append", default=[], metavar="KEY=CAUSE",
                        help="accept a global figure below its minimum, keyed as 'layer rule' (Activ AFil.g)")
    parser.add_argument("--deck-windows", action="store_true",
                        help="place the windows as the kit's deck does, at its own step, instead of the 25 um grid")
    parser.add_argument("--step", type=float, help="window step in um, in place of 25 um or of the deck's")
    parser.add_argument("--all-windows", action="store_true", help="print every window")
    parser.add_argument("--minima", action="store_true",
                        help="minima are always held now; accepted for callers that still pass it")
    args = parser.parse_args()

    accepted = dict(ACCEPTED)
    for entry in args.accept:
        key, _, cause = entry.partition("=")
        if not cause.strip():
            print(f"density: error: --accept {entry} gives no cause")
            return 2
        accepted[key.strip()] = cause.strip()
    try:
        results, rules, dbu = measure(args)
    except Fail as error:
        print(f"density: error: {error}")
        return 2
    status = report(results, rules, dbu, accepted, args.all_windows)
    print(f"density: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
