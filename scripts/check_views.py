#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = "cck_demod"
SUPPLY_LAYER = "TopMetal1"
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
MODE_CASE = {"func": 0, "shift": 1}
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antennanp)\w*$")

DIE = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set points [[$block getDieAreaPolygon] getPoints]
set values {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend values [[$points get $i] getX] [[$points get $i] getY]
}
puts "unit [$block getDbUnitsPerMicron]"
puts "die $values"
"""


READ_BACK = r"""
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster cck_demod]
puts "master [$master getWidth] [$master getHeight] [llength [$master getMTerms]]"
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "OVERLAP"} {
    puts "overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
"""


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"check_views: FAIL {name}: " + "; ".join(problems))
        else:
            print(f"check_views: PASS {name}: {detail}")


def openroad(text, env, what):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(text)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                                capture_output=True, text=True, env={**os.environ, **env}, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_views: FAIL openroad could not read {what}: {error}")
    finally:
        Path(script.name).unlink()
    if result.returncode != 0:
        sys.exit(f"check_views: FAIL openroad could not read {what}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout


def die_polygon(odb):
    output = openroad(DIE, {"CHECK_ODB": str(odb)}, odb)
    found = dict(line.split(" ", 1) for line in output.splitlines() if line.startswith(("unit ", "die ")))
    if set(found) != {"unit", "die"}:
        sys.exit(f"check_views: FAIL no die outline read from {odb}:\n{output[-2000:]}")
    unit = int(found["unit"])
    values = [int(value) for value in found["die"].split()]
    points = list(zip(values[0::2], values[1::2]))
    if points[0] == points[-1]:
        points.pop()
    return unit, points


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) < y < max(y0, y1) and x0 > x:
            crossings += 1
    return crossings % 2 == 1


def cells(xs, ys):
    xs, ys = sorted(set(xs)), sorted(set(ys))
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            yield left, bottom, right, top


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_lef(path, unit):
    macro = {"size": None, "pins": {}, "obs": {}}
    state, pin, layer = "top", None, None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if state == "top":
            if key == "MACRO" and words[1] == DESIGN:
                state = "macro"
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO"):
                raise ValueError(f"line {number}: {raw.strip()}")
        elif state == "macro":
            if key == "SIZE":
                macro["size"] = (round(float(words[1]) * unit), round(float(words[3]) * unit))
            elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ValueError(f"line {number}: origin is not 0 0")
            elif key == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif key == "END" and words[1] == DESIGN:
                state = "done"
            elif key not in ("FOREIGN", "CLASS", "SYMMETRY", "ORIGIN", "SITE"):
                raise ValueError(f"line {number}: {raw.strip()}")
        elif state in ("pin", "port"):
            if key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                state, layer = "port", None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer:
                pin["shapes"].append((layer, tuple(round(float(value) * unit) for value in words[1:5])))
            elif key == "END" and state == "port":
                state = "pin"
            elif key == "END":
                state = "macro"
            elif key not in ("DIRECTION", "SHAPE"):
                raise ValueError(f"line {number}: {raw.strip()}")
        elif state == "obs":
            if key == "LAYER":
                layer = words[1]
                macro["obs"].setdefault(layer, [])
            elif key == "RECT" and layer:
                macro["obs"][layer].append(tuple(round(float(value) * unit) for value in words[1:5]))
            elif key == "END":
                state = "macro"
            else:
                raise ValueError(f"line {number}: {raw.strip()}")
    if state != "done":
        raise ValueError(f"no complete MACRO {DESIGN}")
    return macro


def netlist_ports(path):
    ports, in_module, instances = {}, False, {}
    for raw in path.read_text().splitlines():
        if re.match(rf"^module {DESIGN}\b", raw):
            in_module = True
        elif raw.startswith("endmodule"):
            in_module = False
        elif in_module:
            found = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", raw)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            found = re.match(r"^\s*(\w+)\s+\S+\s*\(", raw)
            if found:
                instances[found.group(1)] = instances.get(found.group(1), 0) + 1
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--unrouted", action="store_true",
                        help="development on an unrouted database: a missing GDS is accepted")
    parser.add_argument("--tech-lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    args = parser.parse_args()
    report = Report()
    views = args.views

    # FILES
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.sdc", f"{DESIGN}_shift.sdc"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in CORNER_CONDITIONS for kind in ("lib", "spef")]
    present = {}
    for name in names:
        path = views / name
        present[name] = path.is_file() and path.stat().st_size > 0
        if not present[name] and name.endswith(".gds") and args.unrouted:
            print(f"check_views: NOTE {name}: missing, accepted for an unrouted database (--unrouted)")
    if not args.odb.is_file():
        sys.exit(f"check_views: FAIL {args.odb} is missing")
    unit, die = die_polygon(args.odb)
    xs, ys = [x for x, _ in die], [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    notch = [cell for cell in cells(xs, ys) if not inside(die, (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)]

    # NETLIST
    ports, instances = {}, {}
    name = f"{DESIGN}.v"
    if present[name]:
        ports, instances = netlist_ports(views / name)
        problems = []
        if not ports:
            problems.append(f"no ports found in module {DESIGN}")
        physical = sorted(master for master in instances if PHYSICAL_ONLY.match(master))
        if physical:
            problems.append(f"physical-only cells in the netlist: {' '.join(physical)}")
        supplies = sorted(port for port in ports if port in ("VDD", "VSS"))
        if supplies:
            problems.append(f"supply ports in the netlist: {' '.join(supplies)}")
        report.line(name, problems, f"{len(ports)} ports, {sum(instances.values())} instances of "
                    f"{len(instances)} masters, no physical-only cell")
    else:
        report.line(name, ["missing or empty"], "")

    # ABSTRACT
    supply_names = set()
    name = f"{DESIGN}.lef"
    if present[name]:
        problems, detail = [], ""
        try:
            macro = read_lef(views / name, unit)
        except (ValueError, IndexError) as error:
            macro = None
            problems.append(f"unparsed: {error}")
        if macro:
            if macro["size"] != (box[2] - box[0], box[3] - box[1]) or box[:2] != (0, 0):
                problems.append(f"SIZE {macro['size']} is not the die's box {box}")
            outline = macro["obs"].get("OVERLAP", [])
            if not outline:
                problems.append("no OVERLAP rectangles")
            else:
                grid_x = xs + [value for rect in outline for value in (rect[0], rect[2])]
                grid_y = ys + [value for rect in outline for value in (rect[1], rect[3])]
                wrong = 0
                for cell in cells(grid_x, grid_y):
                    middle = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
                    cover = sum(1 for rect in outline if overlaps(rect, cell))
                    if cover != (1 if inside(die, *middle) else 0):
                        wrong += 1
                if wrong:
                    problems.append(f"the {len(outline)} OVERLAP rectangles differ from the die outline in {wrong} grid cells")
            in_notch = {}
            for layer, rects in macro["obs"].items():
                if layer == "OVERLAP":
                    continue
                for rect in rects:
                    if any(overlaps(rect, hole) for hole in notch) or not (
                            box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]):
                        in_notch[layer] = in_notch.get(layer, 0) + 1
            for pin_name, pin in macro["pins"].items():
                for layer, rect in pin["shapes"]:
                    if any(overlaps(rect, hole) for hole in notch):
                        in_notch[f"pin {pin_name}"] = in_notch.get(f"pin {pin_name}", 0) + 1
            if in_notch:
                problems.append("shapes in the notch or off the die: " +
                                ", ".join(f"{key} {count}" for key, count in sorted(in_notch.items())))
            supplies = {pin_name: pin for pin_name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
            supply_names = set(supplies)
            uses = {pin["use"] for pin in supplies.values()}
            if uses != {"POWER", "GROUND"}:
                problems.append(f"supply pins {sorted(supplies)} do not give both POWER and GROUND")
            for pin_name, pin in supplies.items():
                layers = {layer for layer, _ in pin["shapes"]}
                if layers != {SUPPLY_LAYER}:
                    problems.append(f"supply pin {pin_name} on {sorted(layers)}, {SUPPLY_LAYER} expected")
            bare = sorted(pin_name for pin_name, pin in macro["pins"].items() if not pin["shapes"])
            if bare:
                problems.append(f"pins without shapes: {' '.join(bare[:10])}")
            # read back as an integrator would, against the platform's technology LEF
            output = openroad(READ_BACK, {"CHECK_TECH_LEF": str(args.tech_lef), "CHECK_LEF": str(views / name)},
                              views / name)
            complaints = [line for line in output.splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
            records = [line.split()[1:] for line in output.splitlines() if line.startswith(("master ", "overlap "))]
            read_outline = sorted(tuple(int(value) for value in record) for record in records[1:])
            if complaints:
                problems.append(f"read back with {len(complaints)} warnings or errors, first: {complaints[0]}")
            if not records or [int(value) for value in records[0][:2]] != list(macro["size"]) or \
                    read_outline != sorted(outline):
                problems.append("read back by openroad, the macro's size or OVERLAP shapes differ from the file's")
            signals = set(macro["pins"]) - supply_names
            if ports and signals != set(ports):
                problems.append(f"pins not in the netlist: {sorted(signals - set(ports))[:10]}, "
                                f"ports not in the LEF: {sorted(set(ports) - signals)[:10]}")
            layers = {}
            for pin_name in signals:
                for layer in {layer for layer, _ in macro["pins"][pin_name]["shapes"]}:
                    layers[layer] = layers.get(layer, 0) + 1
            obstructions = sum(len(rects) for layer, rects in macro["obs"].items() if layer != "OVERLAP")
            detail = (f"SIZE {box[2] / unit:g} x {box[3] / unit:g} um, {len(outline)} OVERLAP rectangles form the die "
                      f"outline and read back clean, {obstructions} obstructions on {len(macro['obs']) - 1} layers and none in the notch, "
                      f"{len(signals)} signal pins ({', '.join(f'{k} {v}' for k, v in sorted(layers.items()))}) "
                      f"equal the netlist's ports, supplies {' '.join(sorted(supplies))} on {SUPPLY_LAYER}")
        report.line(name, problems, detail)
    else:
        report.line(name, ["missing or empty"], "")

    # TIMING MODELS
    for corner, (voltage, temperature) in CORNER_CONDITIONS.items():
        name = f"{DESIGN}_{corner}.lib"
        if not present[name]:
            report.line(name, ["missing or empty"], "")
            continue
        text = (views / name).read_text()
        problems = []
        if not re.search(rf'^library \({DESIGN}_{corner}\)', text, re.M):
            problems.append(f"library is not named {DESIGN}_{corner}")
        if not re.search(rf'^\s*cell \("?{DESIGN}"?\)', text, re.M):
            problems.append(f"no cell {DESIGN}")
        found = re.search(r"nom_voltage\s*:\s*(\S+);", text), re.search(r"nom_temperature\s*:\s*(\S+);", text)
        if not all(found) or (float(found[0].group(1)), float(found[1].group(1))) != (voltage, temperature):
            problems.append(f"not at {voltage} V and {temperature:g} C")
        pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
        extra = pins - set(ports) - supply_names
        missing = set(ports) - pins
        if not ports or extra or missing:
            problems.append(f"pins not in the netlist: {sorted(extra)[:10]}, ports not in the model: {sorted(missing)[:10]}")
        arcs = len(re.findall(r"timing_type : rising_edge;", text))
        checks = len(re.findall(r"timing_type : setup_rising;", text))
        if not arcs or not checks:
            problems.append(f"{arcs} clock-to-output arcs and {checks} setup checks")
        report.line(name, problems, f"{len(pins & set(ports))} pins equal the netlist's ports"
                    f"{' (and ' + ' '.join(sorted(pins & supply_names)) + ' as supplies)' if pins & supply_names else ''}, "
                    f"{voltage} V {temperature:g} C, {arcs} clock-to-output arcs, {checks} setup checks")

    # PARASITICS
    for corner in CORNER_CONDITIONS:
        name = f"{DESIGN}_{corner}.spef"
        if not present[name]:
            report.line(name, ["missing or empty"], "")
            continue
        problems = []
        with open(views / name) as handle:
            head = handle.read(4096)
            nets = head.count("*D_NET") + sum(line.startswith("*D_NET") for line in handle)
        if not head.startswith("*SPEF") or f'*DESIGN "{DESIGN}"' not in head:
            problems.append(f"no SPEF header for {DESIGN}")
        if not nets:
            problems.append("no *D_NET")
        report.line(name, problems, f"{nets} nets")

    # CONSTRAINTS
    for mode, case in MODE_CASE.items():
        name = f"{DESIGN}.sdc" if mode == "func" else f"{DESIGN}_{mode}.sdc"
        if not present[name]:
            report.line(name, ["missing or empty"], "")
            continue
        text = (views / name).read_text()
        problems = []
        clocks = re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)
        if sorted(clock for clock, _ in clocks) != ["clk_core", "pclk"]:
            problems.append(f"clocks {clocks}, clk_core and pclk expected")
        for port in ("scan_en", "test_mode"):
            if not re.search(rf"^set_case_analysis {case} \[get_ports {{{port}}}\]", text, re.M):
                problems.append(f"{port} is not held at {case}")
        budgets = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
        if not budgets:
            problems.append("no port budgets")
        report.line(name, problems, f"mode {mode}, clocks " +
                    ", ".join(f"{clock} {float(period):g} ns" for clock, period in clocks) +
                    f", scan_en and test_mode at {case}, {budgets} port budgets")

    # LAYOUT
    name = f"{DESIGN}.gds"
    if present[name]:
        with open(views / name, "rb") as handle:
            header = handle.read(4)
        report.line(name, [] if header == b"\x00\x06\x00\x02" else ["no GDSII header"],
                    f"{(views / name).stat().st_size} bytes")
    elif not args.unrouted:
        report.line(name, ["missing or empty"], "")

    if report.failed:
        print(f"check_views: FAIL, {report.failed} views")
        return 1
    if args.unrouted:
        print("check_views: PASS for an unrouted development database only (parasitics estimated"
              f"{', no GDS' if not present[f'{DESIGN}.gds'] else ''}), not a hand-off")
    else:
        print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
