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
DEFAULT_GDS = ROOT / "build/flow/results/ihp-sg13g2/cck_demod/eco/6_final.gds"
SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"
TECH_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
# The flow writes the die polygon to 189/4 in the top cell (the platform's
# DEF layer map). Cells and the SRAM carry their own 189/4 outlines, so only
# the top cell's shapes are read.
OUTLINE = (189, 4)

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

# Figures above a maximum that the block accepts, by the key printed in the
# table, with their cause. An entry whose figure is no longer above its
# maximum fails, so that the list stays current.
ACCEPTED = {}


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
def windows(box, size, step):
    # Placement follows the deck's with_density_backup: a grid from the
    # lower-left corner, then a top row, a right column and a top-right pair
    # that end on the box edge. Windows reaching past the box are dropped,
    # as the deck drops them.
    spans = []
    for low, length in ((box.left, box.width()), (box.bottom, box.height())):
        origin = low + ((size - step) / 2 if length >= size else 0)
        count = max(1 + math.floor((length - size) / step), 1)
        last = origin + max(length - size, 0)
        backup = length > size + (count - 1) * step
        spans.append((origin, count, last, backup, length))
    (x0, nx, x_last, right_column, width), (y0, ny, y_last, top_row, height) = spans
    offset = (size - step) / 2
    origins = [(x0 + i * step, y0 + j * step) for i in range(nx) for j in range(ny)]
    if top_row:
        origins += [(x0 + i * step, y_last) for i in range(max(2, nx))]
    if right_column:
        origins += [(x_last, y0 + j * step) for j in range(max(2, ny))]
    if (top_row and width > size) or (right_column and height > size):
        origins += [(x_last, y_last), (x_last, y_last + step)]

    kept, dropped = [], []
    slack = 1e-6
    for x, y in dict.fromkeys(origins):
        window = db.DBox(x - offset, y - offset, x - offset + size, y - offset + size)
        inside = (window.left >= box.left - slack and window.bottom >= box.bottom - slack
                  and window.right <= box.right + slack and window.top <= box.top + slack)
        (kept if inside else dropped).append(window)
    return kept, dropped


def label(window):
    return f"{window.left:.2f},{window.bottom:.2f}"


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
    box = outline.bbox().to_dtype(dbu)
    outline_area = outline.area() * dbu * dbu

    print(f"density: {args.gds}, top cell {top.name}")
    print(f"outline {box.width():.2f} x {box.height():.2f} um box, {outline_area:,.0f} um2 inside the outline")
    print(f"{args.macro}: {placements} placements, its layout is in the GDS")

    rows = []
    window_sets = {}
    for name, deck_name, global_max, window_max, global_min, window_min, size_key, prefix in LAYERS:
        size = rules[size_key]
        step = args.step if args.step else steps[prefix] * size
        if (size, step) not in window_sets:
            window_sets[(size, step)] = windows(box, size, step)
        kept, dropped = window_sets[(size, step)]
        if not kept:
            raise Fail(f"{name}: no {size:g} um window fits the outline's box")

        derivation = derivations[deck_name]
        members, removed = derivation
        if layout.find_layer(*members[0]) is None:
            raise Fail(f"{name}: the GDS has no {members[0][0]}/{members[0][1]} layer")
        print(f"{name}: " + " + ".join(f"{l}/{d}" for l, d in members)
              + "".join(f" - {l}/{d}" for l, d in removed))
        whole = material(layout, top, derivation, None)
        own = material(layout, top, derivation, sram)
        outside = (whole - outline).area() * dbu * dbu
        if outside > 0:
            print(f"note: {name} has {outside:.2f} um2 outside the outline, not counted")
        whole &= outline
        own &= outline

        rows.append(dict(layer=name, scope="global", window=None,
                         whole=whole.area() * dbu * dbu / outline_area,
                         own=own.area() * dbu * dbu / outline_area,
                         maximum=global_max, minimum=global_min))
        for window in kept:
            frame = outline & db.Region(window.to_itype(dbu))
            area = frame.area() * dbu * dbu
            if area == 0:
                continue
            rows.append(dict(layer=name, scope=label(window), window=window,
                             whole=(whole & frame).area() * dbu * dbu / area,
                             own=(own & frame).area() * dbu * dbu / area,
                             maximum=window_max, minimum=window_min))
    for (size, step), (kept, dropped) in sorted(window_sets.items()):
        print(f"{size:g} um windows at {step:g} um: {len(kept)} measured"
              + (f", {len(dropped)} reaching past the box dropped ("
                 + "; ".join(label(w) for w in dropped) + ")" if dropped else ""))
    if not any(row["window"] for row in rows):
        raise Fail("no window measured")
    return rows, rules


# REPORT
def report(rows, rules, accepted, every_window, minima=False):
    print()
    print("Coverage (%) of the block's shapes, over the outline or over the part of each window inside it")
    print(f"{'layer':<10} {'scope':<22} {'all':>7} {'no SRAM':>8}  {'rule':<9} {'max':>6}  result")
    over, used = [], set()
    for name, *_ in LAYERS:
        layer_rows = [row for row in rows if row["layer"] == name]
        windows_of_layer = [row for row in layer_rows if row["window"]]
        worst = max(windows_of_layer, key=lambda row: row["whole"])
        for row in layer_rows:
            key = maximum = None
            if row["maximum"]:
                maximum = rules[row["maximum"]]
                key = f"{name} {rule_name(row['maximum'], name)} {row['scope']}"
            above = maximum is not None and row["whole"] > maximum
            if not (row["window"] is None or row is worst or above or every_window):
                continue
            if maximum is None:
                result, rule, limit = "no maximum", "", ""
            else:
                rule, limit = rule_name(row["maximum"], name), f"{100 * maximum:6.2f}"
                result = "ok"
                if above:
                    over.append((key, row, maximum))
                    if key in accepted:
                        used.add(key)
                        result = f"accepted: {accepted[key]}"
                    else:
                        result = "OVER"
            scope = row["scope"] if row["window"] is None else "window " + row["scope"]
            print(f"{name:<10} {scope:<22} {100 * row['whole']:7.2f} {100 * row['own']:8.2f}  {rule:<9} {limit:>6}  {result}")

    print()
    print("Minimum side, for the chip's fill (%)")
    print(f"{'layer':<10} {'scope':<22} {'all':>7}  {'rule':<9} {'min':>6}  result")
    under = []
    for name, *_ in LAYERS:
        layer_rows = [row for row in rows if row["layer"] == name]
        lowest = min((row for row in layer_rows if row["window"]), key=lambda row: row["whole"])
        if minima:
            under += [row for row in layer_rows
                      if row["minimum"] and row["whole"] < rules[row["minimum"]]]
        for row in (layer_rows[0], lowest):
            scope = row["scope"] if row["window"] is None else "window " + row["scope"]
            if not row["minimum"]:
                print(f"{name:<10} {scope:<22} {100 * row['whole']:7.2f}  {'':<9} {'':>6}  no minimum")
                continue
            minimum = rules[row["minimum"]]
            result = ("BELOW" if minima else "below") if row["whole"] < minimum else "ok"
            print(f"{name:<10} {scope:<22} {100 * row['whole']:7.2f}  {rule_name(row['minimum'], name):<9} "
                  f"{100 * minimum:6.2f}  {result}")

    if over:
        print()
        print("Above a maximum")
        for key, row, maximum in over:
            sram = row["whole"] - row["own"]
            cause = ("the SRAMs, below the maximum without them" if row["own"] <= maximum
                     else "the block's own cells and wires, above the maximum without the SRAMs")
            print(f"{key}: {100 * row['whole']:.2f}% against {100 * maximum:.2f}%, "
                  f"{100 * row['own']:.2f}% without the SRAMs ({100 * sram:.2f} points from them), so caused by {cause}")

    stale = sorted(set(accepted) - used)
    for key in stale:
        print(f"density: accepted figure is not above its maximum: {key}")
    failed = [key for key, _, _ in over if key not in accepted]
    for key in failed:
        print(f"density: {key} is above its maximum")
    for row in under:
        minimum = rules[row["minimum"]]
        print(f"density: {row['layer']} {rule_name(row['minimum'], row['layer'])} {row['scope']} "
              f"is below its minimum, {100 * row['whole']:.2f}% against {100 * minimum:.2f}%")
    return 1 if failed or stale or under else 0


def main():
    parser = argparse.ArgumentParser(description="Coverage of the block's shapes against the kit's density maxima.")
    parser.add_argument("gds", nargs="?", default=str(DEFAULT_GDS))
    parser.add_argument("--macro", default=SRAM_MASTER, help="SRAM cell whose shapes are also left out")
    parser.add_argument("--accept", action="append", default=[], metavar="KEY=CAUSE",
                        help="accept a figure above its maximum, keyed as in the table")
    parser.add_argument("--step", type=float, help="window step in um instead of the deck's")
    parser.add_argument("--all-windows", action="store_true", help="print every window")
    parser.add_argument("--minima", action="store_true",
                        help="also fail on a global or window figure below the kit's minimum (for a filled GDS)")
    args = parser.parse_args()

    accepted = dict(ACCEPTED)
    for entry in args.accept:
        key, _, cause = entry.partition("=")
        if not cause.strip():
            print(f"density: error: --accept {entry} gives no cause")
            return 2
        accepted[key.strip()] = cause.strip()
    try:
        rows, rules = measure(args)
    except Fail as error:
        print(f"density: error: {error}")
        return 2
    status = report(rows, rules, accepted, args.all_windows, args.minima)
    print(f"density: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
