# Copies the routes of the touched nets from the scratch DEF into the
# connected database, takes out the fill that the new wires reach, fills the
# freed space again on the same layers, and writes the ECO's database.
# Run with openroad -python.
import os
import re
import sys

import odb
from openroad import Design, Tech

connected_odb = os.environ["ECO_CONNECTED_ODB"]
touched_file = os.environ["ECO_TOUCHED"]
routed_def = os.environ["ECO_ROUTED_DEF"]
output_odb = os.environ["ECO_OUTPUT_ODB"]
report_file = os.environ["ECO_REPORT"]
allowed_layers = os.environ.get("ECO_LAYERS", "Metal1 Via1 Metal2 Via2 Metal3").split()

# FILL RULES (SG13G2 Process Layout Rules, section 5.18)
FILL_WIDTH = 1000     # MnFil.a1, minimum filler width
FILL_TO_METAL = 420   # MnFil.c, filler space to drawn metal
GRID = 5


def fail(message):
    print(f"metal_eco_splice: FAIL: {message}")
    sys.exit(1)


routed = set()
unloaded = set()
for line in open(touched_file):
    fields = line.split()
    if fields and fields[0] == "route":
        routed.add(fields[1])
    elif fields and fields[0] == "unloaded":
        unloaded.add(fields[1])
# each stub net's routes join the wires of the net that it stands for
stubs = {}
for line in open(os.path.join(os.path.dirname(routed_def), "stubs.txt")):
    stub, name = line.split()[:2]
    stubs[stub] = name
touched = routed | set(stubs)

# ROUTES
# Each DEF wiring item is a layer, one or more points and an optional via or
# RECT patch. "*" repeats the previous coordinate.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
routes = {}
net = None
in_nets = False
items = []
for line in open(routed_def):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    text = line.strip()
    if text.startswith("- "):
        net = text.split()[1]
        continue
    if net not in touched:
        continue
    match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$", text)
    if not match:
        continue
    layer, rest = match.groups()
    points = []
    x = y = None
    for px, py, ext in POINT.findall(rest.split("RECT")[0]):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y, int(ext) if ext else None))
    tail = POINT.sub("", rest.split("RECT")[0]).split()
    via = tail[0] if tail else None
    rect = None
    if "RECT" in rest:
        rect = tuple(int(v) for v in re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest).groups())
    routes.setdefault(net, []).append((layer, points, via, rect))

tech = Tech()
design = Design(tech)
design.readDb(connected_odb)
block = design.getBlock()
db_tech = block.getTech()

# WIRES
def wire_shapes(wire):
    found = set()
    if wire is None:
        return found
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                point = path_shape.point
                for box in shape.getTechVia().getBoxes():
                    found.add((box.getTechLayer().getName(), point.getX() + box.xMin(), point.getY() + box.yMin(),
                               point.getX() + box.xMax(), point.getY() + box.yMax()))
            else:
                found.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


shapes = {}
lengths = {}
for name in sorted(touched):
    target = block.findNet(stubs.get(name, name))
    if target is None:
        fail(f"net {stubs.get(name, name)} is missing")
    if name not in routes:
        fail(f"net {name} was not routed")
    wire = target.getWire()
    if name in stubs:
        if wire is None:
            fail(f"net {target.getName()} has no wires for its stub")
    elif wire is not None:
        fail(f"net {name} already has wires")
    else:
        wire = odb.dbWire_create(target)
    before = wire_shapes(wire) if name in stubs else set()
    encoder = odb.dbWireEncoder()
    if name in stubs:
        encoder.append(wire)
    else:
        encoder.begin(wire)
    for layer_name, points, via_name, rect in routes[name]:
        layer = db_tech.findLayer(layer_name)
        if layer is None or layer_name not in allowed_layers:
            fail(f"{name} is routed on {layer_name}")
        encoder.newPath(layer, "ROUTED")
        for x, y, ext in points:
            if ext is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, ext, 0)
        if len(points) == 2:
            (x0, y0, _), (x1, y1, _) = points
            lengths[layer_name] = lengths.get(layer_name, 0) + abs(x1 - x0) + abs(y1 - y0)
        if via_name:
            via = db_tech.findVia(via_name)
            if via is None:
                fail(f"{name} uses via {via_name}, which is not a technology via")
            for box in via.getBoxes():
                if box.getTechLayer().getName() not in allowed_layers:
                    fail(f"{name}: via {via_name} reaches {box.getTechLayer().getName()}")
            lengths[via_name.split("_")[0]] = lengths.get(via_name.split("_")[0], 0) + 1
            encoder.addTechVia(via)
        if rect:
            encoder.addRect(*rect)
            x, y, _ = points[-1]
            shapes.setdefault(layer_name, []).append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    encoder.end()
    for layer_name, *box in wire_shapes(wire) - before:
        shapes.setdefault(layer_name, []).append(tuple(box))

# A stub that ends beside its own net's wire leaves a gap below the metal
# spacing inside one net, which the router reported between the two. The gap
# is closed with a patch over the reported box.
patches = 0
drc = open(os.path.join(os.path.dirname(routed_def), "scratch_drc.rpt")).read()
for sources, x0, y0, x1, y1, layer_name in re.findall(
        r"violation type: Metal Spacing\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", drc):
    nets = re.findall(r"net:(\S+)", sources)
    owner = [stubs[n] for n in nets if n in stubs]
    if len(owner) != 1 or owner[0] not in nets:
        fail(f"metal spacing between {sources} is not a stub's own gap")
    box = [round(float(v) * 1000) for v in (x0, y0, x1, y1)]
    centre = ((box[0] + box[2]) // 2 // GRID * GRID, (box[1] + box[3]) // 2 // GRID * GRID)
    wire = block.findNet(owner[0]).getWire()
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(db_tech.findLayer(layer_name), "ROUTED")
    encoder.addPoint(*centre)
    encoder.addRect(box[0] - centre[0], box[1] - centre[1], box[2] - centre[0], box[3] - centre[1])
    encoder.end()
    shapes.setdefault(layer_name, []).append(tuple(box))
    patches += 1
print(f"gap patches: {patches}")

for name in unloaded:
    target = block.findNet(name)
    if target is None or target.getWire() is not None or len(target.getITerms()) != 1:
        fail(f"tie net {name} is not left alone with its tie cell")


# FILL
# A fill rectangle closer than the filler-to-metal space to new metal is
# removed. The part of it that stays clear of the new metal is filled again
# with rectangles of at least the minimum filler width, which keep the old
# rectangle's distance to everything else.
def touches(a, b, gap):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def cut(piece, obstacle):
    x0, y0, x1, y1 = piece
    ox0, oy0, ox1, oy1 = obstacle
    if not (ox0 < x1 and x0 < ox1 and oy0 < y1 and y0 < oy1):
        return [piece]
    parts = [(x0, y0, min(ox0, x1), y1), (max(ox1, x0), y0, x1, y1),
             (max(ox0, x0), y0, min(ox1, x1), min(oy0, y1)), (max(ox0, x0), max(oy1, y0), min(ox1, x1), y1)]
    return [p for p in parts if p[2] > p[0] and p[3] > p[1]]


def snap_inward(piece):
    x0, y0, x1, y1 = piece
    x0 = -(-x0 // GRID) * GRID
    y0 = -(-y0 // GRID) * GRID
    return (x0, y0, x1 // GRID * GRID, y1 // GRID * GRID)


removed = {}
added = {}
for fill in list(block.getFills()):
    layer_name = fill.getTechLayer().getName()
    new_metal = shapes.get(layer_name, [])
    box = fill.getRect()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    near = [s for s in new_metal if touches(rect, s, FILL_TO_METAL)]
    if not near:
        continue
    if layer_name not in allowed_layers:
        fail(f"new metal on {layer_name} reaches fill")
    odb.dbFill_destroy(fill)
    removed[layer_name] = removed.get(layer_name, 0) + 1
    pieces = [rect]
    for obstacle in near:
        halo = (obstacle[0] - FILL_TO_METAL, obstacle[1] - FILL_TO_METAL,
                obstacle[2] + FILL_TO_METAL, obstacle[3] + FILL_TO_METAL)
        pieces = [part for piece in pieces for part in cut(piece, halo)]
    # The cut pieces overlap one another; keep them apart by the filler space.
    kept = []
    for piece in sorted((snap_inward(p) for p in pieces), key=lambda p: -(p[2] - p[0]) * (p[3] - p[1])):
        if piece[2] - piece[0] < FILL_WIDTH or piece[3] - piece[1] < FILL_WIDTH:
            continue
        if any(touches(piece, other, FILL_TO_METAL) for other in kept):
            continue
        kept.append(piece)
    for piece in kept:
        odb.dbFill_create(block, False, 0, db_tech.findLayer(layer_name), *piece)
        added[layer_name] = added.get(layer_name, 0) + 1

with open(report_file, "w") as report:
    for name in sorted(routed):
        report.write(f"routed {name}\n")
    for stub, name in sorted(stubs.items()):
        report.write(f"stub {name} ({stub})\n")
    for name in sorted(unloaded):
        report.write(f"unloaded {name}\n")
    for layer_name in sorted(lengths):
        unit = "um" if layer_name.startswith("Metal") else "cuts"
        value = lengths[layer_name] / 1000 if unit == "um" else lengths[layer_name]
        report.write(f"new {layer_name} {value:g} {unit}\n")
    for layer_name in sorted(set(removed) | set(added)):
        report.write(f"fill {layer_name} removed {removed.get(layer_name, 0)} added {added.get(layer_name, 0)}\n")
print(open(report_file).read())

design.evalTclString(f"write_db {output_odb}")
print("metal_eco_splice: done")
