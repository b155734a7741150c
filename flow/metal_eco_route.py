# Routes the nets that the metal-only change touched, in a scratch copy of the
# connected database in which every other net's wires are held as special
# wires, so that the router can neither move them nor use their tracks.
# Run with openroad -python; it writes the scratch DEF whose NETS section
# flow/metal_eco_splice.py copies from.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

connected_def = os.environ["ECO_CONNECTED_DEF"]
touched_file = os.environ["ECO_TOUCHED"]
routed_def = os.environ["ECO_ROUTED_DEF"]
work = os.environ["ECO_WORK"]
threads = int(os.environ.get("ECO_THREADS", "4"))
top_layer = os.environ.get("ECO_TOP_LAYER", "Metal3")


def fail(message):
    print(f"metal_eco_route: FAIL: {message}")
    sys.exit(1)


# Every violation that the router leaves must be a stub's tap on its own
# net's wire, which is one net once the stub joins it.
def check_violations(report_path, stubs_path):
    own = dict(line.split()[:2] for line in open(stubs_path) if line.strip())
    left = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", open(report_path).read())
    for kind, sources, box in left:
        nets = sorted(re.findall(r"net:(\S+)", sources))
        if len(nets) != 2 or not any(own.get(a) == b for a, b in (nets, nets[::-1])):
            fail(f"router violation {kind} between {sources} at {box}")
        if kind not in ("Short", "Metal Spacing") or "on Layer Metal" not in box:
            fail(f"router violation {kind} of a stub on its own net at {box}")
    print(f"router violations: {len(left)}, each a stub's metal on its own net's wire or beside it")


# ECO_CHECK_REPORT checks a router report against its stubs and stops.
if os.environ.get("ECO_CHECK_REPORT"):
    check_violations(os.environ["ECO_CHECK_REPORT"], os.environ["ECO_CHECK_STUBS"])
    sys.exit(0)


# route: a net routed anew; stub: a net that keeps its wires and gains a pin;
# unloaded: a tie net left without loads
routed = set()
stubs = {}
for line in open(touched_file):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "route":
        routed.add(fields[1])
    elif fields[0] == "stub":
        stubs.setdefault(fields[1], []).append((fields[2], fields[3]))
    elif fields[0] != "unloaded":
        fail(f"{touched_file}: {line.strip()}")
if not routed and not stubs:
    fail(f"{touched_file} lists no net")

# PATCHES
# The router's minimum-area patches are RECT items of the DEF, which the
# wire's path shapes do not return.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
patches = {}
in_nets = False
net = None
layer = None
for line in open(connected_def):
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
    match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
    if not match:
        continue
    layer, rest = match.groups()
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if rect:
        x, y = (int(v) for v in POINT.search(rest).groups())
        dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
        patches.setdefault(net, []).append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
print(f"patches: {sum(len(v) for v in patches.values())} on {len(patches)} nets")

# The scratch copy is read from the DEF: from the database, the router
# crashes as it writes back pin access points that the routed block holds.
# The DEF reader refuses soft partial placement blockages, which routing
# does not need, and the fill is mended after the splice.
scratch_def = os.path.join(work, "scratch_input.def")
with open(connected_def) as source, open(scratch_def, "w") as scratch:
    lines = iter(source)
    for line in lines:
        if line.startswith("BLOCKAGES "):
            section = [line]
            for inner in lines:
                section.append(inner)
                if inner.startswith("END BLOCKAGES"):
                    break
            kept = [entry for entry in section[1:-1] if "+ SOFT" not in entry]
            scratch.write(f"BLOCKAGES {len(kept)} ;\n")
            scratch.writelines(kept)
            scratch.write(section[-1])
        elif line.startswith("FILLS "):
            for inner in lines:
                if inner.startswith("END FILLS"):
                    break
        else:
            scratch.write(line)

tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(scratch_def)
block = design.getBlock()
db_tech = block.getTech()

# HELD NETS
# Each net outside the change becomes special, its wires special wires.
start = time.time()
held = 0
boxes = 0
segments = {}
for net in block.getNets():
    name = net.getName()
    if name in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    fail(f"{name} has a block via {shape.getVia().getName()}")
                point = path_shape.point
                odb.dbSBox_create(swire, via, point.getX(), point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
                if name in stubs:
                    segments.setdefault(name, []).append(
                        (shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            boxes += 1
    for layer_name, x1, y1, x2, y2 in patches.get(name, []):
        odb.dbSBox_create(swire, db_tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"held {held} nets as {boxes} special shapes in {time.time() - start:.0f} s")

# The guides of the routed block would send the router to every layer.
for net in block.getNets():
    net.clearGuides()

# The fill is taken out here and mended after the splice.
fills = list(block.getFills())
for fill in fills:
    odb.dbFill_destroy(fill)
print(f"removed {len(fills)} fill shapes from the scratch copy")

# STUBS
# A net that keeps its wires reaches its new pin through a stub net, which
# runs from the new pin to a tap: an I/O pin of the stub net drawn over the
# net's own Metal2 or Metal3 wire nearest to the new pin. The net's wires are
# held like the others', so the stub keeps its distance from them except at
# the tap, where it lands on them.
TAP_LENGTH = 1000


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def gap(box, point):
    x, y = point
    return max(box[1] - x, 0, x - box[3]) + max(box[2] - y, 0, y - box[4])


stub_map = []
for index, (name, gained) in enumerate(sorted(stubs.items())):
    net = block.findNet(name)
    if net is None:
        fail(f"stub net {name} is missing")
    new_pins = []
    for inst_name, pin_name in gained:
        iterm = block.findInst(inst_name).findITerm(pin_name)
        if iterm.getNet() is None or iterm.getNet().getName() != name:
            fail(f"{inst_name}/{pin_name} is not on {name}")
        new_pins.append(iterm)
    here = centre(new_pins[0].getInst())
    candidates = [box for box in segments.get(name, []) if box[0].getName() in ("Metal2", "Metal3")
                  and max(box[3] - box[1], box[4] - box[2]) >= TAP_LENGTH]
    if not candidates:
        fail(f"{name} has no Metal2 or Metal3 wire to tap")
    layer, x0, y0, x1, y1 = min(candidates, key=lambda box: gap(box, here))
    if x1 - x0 >= y1 - y0:
        x = min(max(here[0], x0 + TAP_LENGTH / 2), x1 - TAP_LENGTH / 2)
        tap = (int(x - TAP_LENGTH / 2) // 5 * 5, y0, int(x - TAP_LENGTH / 2) // 5 * 5 + TAP_LENGTH, y1)
    else:
        y = min(max(here[1], y0 + TAP_LENGTH / 2), y1 - TAP_LENGTH / 2)
        tap = (x0, int(y - TAP_LENGTH / 2) // 5 * 5, x1, int(y - TAP_LENGTH / 2) // 5 * 5 + TAP_LENGTH)
    stub = odb.dbNet_create(block, f"eco_stub_{index}")
    stub.setSigType("SIGNAL")
    for iterm in new_pins:
        iterm.disconnect()
        iterm.connect(stub)
    terminal = odb.dbBTerm_create(stub, f"eco_stub_{index}_tap")
    terminal.setSigType("SIGNAL")
    terminal.setIoType("INOUT")
    pin_shape = odb.dbBPin_create(terminal)
    odb.dbBox_create(pin_shape, layer, *tap)
    pin_shape.setPlacementStatus("FIRM")
    stub_map.append((stub.getName(), name, layer.getName(), *(str(v) for v in tap)))
with open(os.path.join(work, "stubs.txt"), "w") as stream:
    for line in stub_map:
        stream.write(" ".join(line) + "\n")
print(f"stubs: {len(stub_map)}")
touched = routed | {line[0] for line in stub_map}

unrouted = [n.getName() for n in block.getNets()
            if not n.isSpecial() and n.getSigType() in ("SIGNAL", "CLOCK") and n.getWire() is None
            and len(n.getITerms()) + len(n.getBTerms()) > 1]
print(f"nets to route: {len(unrouted)}")
if set(unrouted) - touched:
    fail(f"unrouted nets outside the change: {sorted(set(unrouted) - touched)[:5]}")

# ROUTE
def tcl(command):
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message }} else {{ list ok }}")
    if result != "ok":
        fail(f"{command.split()[0]}: {result}")


tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal Metal1-{top_layer}")
tcl(f"global_route -guide_file {work}/scratch.guide -verbose")
# The stubs' taps overlap their own nets' held wires, which the router counts
# as shorts that it cannot mend, so it stops after a set number of passes.
iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "30"))
tcl(f"detailed_route -output_drc {work}/scratch_drc.rpt -droute_end_iter {iterations} -verbose 1")
check_violations(f"{work}/scratch_drc.rpt", f"{work}/stubs.txt")
tcl(f"write_def {routed_def}")
print("metal_eco_route: done")
