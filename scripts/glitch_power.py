#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import idle_power  # noqa: E402
from idle_power import CheckError, run  # noqa: E402

WORK = Path("build/checks/glitch")
PERIOD_PS = 6993
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


def cell_class(cell):
    if cell.startswith("RM_"):
        return "macro"
    if "lgcp" in cell:
        return "clock gate"
    if "dfr" in cell or cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dly"):
        return "sequential"
    if "tie" in cell:
        return "tie"
    return "combinational"


# NETLIST
def parse_netlist(text):
    """Instances of the flat netlist as (cell, name, {pin: [net, ...]}), and the ports with their widths."""
    body = text[text.index(");", text.index("module cck_demod")) + 2:text.index("endmodule")]
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+);", body, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 0)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [part.strip() for part in net[1:-1].split(",")]
            elif net:
                pins[pin] = [net]
        instances.append((cell, name.strip().lstrip("\\"), pins))
    if not instances:
        raise CheckError("no instance found in the netlist")
    return ports, instances


def plain_name(name):
    """The netlist's text for a name: an escaped identifier keeps its backslash and trailing space."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def rename_escaped(text):
    """Icarus cannot find escaped names that hold a dot through SDF, so every escaped identifier gets a plain one."""
    names = {}

    def replace(match):
        original = match.group(1)
        if original not in names:
            names[original] = f"escaped_{len(names)}"
        return names[original] + " "

    renamed = re.sub(r"\\(\S+)\s", replace, text)
    return renamed, names


# DELAYS
def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(path):
    """Instance and pin of an SDF INTERCONNECT end, at the last unescaped divider."""
    index = max(position for position in range(len(path)) if path[position] == "." and path[position - 1] != "\\") \
        if re.search(r"(?<!\\)\.", path) else -1
    if index < 0:
        return "", sdf_name(path)
    return sdf_name(path[:index]), sdf_name(path[index + 1:])


def typical(triple):
    values = triple.strip("()").split(":")
    if len(values) != 3 or not values[1]:
        return None
    return float(values[1])


def clean_sdf(source, target, names):
    """Typical IOPATH delays only, with each load pin's wire delay added to the paths out of that pin, because
    Icarus does not place SDF INTERCONNECT delays on this netlist. Timing checks are dropped."""
    text = source.read_text()
    wires = {}
    for start, end, rise, fall in re.findall(r"\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)", text):
        delays = [value for value in (typical(rise), typical(fall)) if value is not None]
        if delays:
            wires[split_pin(end)] = sum(delays) / len(delays)
    cells = []
    for block in re.split(r"\n \(CELL\n", text)[1:]:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
        instance = re.search(r"\(INSTANCE((?:[^()\\]|\\.)*)\)", block).group(1).strip()
        if not instance:
            continue
        instance = sdf_name(instance)
        paths = {}
        for source_pin, output_pin, rise, fall in re.findall(
                r"\(IOPATH (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)", block):
            rise_value, fall_value = typical(rise), typical(fall)
            if rise_value is None or fall_value is None:
                continue
            wire = wires.get((instance, source_pin), 0.0)
            # Icarus takes no bit select here; a bus path gets its slowest bit.
            key = (re.sub(r"\[\d+\]$", "", source_pin), re.sub(r"\[\d+\]$", "", output_pin))
            old = paths.get(key, (0.0, 0.0))
            paths[key] = (max(old[0], rise_value + wire), max(old[1], fall_value + wire))
        if paths:
            cells.append((celltype, names.get(instance, instance), paths))
    with open(target, "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "cck_demod")\n (DIVIDER .)\n (TIMESCALE 1ns)\n')
        for celltype, instance, paths in cells:
            out.write(f' (CELL\n  (CELLTYPE "{celltype}")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n')
            for (source_pin, output_pin), (rise, fall) in paths.items():
                out.write(f"    (IOPATH {source_pin} {output_pin} ({rise:.4f}) ({fall:.4f}))\n")
            out.write("   )\n  )\n )\n")
        out.write(")\n")
    return len(cells), len(wires)


# ACTIVITY
def read_vcd(path, start_ps, end_ps):
    """Time high, time unknown and 0-1 toggles of every bit in the window, keyed by the netlist's name."""
    codes = {}
    state = {}
    now = start_ps
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
            match = re.match(r"\$var \w+ (\d+) (\S+) (\S+)(?: \[(\d+):(\d+)\])? \$end", line.strip())
            if match:
                width, code, name = int(match.group(1)), match.group(2), match.group(3)
                if width == 1:
                    bits = [name if not match.group(4) else f"{name}[{match.group(4)}]"]
                else:
                    msb = int(match.group(4))
                    bits = [f"{name}[{msb - index}]" for index in range(width)]
                codes.setdefault(code, []).extend([bits])
        for bits_list in codes.values():
            for bits in bits_list:
                for bit in bits:
                    state[bit] = ["x", start_ps, 0, 0, 0, None]   # value, since, high, unknown, toggles, last known

        def change(bit, value):
            entry = state[bit]
            span = now - entry[1]
            if entry[0] == "1":
                entry[2] += span
            elif entry[0] not in "01":
                entry[3] += span
            if value in "01":
                if entry[5] is not None and entry[5] != value and now > start_ps:
                    entry[4] += 1
                entry[5] = value
            entry[0] = value
            entry[1] = now

        for line in vcd:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                now = min(int(line[1:]), end_ps)
            elif head in "01xzXZ":
                for bits in codes.get(line[1:].strip(), []):
                    change(bits[0], head.lower())
            elif head == "b":
                value, code = line[1:].split()
                for bits in codes.get(code, []):
                    value = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
                    for bit, digit in zip(bits, value[-len(bits):]):
                        change(bit, digit.lower())
    now = end_ps
    for bit, entry in state.items():
        change(bit, entry[0])
    return {bit: (entry[2], entry[3], entry[4]) for bit, entry in state.items()}


def saif_escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, activity, instances, ports, names, window):
    """A SAIF file in the layout that the power check reads: the dut's ports, then every instance with its pins."""
    inverse = {value: key for key, value in names.items()}

    def lookup(net):
        sim = names.get(net.lstrip("\\").strip(), net) if net.startswith("\\") else net
        return activity.get(sim)

    def entry(pin, record):
        high, unknown, toggles = record
        low = window - high - unknown
        return f"      ({pin} (T0 {low}) (T1 {high}) (TZ 0) (TX {unknown}) (TB 0) (TC {toggles}))\n"

    missing = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "glitch_power")\n'
                  f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {window})\n")
        out.write(" (INSTANCE power_top\n  (INSTANCE bench\n   (INSTANCE dut\n    (NET\n")
        for name, (direction, width) in sorted(ports.items()):
            bits = [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]
            for bit in bits:
                record = activity.get(bit)
                if record is None:
                    missing += 1
                    continue
                out.write(entry(saif_escape(bit), record))
        out.write("    )\n")
        for cell, name, pins in instances:
            lines = []
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    record = lookup(net)
                    if record is None:
                        missing += 1
                        continue
                    label = pin if len(nets) == 1 else f"{pin}\\[{len(nets) - 1 - index}\\]"
                    lines.append(entry(label, record))
            if lines:
                out.write(f"    (INSTANCE {inverse.get(name, name)}\n     (NET\n{''.join(lines)}     )\n    )\n")
        out.write("   )\n  )\n )\n)\n")
    return missing


def saif_pin_toggles(path, instances):
    """Toggles on the output pins of each instance class, read back from a SAIF file."""
    classes = {name: cell_class(cell) for cell, name, pins in instances}
    totals = {}
    current = None
    pattern = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                current = stripped[len("(INSTANCE "):]
                continue
            match = pattern.match(line)
            if not match or current not in classes:
                continue
            pin = match.group(1).split("\\")[0]
            if pin in OUTPUT_PINS or pin == "A_DOUT":
                label = classes[current]
                totals[label] = totals.get(label, 0) + int(match.group(2))
    return totals


# POWER
def group_power(log):
    """Internal, switching and total power of each group in an OpenSTA power report."""
    text = Path(log).read_text()
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {group} row in {log}")
        rows[group] = tuple(float(value) for value in match.groups())
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a routed netlist in place of sign-off's")
    parser.add_argument("--spef", help="its parasitics at the typical corner")
    parser.add_argument("--window", choices=("busy", "idle"), default="busy",
                        help="busy: --cycles cycles from --after cycles into the busy window; idle: the whole idle window")
    parser.add_argument("--cycles", type=int, default=312, help="clk_core cycles in a busy window")
    parser.add_argument("--after", type=int, default=208, help="cycles from busy_start_ns to a busy window")
    parser.add_argument("--work", default=str(WORK), help="folder for the runs")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--no-sdf", action="store_true", help="replay without delays, to test the comparison")
    args = parser.parse_args()

    if not Path("design.json").exists():
        raise CheckError("design.json not found; run from the project's root")
    for tool in ("verilator", "yosys", "sta", "iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"

    if args.netlist:
        source, spef = Path(args.netlist), args.spef
    else:
        source = idle_power.SIGNOFF / "layout" / "final.v"
        found = sorted((idle_power.SIGNOFF / "parasitics").glob("typ*.spef"))
        spef = str(found[0]) if found else None
    if not source.exists():
        raise CheckError(f"netlist {source} is missing")
    if not spef or not Path(spef).exists():
        raise CheckError(f"typical parasitics {spef} are missing")
    # The simulation model is built once in work; each window's runs go to a
    # folder of their own.
    work = Path(args.work) / source.stem
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    if not netlist.exists() or netlist.read_bytes() != source.read_bytes():
        shutil.copyfile(source, netlist)
    out = work / args.window
    out.mkdir(exist_ok=True)
    print(f"glitch_power: netlist {source}, parasitics {spef}, {args.window} window")

    # zero-delay run and its stimulus
    binary = idle_power.build(netlist, work, args.threads)
    stimulus, expected = work / "stimulus.txt", work / "expected.txt"
    text = run([str(binary), "+test=workload", f"+stimulus_file={stimulus}", f"+expected_file={expected}"],
               work / "workload.log", timeout=1800)
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"the workload does not pass on this netlist (log: {work / 'workload.log'})")
    figures = idle_power.figures_of(text)
    for name in ("busy_start_ns", "idle_start_ns", "idle_end_ns"):
        if name not in figures:
            raise CheckError(f"the workload printed no FIGURE {name}")

    # window
    rises = []
    previous = "0"
    with open(stimulus) as lines:
        for line in lines:
            at, value = line.split()
            clock = format(int(value, 16), "096b")[0]
            if clock == "1" and previous == "0":
                rises.append(int(at))
            previous = clock
    if args.window == "busy":
        first = next(index for index, at in enumerate(rises)
                     if at >= figures["busy_start_ns"] * 1000 + args.after * PERIOD_PS)
        cycles = args.cycles
        where = f"from cycle {args.after} after busy_start_ns {figures['busy_start_ns']}"
    else:
        # the rising edges inside the testbench's idle window
        first = next(index for index, at in enumerate(rises) if at - 500 >= figures["idle_start_ns"] * 1000)
        last = max(index for index, at in enumerate(rises) if at - 500 <= figures["idle_end_ns"] * 1000)
        cycles = last - first
        where = f"inside the idle window {figures['idle_start_ns']} to {figures['idle_end_ns']} ns"
        if cycles < 100:
            raise CheckError(f"the idle window holds only {cycles} clk_core cycles")
    if first + cycles >= len(rises):
        raise CheckError("the workload ends before the window does")
    start_ps, end_ps = rises[first] - 500, rises[first + cycles] - 500
    window = end_ps - start_ps
    print(f"glitch_power: window {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns, {cycles} clk_core cycles, {where}")

    zero_raw = out / "zero.saif"
    zero_raw.unlink(missing_ok=True)
    log_text = run([str(binary), "+test=workload", f"+saif_from_ns={start_ps / 1000}", f"+saif_to_ns={end_ps / 1000}",
                    f"+saif_file={zero_raw}"], out / "zero.log", timeout=1800)
    if "POWER WINDOW END" not in log_text or not zero_raw.exists():
        raise CheckError(f"the zero-delay run ended before its window did (log: {out / 'zero.log'})")
    zero_saif, _, _ = idle_power.read_saif(zero_raw, start_ps / 1000, end_ps / 1000)

    window_files = {}
    for path in (stimulus, expected):
        kept = [line for line in path.read_text().splitlines() if int(line.split()[0]) <= end_ps + PERIOD_PS]
        window_files[path] = out / path.with_suffix(".window.txt").name
        window_files[path].write_text("\n".join(kept) + "\n")

    # delays
    liberty = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{idle_power.CORNER}.lib",
               kit / "sg13g2_sram" / "lib" / f"{idle_power.SRAM}_{idle_power.CORNER}.lib"]
    sdf = out / "typ.sdf"
    sta_text = run(["sta", "-no_init", "-exit", "-threads", str(args.threads), "tests/power/write_sdf.tcl"],
                   out / "sdf.log", env=dict(os.environ, GLITCH_NETLIST=str(netlist), GLITCH_SDC="flow/cck_demod.sdc",
                                             GLITCH_LIBERTY=" ".join(str(path) for path in liberty),
                                             GLITCH_SPEF=spef, GLITCH_SDF=str(sdf)))
    if "GLITCH SDF WRITTEN" not in sta_text or re.search(r"^(Error|GLITCH ERROR)", sta_text, re.M):
        raise CheckError(f"sta did not write the SDF (log: {out / 'sdf.log'})")
    unannotated = re.search(r"Found (\d+) unannotated drivers", sta_text)
    print(f"glitch_power: SDF from OpenSTA, {unannotated.group(1) if unannotated else 'no'} drivers without parasitics")

    netlist_text = netlist.read_text()
    ports, instances = parse_netlist(netlist_text)
    replay_netlist_text, names = rename_escaped(netlist_text)
    replay_netlist = out / "replay_netlist.v"
    replay_netlist.write_text(replay_netlist_text)
    replay_sdf = out / "replay.sdf"
    cell_count, wire_count = clean_sdf(sdf, replay_sdf, names)
    print(f"glitch_power: {len(instances)} instances, {cell_count} with delays, {wire_count} wire delays folded "
          f"into the paths of their load pins")

    # delayed replay
    # The kit's models give 10 ps steps; this scratch copy gives 1 ps.
    models = out / "sg13g2_stdcell_1ps.v"
    models.write_text((kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
                      .replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    replay = out / "replay.vvp"
    run(["iverilog", "-g2012", "-gspecify", "-o", str(replay), "tests/power/glitch_replay.v", str(replay_netlist),
         str(models), str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
         str(kit / "sg13g2_sram" / "verilog" / f"{idle_power.SRAM}.v"),
         str(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")],
        out / "iverilog.log")
    vcd = out / "delayed.vcd"
    vcd.unlink(missing_ok=True)
    plusargs = [f"+stimulus_file={window_files[stimulus]}",
                f"+expected_file={window_files[expected]}", f"+vcd_file={vcd}",
                f"+from_ps={start_ps}", f"+to_ps={end_ps}", "+check_from_ps=1000000"]
    if not args.no_sdf:
        plusargs.append(f"+sdf_file={replay_sdf}")
    print("glitch_power: replaying the workload on the netlist in Icarus")
    replay_text = run(["vvp", "-n", str(replay)] + plusargs, out / "replay.log", timeout=14400)
    sdf_errors = len(re.findall(r"^SDF ERROR", replay_text, re.M))
    if sdf_errors:
        raise CheckError(f"{sdf_errors} SDF errors in the replay (log: {out / 'replay.log'})")
    outputs = re.search(r"^GLITCH OUTPUTS (\d+) samples, (\d+) mismatches", replay_text, re.M)
    if "GLITCH FAIL" in replay_text or not outputs or "GLITCH WINDOW END" not in replay_text:
        raise CheckError(f"the replay did not reach the end of its window (log: {out / 'replay.log'})")
    core = re.search(r"^GLITCH CORE OUTPUTS (\d+) mismatches", replay_text, re.M)
    if not core:
        raise CheckError(f"the replay printed no core output count (log: {out / 'replay.log'})")
    print(f"glitch_power: replay outputs: {outputs.group(1)} samples, {outputs.group(2)} differ from the zero-delay run, "
          f"{core.group(1)} of them in tap_ready, dec_valid or dec_data")
    if int(outputs.group(1)) == 0:
        raise CheckError(f"the replay compared no output (log: {out / 'replay.log'})")
    # Over the whole workload the replay can leave the zero-delay run (see
    # below). The idle window's figures are then still printed, as an
    # estimate, but the check fails.
    diverged = int(core.group(1)) > 0
    if diverged and args.window == "busy":
        raise CheckError(f"the replay does not follow the zero-delay run (log: {out / 'replay.log'})")
    # The replay drives the recorded inputs open loop. Over the whole workload
    # the APB handshake can resolve its clock crossing one pclk cycle apart
    # from the zero-delay run, which then shifts every later APB response;
    # the decisions must still match. The busy window allows no difference.
    if int(outputs.group(2)) > 0 and args.window == "busy":
        raise CheckError(f"the replay does not follow the zero-delay run (log: {out / 'replay.log'})")
    if int(outputs.group(2)) > 0:
        first = re.search(r"GLITCH MISMATCH at (\d+) ps", replay_text)
        print(f"glitch_power: note: {outputs.group(2)} output samples differ, {core.group(1)} of them in the "
              f"decision outputs, from the first at {first.group(1) if first else 'an unprinted time'} ps")

    activity = read_vcd(vcd, start_ps, end_ps)
    unknown = sum(1 for high, unknown_time, toggles in activity.values() if unknown_time > 0)
    delayed_saif = out / ("zero_replay.saif" if args.no_sdf else "delayed.saif")
    missing = write_saif(delayed_saif, activity, instances, ports, names, window)
    print(f"glitch_power: {len(activity)} net bits in the VCD, {unknown} unknown for part of the window, "
          f"{missing} pin connections not found")

    # toggles and power
    zero_toggles = saif_pin_toggles(zero_saif, instances)
    delayed_toggles = saif_pin_toggles(delayed_saif, instances)
    print("glitch_power: output pin toggles in the window (zero delay, with delays):")
    for label in sorted(set(zero_toggles) | set(delayed_toggles)):
        before, after = zero_toggles.get(label, 0), delayed_toggles.get(label, 0)
        change = f"{100.0 * (after - before) / before:+.1f}%" if before else "n/a"
        print(f"  {label:14s} {before:10d} {after:10d} {change}")

    rows = {}
    for label, saif in (("zero", zero_saif), ("delayed", delayed_saif)):
        _, _, log = idle_power.cell_power(netlist, saif, True, spef, out, f"glitch_{label}")
        rows[label] = group_power(log)
    print("glitch_power: power in mW (internal, switching, total):")
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        zero, delayed = rows["zero"][group], rows["delayed"][group]
        print(f"  {group:14s} zero delay {zero[0] * 1e3:.4f} {zero[1] * 1e3:.4f} {zero[3] * 1e3:.4f}"
              f"   with delays {delayed[0] * 1e3:.4f} {delayed[1] * 1e3:.4f} {delayed[3] * 1e3:.4f}")
    zero_comb = rows["zero"]["Combinational"][0] + rows["zero"]["Combinational"][1]
    delayed_comb = rows["delayed"]["Combinational"][0] + rows["delayed"]["Combinational"][1]
    cells_zero = sum(rows["zero"][group][3] for group in ("Sequential", "Combinational", "Clock"))
    cells_delayed = sum(rows["delayed"][group][3] for group in ("Sequential", "Combinational", "Clock"))
    tag = "" if args.window == "busy" else "idle_"
    print(f"FIGURE glitch_{tag}comb_zero_mw {zero_comb * 1e3:.4f}")
    print(f"FIGURE glitch_{tag}comb_delayed_mw {delayed_comb * 1e3:.4f}")
    if zero_comb > 0:
        print(f"FIGURE glitch_{tag}comb_increase_pct {100.0 * (delayed_comb - zero_comb) / zero_comb:.1f}")
    print(f"FIGURE glitch_{tag}cells_zero_mw {cells_zero * 1e3:.4f}")
    print(f"FIGURE glitch_{tag}cells_delayed_mw {cells_delayed * 1e3:.4f}")
    print(f"FIGURE glitch_{tag}clock_zero_mw {rows['zero']['Clock'][3] * 1e3:.4f}")
    print(f"FIGURE glitch_{tag}clock_delayed_mw {rows['delayed']['Clock'][3] * 1e3:.4f}")
    print(f"FIGURE glitch_{tag}cells_increase_pct {100.0 * (delayed_comb - zero_comb) / cells_zero:.1f}")
    if diverged:
        first = re.search(r"GLITCH CORE MISMATCH at (\d+) ps", replay_text)
        print(f"glitch_power: FAIL: the replay's decisions leave the zero-delay run's from "
              f"{first.group(1) if first else 'an unprinted time'} ps ({core.group(1)} samples), so the figures "
              f"above are an estimate (log: {out / 'replay.log'})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError, StopIteration) as error:
        print(f"glitch_power: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
