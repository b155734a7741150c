#!/usr/bin/env python3
import argparse
import math
import sys
import time
from pathlib import Path

import klayout.db as db

DBU = 0.001
GRID = 5  # manufacturing grid in dbu
OUTLINE = (189, 4)
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
MAX_RECTANGLES = 500_000

# FILL RULES
# Values and sections of the SG13G2 Process Layout Rules, in um or as a
# fraction of the area. Mn stands for Metal2 to Metal5, whose Metal1 twin
# (M1.f, M1.j, M1.k in section 5.16) has the same value.
SOURCE = "SG13G2 Process Layout Rules"
RULES = {
    "MnFil.a1": (1.0, "5.18", "min. Metal(n):filler width"),
    "MnFil.a2": (5.0, "5.18", "max. Metal(n):filler width, both sides of its box"),
    "MnFil.b": (0.42, "5.18", "min. Metal(n):filler space"),
    "MnFil.c": (0.42, "5.18", "min. Metal(n):filler space to Metal(n)"),
    "MnFil.d": (1.0, "5.18", "min. Metal(n):filler space to TRANS"),
    "Mn.f": (0.6, "5.16, 5.17", "min. space to Metal(n) wider than 10 um over a run of 10 um"),
    "MFil.h": (0.25, "5.18", "min. Metal(n) coverage of any 800 x 800 um area"),
    "MFil.k": (0.75, "5.18", "max. Metal(n) coverage of any 800 x 800 um area"),
    "Mn.j": (0.35, "5.16, 5.17", "min. global Metal(n) coverage"),
    "Mn.k": (0.60, "5.16, 5.17", "max. global Metal(n) coverage"),
    "TM1Fil.a": (5.0, "5.23", "min. TopMetal1:filler width"),
    "TM1Fil.a1": (10.0, "5.23", "max. TopMetal1:filler width"),
    "TM1Fil.b": (3.0, "5.23", "min. TopMetal1:filler space"),
    "TM1Fil.c": (3.0, "5.23", "min. TopMetal1:filler space to TopMetal1"),
    "TM1Fil.d": (4.9, "5.23", "min. TopMetal1:filler space to TRANS"),
    "TM1.c": (0.25, "5.22", "min. global TopMetal1 coverage"),
    "TM1.d": (0.70, "5.22", "max. global TopMetal1 coverage"),
}
WINDOW = 800.0
WINDOW_STEP = 25.0

METAL = dict(width_min="MnFil.a1", width_max="MnFil.a2", space="MnFil.b", to_drawn="MnFil.c",
             to_trans="MnFil.d", to_wide="Mn.f", global_min="Mn.j", global_max="Mn.k",
             window_min="MFil.h", window_max="MFil.k", edge=1.0)
TOP = dict(width_min="TM1Fil.a", width_max="TM1Fil.a1", space="TM1Fil.b", to_drawn="TM1Fil.c",
           to_trans="TM1Fil.d", to_wide=None, global_min="TM1.c", global_max="TM1.d",
           window_min=None, window_max=None, edge=3.0)
# The edge margin keeps fill back from the die edge and the notch edges, so
# that the chip's shapes abutting the block stay legal. The SRAMs are black
# boxes to the chip's router, so fill stays off them by the larger of the
# edge margin and the spacing to metal.
LAYERS = {
    "Metal1": dict(METAL, gds=8),
    "Metal2": dict(METAL, gds=10),
    "Metal3": dict(METAL, gds=30),
    "Metal4": dict(METAL, gds=50),
    "Metal5": dict(METAL, gds=67),
    "TopMetal1": dict(TOP, gds=126),
}

# FILL PATTERNS
# Each pass places width x height rectangles (um) in a grid with the given
# gaps, wherever one fits in the area left by the passes before it, and then
# keeps the margin around them free. The first pass sets the coverage of open
# areas by its gaps, and its margin equals its gap so that the later passes
# do not fill those gaps again. The later passes fill the narrow space between
# wires at the minimum spacing, with strips along the routing direction
# (Metal2 and Metal4 upright, Metal3 and Metal5 across). Metal1 fill sits
# between the rails of filler-cell runs, which leave 2.5 um of height.
# The first passes on Metal2 to Metal5 are denser than coverage alone needs,
# to make up what the wider spacing around clock nets and nets with little
# slack (scripts/fill_nets.py) leaves empty.
# width, height, gap across, gap up, margin to later passes (um)
PATTERNS = {
    "Metal1": [
        (5.0, 2.5, 5.0, 0.42, 5.0),
        (2.5, 2.5, 5.0, 0.42, 5.0),
    ],
    "Metal2": [
        (5.0, 5.0, 0.45, 0.45, 0.45),
        (1.0, 5.0, 0.42, 0.42, 0.42),
        (1.0, 2.0, 0.42, 0.42, 0.42),
        (2.0, 1.0, 0.42, 0.42, 0.42),
        (1.0, 1.0, 0.42, 0.42, 0.42),
    ],
    "Metal3": [
        (5.0, 5.0, 0.6, 0.6, 0.6),
        (5.0, 1.0, 0.42, 0.42, 0.42),
        (2.0, 1.0, 0.42, 0.42, 0.42),
        (1.0, 2.0, 0.42, 0.42, 0.42),
        (1.0, 1.0, 0.42, 0.42, 0.42),
    ],
    "Metal4": [
        (5.0, 5.0, 1.6, 1.6, 1.6),
        (1.0, 5.0, 0.42, 0.42, 0.42),
    ],
    "Metal5": [
        (5.0, 5.0, 2.0, 2.0, 2.0),
        (5.0, 1.0, 0.42, 0.42, 0.42),
        (1.0, 1.0, 0.42, 0.42, 0.42),
    ],
    "TopMetal1": [
        (10.0, 10.0, 6.0, 6.0, 6.0),
        (5.0, 5.0, 3.0, 3.0, 3.0),
    ],
}


class Fail(Exception):
    pass


def dbu(value):
    return round(value / DBU)


def rule(name):
    return RULES[name][0]


# KEEP-OUTS
def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise Fail(f"{path}:{line_number}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Fail(f"{path}:{line_number}: '{text}' is not a number")
    return value


def box(fields, path, line_number):
    x0, y0, x1, y1 = (dbu(number(field, path, line_number)) for field in fields)
    if x1 <= x0 or y1 <= y0:
        raise Fail(f"{path}:{line_number}: empty box {' '.join(fields)}")
    return db.Box(x0, y0, x1, y1)


def read_keepouts(path):
    if not path.is_file():
        raise Fail(f"keep-out file {path} is missing or not a file")
    keepouts = dict(die=None, notch=None, srams=[], cells=db.Region(), pins={name: db.Region() for name in LAYERS},
                    nets={name: db.Region() for name in LAYERS})
    counts = dict(sram=0, cell=0, pin=0)
    keeps = 0
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind, values = fields[0], fields[1:]
        if kind == "die":
            if len(values) < 8 or len(values) % 2:
                raise Fail(f"{path}:{line_number}: die needs x y pairs of at least four corners")
            points = [db.Point(dbu(number(x, path, line_number)), dbu(number(y, path, line_number)))
                      for x, y in zip(values[::2], values[1::2])]
            keepouts["die"] = db.Region(db.Polygon(points))
        elif kind == "notch":
            if len(values) != 4:
                raise Fail(f"{path}:{line_number}: notch needs x0 y0 x1 y1")
            keepouts["notch"] = box(values, path, line_number)
        elif kind == "sram":
            if len(values) != 6:
                raise Fail(f"{path}:{line_number}: sram needs instance, master, x0 y0 x1 y1")
            keepouts["srams"].append((values[0], values[1], box(values[2:], path, line_number)))
        elif kind == "cell":
            if len(values) != 5:
                raise Fail(f"{path}:{line_number}: cell needs master, x0 y0 x1 y1")
            keepouts["cells"].insert(box(values[1:], path, line_number))
        elif kind == "pin":
            if len(values) != 6:
                raise Fail(f"{path}:{line_number}: pin needs name, layer, x0 y0 x1 y1")
            if values[1] not in LAYERS:
                raise Fail(f"{path}:{line_number}: unknown layer {values[1]} for pin {values[0]}")
            keepouts["pins"][values[1]].insert(box(values[2:], path, line_number))
        elif kind == "keep":
            if len(values) != 5:
                raise Fail(f"{path}:{line_number}: keep needs layer, x0 y0 x1 y1")
            if values[0] not in LAYERS:
                raise Fail(f"{path}:{line_number}: unknown layer {values[0]} for a keep-out")
            keepouts["nets"][values[0]].insert(box(values[1:], path, line_number))
            keeps += 1
        else:
            raise Fail(f"{path}:{line_number}: unknown record '{kind}'")
        if kind in counts:
            counts[kind] += 1

    if all(value is None for value in (keepouts["die"], keepouts["notch"])) and not any(counts.values()):
        raise Fail(f"keep-out file {path} is empty")
    for kind in ("die", "notch"):
        if keepouts[kind] is None:
            raise Fail(f"{path}: no {kind} record")
    for kind, count in counts.items():
        if count == 0:
            raise Fail(f"{path}: no {kind} record")
    keepouts["cells"].merge()
    for region in keepouts["nets"].values():
        region.merge()
    keepouts["counts"] = counts
    keepouts["keeps"] = keeps
    return keepouts


# LAYOUT
def read_layout(path, keepouts):
    if not path.is_file():
        raise Fail(f"{path} is missing")
    if path.stat().st_size == 0:
        raise Fail(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Fail(f"{path} cannot be read: {error}")
    if abs(layout.dbu - DBU) > 1e-12:
        raise Fail(f"{path}: database unit {layout.dbu} um, expected {DBU}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fail(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]

    # The die outline that the flow streamed must be the L of the keep-outs.
    index = layout.find_layer(*OUTLINE)
    outline = db.Region(top.shapes(index)).merged() if index is not None else db.Region()
    if outline.is_empty():
        raise Fail(f"{path}: top cell {top.name} has no outline on {OUTLINE[0]}/{OUTLINE[1]}")
    die = keepouts["die"].merged()
    if not (outline ^ die).is_empty():
        raise Fail(f"{path}: the outline of {top.name} differs from the die polygon of the keep-outs")
    notch = db.Region(keepouts["notch"])
    if not ((db.Region(die.bbox()) - notch) ^ die).is_empty():
        raise Fail("keep-outs: the die polygon is not its box less the notch")

    # Each SRAM of the keep-outs is placed in the GDS, and its GDS extent joins its box.
    srams = db.Region()
    placed = {}
    for instance in top.each_inst():
        placed.setdefault(instance.cell.name, []).append(instance.bbox())
    for name, master, sram_box in keepouts["srams"]:
        matches = [extent for extent in placed.get(master, []) if extent.overlaps(sram_box)]
        if len(matches) != 1:
            raise Fail(f"{path}: {len(matches)} placements of {master} at the box of {name}, expected one")
        srams.insert(sram_box)
        srams.insert(matches[0])
    masters = {master for _, master, _ in keepouts["srams"]}
    if sum(len(placed.get(master, [])) for master in masters) != len(keepouts["srams"]):
        raise Fail(f"{path}: the GDS places {', '.join(sorted(masters))} more often than the keep-outs list")
    return layout, top, outline, srams.merged()


def shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# FILL
def on_grid(region):
    # The fill runs in steps of the manufacturing grid, and a corner off the
    # grid would be rounded, perhaps outward. Polygons with such a corner are
    # shrunk by one grid step and snapped, which keeps them inside their old
    # outline.
    markers = region.grid_check(GRID, GRID)
    if markers.is_empty():
        return region
    off = region.interacting(markers.polygons(1))
    return (region - off) + off.sized(-GRID).snapped(GRID, GRID)


def place(region, width, height, gap_x, gap_y, halo):
    # KLayout cuts a polygon into pieces and gives each piece its own origin,
    # so the gaps of the grid hold only inside a piece. Each rectangle is
    # therefore placed with a halo of half the fill spacing, into the region
    # widened by that halo, and the halos never overlap. The grid runs in
    # manufacturing-grid steps, so every rectangle lands on the grid.
    values = (width, height, gap_x, gap_y, halo)
    if any(dbu(value) % GRID for value in values):
        raise Fail(f"pattern {width} x {height} with gaps {gap_x}, {gap_y} is off the grid")
    w, h, gx, gy, r = (dbu(value) // GRID for value in values)

    scratch = db.Layout()
    target = scratch.create_cell("target")
    tile = scratch.create_cell("tile")
    tile.shapes(scratch.layer(1, 0)).insert(db.Box(0, 0, w, h))
    footprints = region.sized(r * GRID).transformed(db.ICplxTrans(1.0 / GRID))
    target.fill_region(footprints, tile.cell_index(), db.Box(-r, -r, w + r, h + r),
                       db.Vector(w + gx, 0), db.Vector(0, h + gy), None)
    placed = []
    to_dbu = db.ICplxTrans(float(GRID))
    for instance in target.each_inst():
        for transformation in instance.cell_inst.each_trans():
            placed.append(db.Box(0, 0, w, h).transformed(transformation).transformed(to_dbu))
    return placed


def fill_layer(allowed, passes, spacing):
    region = on_grid(allowed)
    rectangles = []
    counts = []
    for width, height, gap_x, gap_y, margin in passes:
        if margin < spacing:
            raise Fail(f"pattern {width} x {height} keeps {margin} um to later passes, below the {spacing} um spacing")
        placed = place(region, width, height, gap_x, gap_y, spacing / 2)
        region -= db.Region(placed).sized(dbu(margin))
        rectangles += placed
        counts.append(len(placed))
    return rectangles, counts


# SELF-CHECK
def sample(items, limit=3):
    shown = [str(item) for _, item in zip(range(limit), items)]
    return "; ".join(shown) + (" ..." if len(items) > limit else "")


def check_layer(name, rectangles, drawn, wide, trans, inner, keepouts):
    setting = LAYERS[name]
    width_min, width_max = dbu(rule(setting["width_min"])), dbu(rule(setting["width_max"]))
    problems = []

    off_grid = [r for r in rectangles if any(v % GRID for v in (r.left, r.bottom, r.right, r.top))]
    if off_grid:
        problems.append(f"{len(off_grid)} off the {GRID * DBU} um grid: {sample(off_grid)}")
    narrow = [r for r in rectangles if min(r.width(), r.height()) < width_min]
    if narrow:
        problems.append(f"{setting['width_min']}: {len(narrow)} narrower than {rule(setting['width_min'])} um: "
                        f"{sample(narrow)}")
    large = [r for r in rectangles if max(r.width(), r.height()) > width_max]
    if large:
        problems.append(f"{setting['width_max']}: {len(large)} wider than {rule(setting['width_max'])} um: "
                        f"{sample(large)}")

    fill = db.Region(rectangles)
    merged = fill.merged()
    if merged.count() != len(rectangles):
        problems.append(f"{setting['space']}: {len(rectangles) - merged.count()} rectangles overlap or touch another")
    close = merged.space_check(dbu(rule(setting["space"])), False, db.Metrics.Euclidian)
    if not close.is_empty():
        problems.append(f"{setting['space']}: {close.count()} fill pairs closer than {rule(setting['space'])} um: "
                        f"{sample(list(close.each()))}")

    for rule_name, others in ((setting["to_drawn"], drawn), (setting["to_wide"], wide), (setting["to_trans"], trans)):
        if rule_name is None or others.is_empty():
            continue
        overlap = merged & others
        near = others.separation_check(merged, dbu(rule(rule_name)), False, db.Metrics.Euclidian)
        if not overlap.is_empty() or not near.is_empty():
            problems.append(f"{rule_name}: {overlap.count()} overlaps and {near.count()} pairs closer than "
                            f"{rule(rule_name)} um: {sample(list(overlap.each()) + list(near.each()))}")

    outside = merged - inner
    if not outside.is_empty():
        problems.append(f"{outside.count()} pieces outside the L less its edge margin: {sample(list(outside.each()))}")
    for what, area in keepouts:
        inside = merged & area
        if not inside.is_empty():
            problems.append(f"{inside.count()} pieces {what}: {sample(list(inside.each()))}")
    return [f"{name} {problem}" for problem in problems]


# COVERAGE
class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu_value, clip):
        self.areas[(ix, iy)] = value


def tile_areas(material, outline, threads):
    frame = outline.bbox()
    columns = math.ceil(frame.width() * DBU / WINDOW_STEP)
    rows = math.ceil(frame.height() * DBU / WINDOW_STEP)
    processor = db.TilingProcessor()
    processor.input("material", material)
    processor.input("outline", outline)
    processor.dbu = DBU
    processor.tile_size(WINDOW_STEP, WINDOW_STEP)
    processor.tile_origin(frame.left * DBU, frame.bottom * DBU)
    processor.tiles(columns, rows)
    processor.threads = threads
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, (material & outline & _tile).area)")
    processor.execute("fill coverage")
    return receiver.areas


def coverage(material, outline, inside, threads):
    # Windows step from the south-west corner of the die box and lie wholly
    # in it. Each counts the part of the window inside the L.
    covered = tile_areas(material, outline, threads)
    frame = outline.bbox()
    span = int(WINDOW / WINDOW_STEP)
    columns = int(frame.width() * DBU // WINDOW_STEP) - span + 1
    rows = int(frame.height() * DBU // WINDOW_STEP) - span + 1
    ratios = []
    for i in range(columns):
        for j in range(rows):
            keys = [(i + u, j + v) for u in range(span) for v in range(span)]
            area = sum(inside.get(key, 0) for key in keys)
            if area > 0:
                ratios.append((sum(covered.get(key, 0) for key in keys) / area,
                               (frame.left * DBU + i * WINDOW_STEP, frame.bottom * DBU + j * WINDOW_STEP)))
    if not ratios:
        raise Fail("no coverage window fits the die box")
    return sum(covered.values()) / outline.area(), min(ratios), max(ratios)


def limit(name):
    return f"{100 * rule(name):.0f}" if name else "-"


def read_planted(path):
    if not path.is_file():
        raise Fail(f"{path} is missing")
    planted = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 5:
            raise Fail(f"{path}:{line_number}: expected layer x0 y0 x1 y1")
        if fields[0] not in LAYERS:
            raise Fail(f"{path}:{line_number}: unknown layer {fields[0]}")
        try:
            x0, y0, x1, y1 = map(int, fields[1:])
        except ValueError:
            raise Fail(f"{path}:{line_number}: coordinates must be whole dbu")
        planted.setdefault(fields[0], []).append(db.Box(x0, y0, x1, y1))
    if not planted:
        raise Fail(f"{path} plants no rectangle")
    return planted


def main():
    parser = argparse.ArgumentParser(description="Metal fill of the routed block, with a check of every rectangle.")
    parser.add_argument("gds", nargs="?", help="merged GDS of the routed block, without fill")
    parser.add_argument("keepouts", nargs="?", help="keep-out file written by flow/fill.tcl")
    parser.add_argument("output", nargs="?", help="fill rectangles, one 'layer x0 y0 x1 y1' in dbu a line")
    parser.add_argument("--plant", metavar="FILE",
                        help="rectangles in the output's format added before the check, to see it fail")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rules", action="store_true", help="print the rule table and the fill patterns, then stop")
    args = parser.parse_args()

    if args.rules:
        print(f"{'rule':<10} {'value':>6}  {'section':<10} {SOURCE}")
        for name, (value, section, meaning) in RULES.items():
            print(f"{name:<10} {value:>6g}  {section:<10} {meaning}")
        print()
        print(f"{'layer':<10} {'pass':>4} {'width':>6} {'height':>6} {'gap x':>6} {'gap y':>6} {'margin':>6}")
        for name, passes in PATTERNS.items():
            for number, entry in enumerate(passes, 1):
                print(f"{name:<10} {number:>4} " + " ".join(f"{value:>6g}" for value in entry))
        return 0
    if not (args.gds and args.keepouts and args.output):
        parser.error("the GDS, the keep-out file and the output file are required")

    start = time.monotonic()
    output = Path(args.output)
    output.unlink(missing_ok=True)
    try:
        keepouts = read_keepouts(Path(args.keepouts))
        layout, top, outline, srams = read_layout(Path(args.gds), keepouts)
        counts = keepouts["counts"]
        print(f"fill: {args.gds}, top cell {top.name}, {outline.area() * DBU * DBU:,.0f} um2 inside the L")
        print(f"fill: {counts['sram']} SRAMs, {counts['cell']} logic cells, {counts['pin']} pin cut-outs, "
              f"{keepouts['keeps']} net keep-outs")
        planted = read_planted(Path(args.plant)) if args.plant else {}
        trans = shapes(layout, top, *TRANS).merged()
        if not trans.is_empty():
            print(f"fill: {trans.count()} TRANS shapes, kept clear")

        results = {}
        problems = []
        for name, setting in LAYERS.items():
            begin = time.monotonic()
            layer = setting["gds"]
            drawn = (shapes(layout, top, layer, 0) + shapes(layout, top, layer, 2)).merged()
            nofill = shapes(layout, top, layer, NOFILL)
            if not shapes(layout, top, layer, FILLER).is_empty():
                raise Fail(f"{args.gds} already holds {name} fill on {layer}/{FILLER}")
            wide = drawn.sized(-dbu(5.0)).sized(dbu(5.0)) if setting["to_wide"] else db.Region()

            to_drawn = dbu(rule(setting["to_drawn"]))
            sram_margin = dbu(max(setting["edge"], rule(setting["to_drawn"])))
            inner = outline.sized(-dbu(setting["edge"]))
            keepout_areas = [
                ("on an SRAM or its margin", srams.sized(sram_margin)),
                ("in a pin cut-out", keepouts["pins"][name].sized(to_drawn)),
                ("in a nofill area", nofill),
            ]
            if name == "Metal1":
                keepout_areas.append(("in a logic cell", keepouts["cells"]))
            # The placement below grows the free area by half the fill spacing, which
            # would close a keep-out narrower than the spacing, so each is grown as much.
            if not keepouts["nets"][name].is_empty():
                near = keepouts["nets"][name].sized(dbu(rule(setting["space"]) / 2))
                keepout_areas.append(("near a clock net or a net with little slack", near))
            region = inner.dup()
            for _, area in keepout_areas:
                region -= area
            region -= drawn.sized(to_drawn)
            if not wide.is_empty():
                region -= wide.sized(dbu(rule(setting["to_wide"])))
            if not trans.is_empty():
                region -= trans.sized(dbu(rule(setting["to_trans"])))
            rectangles, pass_counts = fill_layer(region.merged(), PATTERNS[name], rule(setting["space"]))
            rectangles += planted.get(name, [])
            problems += check_layer(name, rectangles, drawn, wide, trans, inner, keepout_areas)

            results[name] = dict(rectangles=rectangles, seconds=time.monotonic() - begin)
            wide_note = f", {wide.count()} drawn shapes wider than 10 um" if setting["to_wide"] else ""
            print(f"fill: {name} {len(rectangles)} rectangles ({' + '.join(map(str, pass_counts))} by pass)"
                  f"{wide_note}, {results[name]['seconds']:.0f} s", flush=True)

        total = sum(len(result["rectangles"]) for result in results.values())
        if total > MAX_RECTANGLES:
            problems.append(f"{total} rectangles, more than the {MAX_RECTANGLES} the database should carry")
        if problems:
            for problem in problems:
                print(f"fill: error: {problem}")
            print(f"fill: FAIL, {len(problems)} rule problems, no output written")
            return 1

        # COVERAGE REPORT
        inside = tile_areas(outline, outline, args.threads)
        print()
        print(f"Coverage (%) over the L, drawn plus fill less slits; windows of {WINDOW:g} um at {WINDOW_STEP:g} um")
        print(f"{'layer':<10} {'count':>7} {'fill um2':>10} {'before':>7} {'after':>7} {'min':>4} {'max':>4}"
              f"  {'lowest window':>22}  {'highest window':>22} {'min':>4} {'max':>4}")
        for name, result in results.items():
            setting = LAYERS[name]
            rectangles = db.Region(result["rectangles"])
            drawn = shapes(layout, top, setting["gds"], 0)
            slits = shapes(layout, top, setting["gds"], SLIT)
            material = drawn + rectangles
            if not slits.is_empty():
                drawn -= slits
                material -= slits
            before, _, _ = coverage(drawn, outline, inside, args.threads)
            after, low, high = coverage(material, outline, inside, args.threads)
            print(f"{name:<10} {len(result['rectangles']):>7} {rectangles.area() * DBU * DBU:>10,.0f} "
                  f"{100 * before:>7.2f} {100 * after:>7.2f} "
                  f"{limit(setting['global_min']):>4} {limit(setting['global_max']):>4}  "
                  f"{100 * low[0]:6.2f} at {low[1][0]:6.1f},{low[1][1]:6.1f}  "
                  f"{100 * high[0]:6.2f} at {high[1][0]:6.1f},{high[1][1]:6.1f} "
                  f"{limit(setting['window_min']):>4} {limit(setting['window_max']):>4}")

        if planted:
            print("fill: the planted rectangles broke no rule, no output written")
            return 0
        with open(output.with_suffix(".partial"), "w") as stream:
            for name, result in results.items():
                for r in result["rectangles"]:
                    stream.write(f"{name} {r.left} {r.bottom} {r.right} {r.top}\n")
        output.with_suffix(".partial").rename(output)
    except Fail as error:
        print(f"fill: error: {error}")
        return 2
    print(f"fill: {total} rectangles in {output}, {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
