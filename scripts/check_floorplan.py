#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
ORIENTATIONS = {"M0": "R0", "M1": "MX", "M2": "R0", "M3": "MX"}
UTILIZATION = (51.0, 53.0)
ROW_HEIGHT = 3.78
MIN_CHANNEL = 60.0
CHAINS = 8
SPARE = re.compile(r"^spare_(\d{2})_(\w+)$")
# each member of a cluster: its cell and its kind for the distance rule
SPARE_CELLS = {
    "flop": ("sg13g2_sdfrbpq_1", "flop"),
    "inv_a": ("sg13g2_inv_1", "inv"),
    "inv_b": ("sg13g2_inv_1", "inv"),
    "nand2": ("sg13g2_nand2_1", "nand2"),
    "nor2": ("sg13g2_nor2_1", "nor2"),
    "a21oi": ("sg13g2_a21oi_1", "a21oi"),
    "mux2": ("sg13g2_mux2_1", "mux2"),
    "xor2": ("sg13g2_xor2_1", "xor2"),
    "buf": ("sg13g2_buf_2", "buf"),
    "tie_flop": ("sg13g2_tielo", "tielo"),
    "tie_gates": ("sg13g2_tielo", "tielo"),
    "tie_logic": ("sg13g2_tielo", "tielo"),
}
SPARE_REACH = 100.0
SPARE_SHARE = 3.0
TIE_LOADS = 8
FLOP_TIED = ("CLK", "D", "SCD", "SCE", "RESET_B")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
# The flow's repair sessions read the platform's Liberty revision as corner
# views over the kit's (flow/signoff_timing.tcl). The timer then warns
# (STA-1111) that these arcs, which the two revisions split differently, keep
# the kit's tables. Any other STA-1111 line fails flow/liberty_arcs.
LIBERTY_ARCS = {"sg13g2_a21o_1 B1", "sg13g2_a21o_2 B1", "sg13g2_mux2_1 S", "sg13g2_mux2_2 S",
                "sg13g2_mux4_1 S0", "sg13g2_mux4_1 S1"}
LIBERTY_ARC = re.compile(r"STA-1111\] cell sg13g2_stdcell_\w+/(sg13g2_\w+ \w+) -> X timing group combinational "
                         r"not found in cell sg13g2_stdcell_\w+/sg13g2_\w+\.$")

# Each line printed here is one record for the checks below, in microns.
DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::unit}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

set die [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$die size]} {incr i} {
  lappend points [um [[$die get $i] getX]] [um [[$die get $i] getY]]
}
puts "die $points"
puts "core [box [$block getCoreArea]]"
set tech [ord::get_db_tech]
puts "layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
foreach row [$block getRows] { puts "row [box [$row getBBox]]" }
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts "inst [$inst getName] [$master getName] [$master isBlock] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]"
  dict set masters [$master getName] "[$master getType] [$master isSequential]"
}
dict for {name kind} $masters { puts "master $name $kind" }
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { puts "pin [$bterm getName] [box $shape]" }
  }
}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  puts "obstruction [[$shape getTechLayer] getName] [box $shape]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] { puts "wire [$net getName] [box $shape]" }
  }
}
# Signal wires: every segment and via as odb draws it, so a segment has its
# width and its end extensions. The path iterator skips RECT patches, so a DEF
# of the database is written for those and to count what the paths gave.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind "via [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]"
      } else {
        set kind "segment [[$shape getTechLayer] getName]"
      }
      puts "shape [$net getName] $kind [box [$shape getBox]]"
    }
  }
}
puts "routed $routed"
if {$routed} {
  write_def $::env(CHECK_DEF)
}

# scan paths: each scan input and what its net and each flop's Q reach
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" && ![string match *dllrq* [$master getName]]} continue
  set in [expr {[$master findMTerm SCD] ne "NULL" ? "SCD" : "D"}]
  set net [[$inst findITerm $in] getNet]
  set q [[$inst findITerm Q] getNet]
  set clock [[$inst findITerm [expr {$in eq "SCD" ? "CLK" : "GATE_N"}]] getNet]
  puts "scan [$inst getName] [$master getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [expr {$q eq "NULL" ? "-" : [$q getName]}] [expr {$clock eq "NULL" ? "-" : [$clock getName]}]"
}
foreach net [$block getNets] {
  foreach bterm [$net getBTerms] { puts "port_net [$bterm getName] [$net getName]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp|buf_|dlygate} $master] || [string match scan_out_gate_* [$inst getName]]} {
      set source [[$inst findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]] getNet]
      if {$source ne "NULL"} { puts "clock_step [$net getName] [$source getName]" }
    }
  }
}

# spare cells: their pins, and each net on them with its drivers and load count
set spare_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  puts "spare [$inst getName] [$inst isDoNotTouch]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts "spare_pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    if {$net ne "NULL"} { dict set spare_nets [$net getName] $net }
  }
}
dict for {name net} $spare_nets {
  set drivers {}
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[[$iterm getInst] getMaster] getName]"
    } else {
      incr loads
    }
  }
  puts "spare_net $name [$net isDoNotTouch] $loads [join $drivers]"
}

if {[info exists ::env(CHECK_LEGAL)]} {
  puts "legal [catch {check_placement -verbose} message] [string map {\n " "} $message]"
  foreach supply {VDD VSS} {
    puts "grid $supply [catch {check_power_grid -net $supply} message] [string map {\n " "} $message]"
  }
}
"""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name}: {detail}")


def def_routes(path):
    """The RECT patches of each signal net in a DEF's NETS section, as records
    of net name and box in microns, and the count of segments and vias of each
    net. Any statement that is not understood stops the check."""
    text = path.read_text()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not unit or not section:
        sys.exit(f"check_floorplan.py: no units or NETS section in {path}")
    scale = float(unit.group(1))
    patches, counts, nets = [], {}, 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"check_floorplan.py: unparsed NETS statement in {path}: {statement[:200]}")
        nets += 1
        name = words[1].replace("\\", "")
        i, last, in_route = 2, None, False
        while i < len(words):
            word = words[i]
            if word == "+":
                in_route = words[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                i += 2 if in_route else 1
                if in_route:
                    i += 1  # layer
                    last = None
                continue
            if word == "NEW":
                i += 2
                last = None
                continue
            if not in_route:
                i += 1
                continue
            if word == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                if len(values) not in (2, 3):
                    sys.exit(f"check_floorplan.py: unparsed point in {path}, net {name}: {values}")
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None:
                    counts[name] = counts.get(name, 0) + 1
                last = (x, y)
                i = close + 1
            elif word == "RECT":
                values = [float(v) for v in words[i + 2:i + 6]]
                if words[i + 1] != "(" or words[i + 6] != ")" or last is None:
                    sys.exit(f"check_floorplan.py: unparsed RECT in {path}, net {name}")
                patches.append([name, (last[0] + values[0]) / scale, (last[1] + values[1]) / scale,
                                (last[0] + values[2]) / scale, (last[1] + values[3]) / scale])
                i += 7
            elif word == "TAPER":
                i += 1
            elif word in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                # nothing here writes them, and their shapes would need reading of their own
                sys.exit(f"check_floorplan.py: {word} in {path}, net {name}, is not read")
            elif re.match(r"^[A-Za-z_]\w*$", word) and last is not None:
                counts[name] = counts.get(name, 0) + 1
                i += 1
            else:
                sys.exit(f"check_floorplan.py: unparsed word {word!r} in {path}, net {name}")
    if nets != int(section.group(1)):
        sys.exit(f"check_floorplan.py: {nets} nets read of {section.group(1)} in {path}")
    return patches, counts


def dump(odb, legal=False):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        script.write_text(DUMP)
        env = {**os.environ, "CHECK_ODB": str(odb), "CHECK_DEF": str(Path(scratch) / "routed.def")}
        if legal:
            env["CHECK_LEGAL"] = "1"
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                                capture_output=True, text=True, env=env, timeout=1800)
        if result.returncode != 0 or "\ndie " not in "\n" + result.stdout or "\nrouted " not in result.stdout:
            sys.exit(f"check_floorplan.py: openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        records = {}
        for line in result.stdout.splitlines():
            word, _, rest = line.partition(" ")
            if word in ("die", "core", "layers", "row", "inst", "master", "pin", "obstruction", "wire", "shape", "scan",
                        "port_net", "clock_step", "legal", "grid", "routed", "spare", "spare_pin", "spare_net"):
                records.setdefault(word, []).append(rest.replace("\\", "").split())
        if int(records["routed"][0][0]):
            patches, counts = def_routes(Path(scratch) / "routed.def")
            shapes = {}
            for r in records.get("shape", []):
                shapes[r[0]] = shapes.get(r[0], 0) + 1
            if shapes != counts:
                differ = sorted(n for n in set(shapes) | set(counts) if shapes.get(n) != counts.get(n))
                sys.exit(f"check_floorplan.py: odb's wire paths and the DEF of {odb} differ in the segments and "
                         f"vias of {len(differ)} nets, first {differ[0]}: {shapes.get(differ[0], 0)} against "
                         f"{counts.get(differ[0], 0)}")
            records.setdefault("wire", []).extend([r[0]] + r[3:7] for r in records.get("shape", []))
            records["wire"].extend(patches)
    return records, result.stdout


def read_used_spares(path):
    """The list of spare pins that a change connects: instance, pin and net on
    each line, separated by tabs, after comment lines that begin with #. A
    line that is not understood stops the check."""
    listed = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"check_floorplan.py: cannot read the list of used spares {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or any(not field or field != field.strip() for field in fields):
            sys.exit(f"check_floorplan.py: {path} line {number} is not 'instance, pin, net' separated by tabs: {line!r}")
        name, pin, net = fields
        match = SPARE.match(name)
        if not match or match.group(2) not in SPARE_CELLS or match.group(2).startswith("tie_"):
            sys.exit(f"check_floorplan.py: {path} line {number}: {name} is not a spare gate or flop")
        if pin in listed.get(name, {}):
            sys.exit(f"check_floorplan.py: {path} line {number}: {name}/{pin} is listed twice")
        listed.setdefault(name, {})[pin] = net
    if not listed:
        sys.exit(f"check_floorplan.py: {path} lists no connection")
    return listed


def area(points):
    total = 0.0
    for i in range(0, len(points), 2):
        x0, y0 = points[i], points[i + 1]
        x1, y1 = points[(i + 2) % len(points)], points[(i + 3) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def settings():
    text = (ROOT / "flow/config.mk").read_text()
    return dict(re.findall(r"^export (\w+) \??= *(.*?)\s*$", text, re.M))


def outline(work):
    text = (Path(work) / "floorplan/geometry.tcl").read_text()
    values = dict(re.findall(r"^set ::floorplan\((die|core)\) \{(.*)\}$", text, re.M))
    return [float(v) for v in values["die"].split()], [float(v) for v in values["core"].split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--work", required=True, help="the flow's WORK_HOME")
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    parser.add_argument("--logs", action="store_true", help="also check the flow's logs and legality")
    parser.add_argument("--floorplan-odb", help="the floorplan's database, for the utilization "
                        "(default: 2_1_floorplan.odb beside --odb)")
    parser.add_argument("--used-spares", help="list of spare pins that a change connects, checked as logic")
    args = parser.parse_args()
    report = Report()
    odb = Path(args.odb)
    listed = read_used_spares(args.used_spares) if args.used_spares else {}

    def spare(name):
        return name.startswith("spare_") and name not in listed

    # OUTLINE
    die_points, core_points = outline(args.work)
    core_area = area(core_points)
    xs, ys = die_points[0::2], die_points[1::2]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    inner = [(x, y) for x, y in zip(xs, ys) if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    notch = (min(xs), min(ys), inner[0][0], inner[0][1]) if len(inner) == 1 else None
    report.item("outline/aspect", abs(width / height - 1.5) < 0.01, f"{width:.2f} x {height:.2f} um")
    report.item("outline/notch", notch is not None and abs(notch[2] - width / 2) < 1.0
                and abs(notch[3] - height / 2) < ROW_HEIGHT and notch[0] == min(xs) and notch[1] == min(ys),
                f"south-west notch {notch}")
    if notch is None:
        print("0 passed, 1 failed")
        return 1

    # UTILIZATION AT FLOORPLAN
    floorplan_odb = Path(args.floorplan_odb) if args.floorplan_odb else odb.parent / "2_1_floorplan.odb"
    records, _ = dump(floorplan_odb)
    used = sum(float(r[-1]) for r in records.get("inst", []) if not r[0].startswith("spare_"))
    spares = [float(r[-1]) for r in records.get("inst", []) if r[0].startswith("spare_")]
    utilization = 100 * used / core_area
    report.item("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                f"{utilization:.2f}% of the L core ({used:,.0f} of {core_area:,.0f} um2) in {floorplan_odb.name}"
                + (f", {len(spares)} spare cells ({sum(spares):,.0f} um2) not counted" if spares else ""))

    records, log = dump(odb, legal=args.logs)
    die = [float(v) for v in records["die"][0]]
    report.item("outline/database", set(zip(die[0::2], die[1::2])) == set(zip(xs, ys)),
                "die polygon as the outline asks")
    core = [float(v) for v in records["core"][0]]

    # NOTCH KEEP-OUT
    insts = records.get("inst", [])
    inside = [r[0] for r in insts if overlaps([float(v) for v in r[5:9]], notch)]
    report.item("notch/instances", not inside, f"{len(inside)} in the notch {inside[:3]}")
    pins = [(r[0], [float(v) for v in r[1:5]]) for r in records.get("pin", [])]
    inside = [name for name, box in pins if overlaps(box, notch)]
    report.item("notch/pins", not inside, f"{len(inside)} in the notch {inside[:3]}")
    inside = [r for r in records.get("row", []) if overlaps([float(v) for v in r], notch)]
    report.item("notch/rows", not inside, f"{len(inside)} in the notch")
    wires = [(r[0], [float(v) for v in r[1:5]]) for r in records.get("wire", [])]
    inside = sorted({name for name, box in wires if overlaps(box, notch)})
    report.item("notch/wires", not inside, f"{len(inside)} nets in the notch {inside[:3]}, "
                f"{len(wires)} wire shapes read at full width, of the supply nets and of "
                f"{records['routed'][0][0]} routed signal nets")
    # Wires to the pins cross the margin, so the die's edge is the bound here.
    outside = sorted({name for name, box in wires
                      if box[0] < min(xs) or box[1] < min(ys) or box[2] > max(xs) or box[3] > max(ys)})
    report.item("outline/wires", not outside, f"{len(outside)} nets beyond the die's edge {outside[:3]}")
    covered = {r[0] for r in records.get("obstruction", [])
               if [float(v) for v in r[1:5]][:2] <= list(notch[:2]) and [float(v) for v in r[3:5]] >= list(notch[2:])}
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
    report.item("notch/blockages", wanted <= covered, f"routing blockage missing on {sorted(wanted - covered)}")

    # SRAM COLUMN
    srams, boxes = {}, {}
    for r in insts:
        if r[1] == SRAM_MASTER:
            match = re.search(r"(?:^|[./])(?:M([0-3])|\w+\[([0-3])\])(?:[./]|$)", r[0])
            slot = "M" + (match.group(1) or match.group(2)) if match else r[0]
            srams[slot] = (r[3], r[4], [float(v) for v in r[5:9]])
    report.item("sram/count", sorted(srams) == sorted(ORIENTATIONS), f"found {sorted(srams)}")
    if sorted(srams) == sorted(ORIENTATIONS):
        wrong = [f"{n} {srams[n][0]}" for n in ORIENTATIONS if srams[n][0] != ORIENTATIONS[n]]
        report.item("sram/orientation", not wrong, f"M0 R0, M1 MX, M2 R0, M3 MX; wrong: {wrong}")
        boxes = {n: srams[n][2] for n in srams}
        order = boxes["M0"][1] > boxes["M1"][1] > boxes["M2"][1] > boxes["M3"][1]
        report.item("sram/order", order, "M0 to M3 from the top")
        flush = all(abs(boxes[n][0] - core[0]) < 0.01 for n in boxes)
        report.item("sram/west_edge", flush, "flush with the west core edge")
        back = boxes["M1"][1] - boxes["M2"][3]
        report.item("sram/back_to_back", 0 <= back < ROW_HEIGHT, f"M1 and M2 {back:.2f} um apart")
        above = boxes["M3"][1] - notch[3]
        report.item("sram/above_notch", 0 <= above < 20.0, f"M3 {above:.2f} um above the notch")
        fit = all(b[0] >= core[0] and b[2] <= core[2] and b[1] >= notch[3] and b[3] <= core[3]
                  for b in boxes.values())
        report.item("sram/fit", fit, "the column lies in the north arm's core")
        channel_a = boxes["M0"][1] - boxes["M1"][3]
        channel_b = boxes["M2"][1] - boxes["M3"][3]
        report.item("sram/channels", min(channel_a, channel_b) >= MIN_CHANNEL,
                    f"A {channel_a:.2f} um, B {channel_b:.2f} um, at least {MIN_CHANNEL:.0f}")
        fixed = [n for n in srams if srams[n][1] not in ("FIRM", "LOCKED", "COVER")]
        report.item("sram/fixed", not fixed, f"not fixed: {fixed}")

    # PIN SIDES
    west, south = min(xs), min(ys)
    east, north = max(xs), max(ys)
    sides = []
    for name, box in pins:
        if name in ("VDD", "VSS"):
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if re.match(r"(chip_|tap_|run_en)", name):
            band = (boxes["M3"][3], boxes["M2"][1]) if "M2" in boxes else (0, 0)
            ok = box[0] == west and band[0] <= y <= band[1]
        elif name.startswith("dec_"):
            ok = box[2] == east
        elif re.match(r"(pclk|presetn|apb_)", name):
            ok = box[3] == north and x >= (west + east) / 2
        elif re.match(r"(test_mode|scan_)", name):
            ok = box[1] == south and x >= notch[2]
        elif name in ("clk_core", "core_rst_n"):
            ok = box[0] == notch[2] and notch[3] - 100.0 <= y <= notch[3]
        else:
            ok = False
        if not ok:
            sides.append(name)
    report.item("pins/sides", not sides, f"{len(sides)} pins off their side {sides[:5]}")

    # ROUTING LAYERS
    config = settings()
    layers = records["layers"][0]
    report.item("layers/settings", config.get("MIN_ROUTING_LAYER") == "Metal2"
                and config.get("MAX_ROUTING_LAYER") == "Metal5",
                f"MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}")
    report.item("layers/database", layers == ["Metal2", "Metal5"], f"signal layers {layers[0]} to {layers[1]}")

    # PLACED UTILIZATION
    # The band above is the outline's, from the floorplan. Here the spares
    # are placed cells too, and shown apart.
    kinds = {r[0]: r[1] for r in records.get("master", [])}
    spare_area = sum(float(r[-1]) for r in insts if spare(r[0]))
    placed = sum(float(r[-1]) for r in insts if not spare(r[0]) and kinds.get(r[1]) in ("CORE", "BLOCK"))
    report.note("utilization/placed", f"cells and SRAMs {100 * placed / core_area:.2f}%, spares "
                f"{100 * spare_area / core_area:.2f}%, together {100 * (placed + spare_area) / core_area:.2f}% "
                f"of the L core in {odb.name}")

    # SCAN
    scan = [r for r in records.get("scan", []) if r[1] != "sg13g2_dllrq_1"]
    flops = [r for r in scan if not spare(r[0])]
    spare_flops = len(scan) - len(flops)
    plain = [r[0] for r in insts if re.match(r"sg13g2_df", r[1])]
    used_flops = [r[0] for r in flops if r[0].startswith("spare_")]
    report.item("scan/replaced", not plain and flops,
                f"{len(flops)} scan flops, {len(plain)} plain flops, {spare_flops} spare flops apart"
                + (f"; listed {', '.join(used_flops)} counted as logic" if used_flops else ""))
    chains = None
    if args.chains:
        chains, problems = trace_chains(records)
        lengths = [len([m for m in chain if m[1] != "sg13g2_dllrq_1"]) for chain in chains]
        if not any(chains):
            report.item("scan/chains", False, "unstitched")
        else:
            report.item("scan/chains", len(chains) == CHAINS and max(lengths) - min(lengths) <= 1
                        and sum(lengths) == len(flops) and not problems,
                        f"lengths {lengths}, {sum(lengths)} of {len(flops)} flops; {'; '.join(problems[:4])}")

    # SPARE CELLS
    check_spares(report, records, chains, listed, routed=int(records["routed"][0][0]) > 0)

    # FLOW
    if args.logs:
        legal = records.get("legal", [["1"]])[0]
        report.item("flow/placement", legal[0] == "0", " ".join(legal[1:])[:200])
        for supply in records.get("grid", []):
            report.item(f"flow/grid/{supply[0]}", supply[1] == "0" and "Unconnected" not in log
                        and not re.search(r"PSM-00(38|39|69)", log), "check_power_grid")
        logs = Path(args.work) / "logs/ihp-sg13g2/cck_demod/base"
        found, arcs, foreign = [], set(), []
        for path in sorted(logs.glob("[123]_*.log")):
            for line in path.read_text(errors="replace").splitlines():
                if "STA-1111" in line:
                    # a Liberty arc, not a constraint: see LIBERTY_ARCS
                    match = LIBERTY_ARC.search(line)
                    if match and match.group(1) in LIBERTY_ARCS:
                        arcs.add(match.group(1))
                    else:
                        foreign.append(f"{path.name}: {line.strip()}")
                elif re.search(r"STA-\d+.*(not found|matched no)", line) or "unconstrained" in line.lower() \
                        or re.search(r"There (is|are) \d+ (unclocked|unconstrained)", line):
                    found.append(f"{path.name}: {line.strip()}")
        report.item("flow/constraints", not found, f"{len(found)} lines {found[:3]}")
        report.item("flow/liberty_arcs", not foreign,
                    f"STA-1111 only on the arcs that flow/signoff_timing.tcl names ({len(arcs)} seen); "
                    f"{len(foreign)} other lines {foreign[:3]}")
        setup = check_setup(odb)
        report.item("flow/check_setup", not setup, f"{setup[:3]}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def centre(record):
    box = [float(v) for v in record[5:9]]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_spares(report, records, chains, listed, routed):
    insts = records.get("inst", [])
    kinds = {r[0]: (r[1], r[2]) for r in records.get("master", [])}
    spares = {r[0]: r for r in insts if r[0].startswith("spare_")}
    used_clusters = sorted({SPARE.match(name).group(1) for name in listed})
    pins = {}
    for name, pin, direction, net in records.get("spare_pin", []):
        pins.setdefault(name, []).append((pin, direction, net))
    nets = {r[0]: (r[1] == "1", int(r[2]), [d.split("/") for d in r[3:]]) for r in records.get("spare_net", [])}
    touch = {r[0]: r[1] == "1" for r in records.get("spare", [])}

    # clusters
    clusters, stray, wrong = {}, [], []
    for name, record in spares.items():
        match = SPARE.match(name)
        if not match or match.group(2) not in SPARE_CELLS:
            stray.append(name)
            continue
        clusters.setdefault(match.group(1), set()).add(match.group(2))
        if record[1] != SPARE_CELLS[match.group(2)][0]:
            wrong.append(f"{name} is {record[1]}")
    incomplete = [f"spare_{index} lacks {' '.join(sorted(set(SPARE_CELLS) - members))}"
                  for index, members in sorted(clusters.items()) if members != set(SPARE_CELLS)]
    numbers = sorted(clusters)
    if not clusters:
        report.item("spares/clusters", False, f"no spare cluster in the database, {len(stray)} stray cells {stray[:4]}")
        return
    report.item("spares/clusters", not (stray or wrong or incomplete),
                f"{len(clusters)} clusters ({numbers[0]} to {numbers[-1]}), {len(spares)} cells; "
                f"{'; '.join((incomplete + wrong + stray)[:4]) or 'each complete'}")

    # distance from every register to a spare of each kind
    registers = [r for r in insts if (not r[0].startswith("spare_") or r[0] in listed)
                 and kinds.get(r[1], ("", "0")) == ("CORE", "1")]

    def reach(free):
        by_kind = {}
        for name, record in spares.items():
            match = SPARE.match(name)
            if match and match.group(2) in SPARE_CELLS and (name not in listed or not free):
                by_kind.setdefault(SPARE_CELLS[match.group(2)][1], []).append(centre(record))
        worst, beyond = {}, {}
        for kind in dict.fromkeys(kind for _, kind in SPARE_CELLS.values()):
            places = by_kind.get(kind, [])
            worst[kind] = (0.0, "")
            for record in registers:
                x, y = centre(record)
                distance = min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf"))
                if distance > worst[kind][0]:
                    worst[kind] = (distance, record[0])
                if distance > SPARE_REACH:
                    beyond.setdefault(record[0], f"{record[0]} {distance:.1f} um from a {kind}")
        return (", ".join(f"{kind} {distance:.1f}" for kind, (distance, _) in worst.items())
                + f" um, at most {SPARE_REACH:.0f}; {len(beyond)} registers beyond, e.g. {list(beyond.values())[:3]}",
                beyond)

    # The rule is the lattice's, so the listed cells still count where they
    # stand. What the next change will find is noted from the free cells.
    # Registers still move after placement, and the ECO round adds a cluster
    # at each one that ends too far (flow/spares.tcl, spare_mend), so the
    # rule is judged on the routed database and only noted before.
    detail, beyond = reach(free=False)
    text = (f"worst per kind over {len(registers)} registers"
            + (" (the clusters as placed, listed cells included)" if listed else "") + f": {detail}")
    if routed:
        report.item("spares/distance", bool(registers) and not beyond, text)
    elif not registers:
        report.item("spares/distance", False, text)
    else:
        report.note("spares/distance", f"before routing, judged on the final database: {text}")
    if listed:
        report.note("spares/distance_free", f"without the listed cells, worst per kind {reach(free=True)[0]}")

    # area against the other standard cells: LEF class CORE, so fill and
    # decap (CORE SPACER) and taps (CORE WELLTAP) stay out
    spare_area = sum(float(r[-1]) for name, r in spares.items() if name not in listed)
    cell_area = sum(float(r[-1]) for r in insts if (not r[0].startswith("spare_") or r[0] in listed)
                    and kinds.get(r[1], ("", ""))[0] == "CORE" and not re.search(r"fill|decap|tap", r[1]))
    share = 100 * spare_area / cell_area if cell_area else float("inf")
    report.item("spares/area", share <= SPARE_SHARE,
                f"{spare_area:,.1f} um2 is {share:.2f}% of the other standard cells ({cell_area:,.1f} um2), "
                f"at most {SPARE_SHARE:.0f}%")

    # the flop: held in reset with its clock low, output open
    def tie_driven(net):
        return net in nets and len(nets[net][2]) == 1 and nets[net][2][0][1] == "sg13g2_tielo"

    faults = []
    for name in sorted(n for n in spares if re.match(r"^spare_\d{2}_flop$", n) and n not in listed):
        connected = {pin: net for pin, _, net in pins.get(name, [])}
        for pin in FLOP_TIED:
            if not tie_driven(connected.get(pin, "-")):
                faults.append(f"{name}/{pin} on {connected.get(pin, '-')}")
        if connected.get("Q", "-") != "-":
            faults.append(f"{name}/Q drives {connected['Q']}")
    report.item("spares/flop", not faults,
                f"{', '.join(FLOP_TIED)} driven by a sg13g2_tielo alone, Q open; {len(faults)} faults {faults[:4]}")

    # every input on a tie cell of the own cluster, every output open
    faults = []
    for name in sorted(spares):
        match = SPARE.match(name)
        if not match or match.group(2).startswith("tie_") or name in listed:
            continue
        for pin, direction, net in pins.get(name, []):
            if direction == "OUTPUT":
                if net != "-":
                    faults.append(f"{name}/{pin} drives {net}")
                continue
            drivers = nets.get(net, (False, 0, []))[2]
            own = len(drivers) == 1 and drivers[0][1] == "sg13g2_tielo" \
                and re.match(rf"^spare_{match.group(1)}_tie_", drivers[0][0])
            if not own:
                faults.append(f"{name}/{pin} on {net} from {['/'.join(d) for d in drivers]}")
    report.item("spares/inputs", not faults,
                f"inputs tied low by the own cluster's tie cells, outputs open; {len(faults)} faults {faults[:4]}"
                + (f"; {len(listed)} listed cells checked as logic below" if listed else ""))

    # listed cells: each signal pin on its listed net, no input tied, every
    # output loaded
    if listed:
        faults, count = [], 0
        for name, wanted in sorted(listed.items()):
            if name not in spares:
                faults.append(f"{name} is not in the database")
                continue
            found = {pin: (direction, net) for pin, direction, net in pins.get(name, [])}
            faults += [f"{name}/{pin} is not listed" for pin in sorted(set(found) - set(wanted))]
            faults += [f"{name} has no signal pin {pin}" for pin in sorted(set(wanted) - set(found))]
            for pin, net in sorted(wanted.items()):
                if pin not in found:
                    continue
                count += 1
                direction, actual = found[pin]
                _, loads, drivers = nets.get(actual, (False, 0, []))
                ties = [driver[0] for driver in drivers if TIE.match(driver[1])]
                if direction != "OUTPUT" and ties:
                    faults.append(f"{name}/{pin} is tied by {ties[0]}, listed on {net}")
                elif actual != net:
                    faults.append(f"{name}/{pin} is on {'no net' if actual == '-' else actual}, listed on {net}")
                elif direction == "OUTPUT" and loads == 0:
                    faults.append(f"{name}/{pin} drives {net}, which has no load")
        report.item("spares/used", not faults,
                    f"{count} listed pins of {len(listed)} cells in cluster {', '.join(used_clusters)} on their "
                    f"listed nets, no input tied, every output loaded; {len(faults)} faults {faults[:4]}")

    ties = {net: value for net, value in nets.items()
            if any(SPARE.match(d[0]) and d[1] == "sg13g2_tielo" for d in value[2])}
    loads = sorted((value[1], net) for net, value in ties.items())
    over = [f"{net} {count}" for count, net in loads if count > TIE_LOADS]
    report.item("spares/tie_fanout", bool(ties) and not over,
                f"{len(ties)} tie nets, {loads[-1][0] if loads else 0} loads at most, limit {TIE_LOADS}; over: {over[:4]}")

    # A tie cell whose inputs all went to the change stays in place without
    # a load. That is accepted in a cluster with listed cells only.
    if listed:
        idle, accepted = [], []
        for name in sorted(spares):
            match = SPARE.match(name)
            if not match or not match.group(2).startswith("tie_"):
                continue
            net = next((net for pin, _, net in pins.get(name, []) if pin == "L_LO"), "-")
            if nets.get(net, (False, 0, []))[1] == 0:
                (accepted if match.group(1) in used_clusters else idle).append(name)
        report.item("spares/idle_ties", not idle,
                    f"tie cells without a load: {len(accepted)} accepted in cluster {', '.join(used_clusters)}, "
                    f"which has listed cells {accepted}; {len(idle)} in other clusters {idle[:4]}")

    # A net that shares its name with an instance makes the written netlist
    # illegal Verilog, which keeps one name space for both.
    clashes = sorted(set(nets) & set(spares))
    report.item("spares/names", not clashes, f"{len(clashes)} spare nets named as an instance {clashes[:4]}")

    # dont_touch: every spare but the flop, and the tie nets
    loose = [name for name in sorted(spares) if not re.match(r"^spare_\d{2}_flop$", name) and not touch.get(name)
             and name not in listed]
    loose += [net for net in sorted(ties) if not ties[net][0]]
    report.item("spares/dont_touch", not loose,
                f"gates, tie cells and tie nets{', listed cells apart' if listed else ''}; "
                f"{len(loose)} without dont_touch {loose[:4]}")

    if chains is not None:
        chained = [f"{r[0]} on chain {k}" for k, chain in enumerate(chains) for r in chain
                   if r[0].startswith("spare_") and r[0] not in listed]
        report.item("spares/scan", not chained, f"{len(chained)} spare cells on a scan chain {chained[:4]}")
        if listed:
            wanted = sorted(name for name in listed if re.match(r"^spare_\d{2}_flop$", name))
            places = {}
            for k, chain in enumerate(chains):
                flops = [r[0] for r in chain if r[1] != "sg13g2_dllrq_1"]
                places.update({name: f"{name} on chain {k} at {i + 1} of {len(flops)}"
                               for i, name in enumerate(flops) if name in listed})
            missing = [name for name in wanted if name not in places]
            report.item("spares/used_scan", not missing,
                        f"listed flops on a chain: {[places[name] for name in wanted if name in places]}; "
                        f"on no chain: {missing}")


def clock_source(net, steps):
    seen = set()
    while net in steps and net not in seen:
        seen.add(net)
        net = steps[net]
    return net


def trace_chains(records):
    """Follows each scan input through buffers, SCD (or a lockup latch's D) and
    Q to its scan output."""
    nets = {r[0]: r[1] for r in records.get("port_net", [])}
    steps = {r[0]: r[1] for r in records.get("clock_step", [])}
    buffered = {}
    for out_net, in_net in steps.items():
        buffered.setdefault(in_net, []).append(out_net)
    by_input = {}
    for r in records.get("scan", []):
        by_input.setdefault(r[2], []).append(r)

    def reach(net):
        found, queue = {net}, [net]
        while queue:
            for following in buffered.get(queue.pop(), []):
                if following not in found:
                    found.add(following)
                    queue.append(following)
        return found

    chains, problems = [], []
    for k in range(CHAINS):
        net, chain = nets.get(f"scan_in[{k}]"), []
        while True:
            reached = reach(net)
            step = [r for n in reached for r in by_input.get(n, [])]
            if not step:
                break
            if len(step) != 1:
                problems.append(f"chain {k} forks after {net}")
                break
            chain.append(step[0])
            net = step[0][3]
            if len(chain) > len(records.get("scan", [])):
                problems.append(f"chain {k} loops")
                break
        if chain and nets.get(f"scan_out[{k}]") not in reach(net):
            problems.append(f"chain {k} does not reach scan_out[{k}]")
        if chain and re.search(r"(^|\.)meta$", chain[-1][3]):
            problems.append(f"chain {k} ends on a synchronizer's first stage")
        for before, after in zip(chain, chain[1:]):
            if clock_source(before[4], steps) != clock_source(after[4], steps) \
                    and "sg13g2_dllrq_1" not in (before[1], after[1]):
                problems.append(f"chain {k} changes clock at {after[0]} without a lockup latch")
        chains.append(chain)
    return chains, problems


def check_setup(odb):
    """Endpoints that the flow's own constraints leave untimed. The reset ports
    have no input delay on purpose (they are bounded by set_max_delay), so
    missing input delays are not asked for."""
    platform = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    script = f"""
read_liberty {platform}/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty {kit}/{SRAM_MASTER}_slow_1p08V_125C.lib
read_db {odb}
read_sdc {odb.with_suffix('.sdc')}
puts "setup [catch {{check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}} message]"
puts $message
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-no_init", "-exit", handle.name],
                            capture_output=True, text=True, timeout=1800)
    Path(handle.name).unlink()
    if "setup 0" not in result.stdout:
        return [f"check_setup did not run: {result.stdout[-300:]} {result.stderr[-300:]}"]
    text = result.stdout[result.stdout.index("setup 0"):]
    return [line.strip() for line in text.splitlines() if re.match(r"\s*Warning", line)]


if __name__ == "__main__":
    sys.exit(main())
