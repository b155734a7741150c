#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIMIT = 0.15                      # idle over full-load standard-cell power
RESULTS = Path("build/flow/results/ihp-sg13g2/cck_demod/base")
SIGNOFF = Path("build/signoff/cck_demod")
WORK = Path("build/checks/power")
CORNER = "typ_1p20V_25C"          # the corner of signoff's own power figure
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"


class CheckError(Exception):
    pass


def run(command, log, env=None, timeout=3600):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} ended with status {status} (log: {log})\n  " + "\n  ".join(tail))
    return Path(log).read_text()


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# NETLIST
def pick_netlist(args):
    """The netlist, whether a tree is built in it, and its parasitics at the typical corner."""
    if args.netlist:
        return Path(args.netlist), args.tree, args.spef
    final = SIGNOFF / "layout" / "final.v"
    if final.exists():
        spef = sorted((SIGNOFF / "parasitics").glob("typ*.spef"))
        return final, True, str(spef[0]) if spef else None
    if (RESULTS / "6_final.v").exists():
        spef = RESULTS / "6_final.spef"
        return RESULTS / "6_final.v", True, str(spef) if spef.exists() else None
    for stage, tree in (("4_cts", True), ("3_place", False)):
        odb = RESULTS / f"{stage}.odb"
        if odb.exists():
            netlist = WORK / f"{stage}.v"
            script = WORK / "write_netlist.tcl"
            script.write_text("read_db $::env(ODB)\nwrite_verilog $::env(NETLIST)\n")
            run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], WORK / "write_netlist.log",
                env=dict(os.environ, ODB=str(odb), NETLIST=str(netlist)))
            return netlist, tree, None
    if (RESULTS / "1_2_yosys.v").exists():
        return RESULTS / "1_2_yosys.v", False, None
    raise CheckError(f"no netlist under {SIGNOFF} or {RESULTS}")


# SIMULATION
def build(netlist, work, threads):
    pdk = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    liberty = pdk / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib"
    sources = [netlist, work / "sg13g2_liberty_models.v", Path("tests/power/clock_gate_models.v"),
               pdk / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
               pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               Path("tb/cck_demod_tb.sv"), Path("tests/power/power_top.sv")]
    for path in [liberty] + sources[2:]:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    models = work / "sg13g2_liberty_models.v"
    if not models.exists():
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
             f"write_verilog -noattr {models}"], work / "models.log")
    binary = work / "obj" / "Vpower"
    stamp = work / "build.stamp"
    key = digest(sources)
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        print(f"idle_power: simulation model is current ({binary})")
        return binary
    print(f"idle_power: building the gate-level workload with verilator ({threads} threads)")
    # The netlist's evaluation is one C++ file of about 36 MB. At the default
    # -Os its compilation ran into the hour's limit on run 023a's netlist, and
    # had not ended after 28 minutes on run 023d's, so it is compiled at -O1,
    # as make timed-power compiles the same model.
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
         "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "-MAKEFLAGS", "OPT_FAST= OPT_SLOW= OPT_GLOBAL=-O1", "--top-module", "power_top",
         "-Mdir", str(work / "obj"), "-o", "Vpower"] + [str(s) for s in sources],
        work / "build.log")
    stamp.write_text(key)
    return binary


def figures_of(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)\s*$", text, re.M)}


def read_saif(path, start_ns, end_ns):
    """The SAIF writer counts from time 0 and takes a net that is high when the dump starts as one toggle.
    Rewrite the duration and each T0 to the window, and drop that toggle where a net is high throughout."""
    window = round((end_ns - start_ns) * 1000)
    text = path.read_text()
    if "(TIMESCALE 1ps)" not in text:
        raise CheckError(f"{path}: timescale is not 1ps")
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {window})", text, count=1)
    if count != 1:
        raise CheckError(f"{path}: no DURATION")

    def window_counts(match):
        high, unknown, toggles = int(match.group(2)), int(match.group(4)), int(match.group(6))
        floating = int(match.group(3))
        if high == window and toggles == 1:
            toggles = 0
        return (f"(T0 {window - high - floating - unknown}) (T1 {high}) (TZ {floating}) (TX {unknown})"
                f" (TB {match.group(5)}) (TC {toggles})")

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)", window_counts, text)
    fixed = path.with_suffix(".window.saif")
    fixed.write_text(text)
    return fixed, text, window


def port_activity(text, name):
    """T1 and TC of a top-level port of the dut."""
    scope = text.find("(INSTANCE dut")
    match = re.compile(rf"^\s*\({re.escape(name)} \(T0 \d+\) \(T1 (\d+)\).*?\(TC (\d+)\)\)", re.M).search(text, scope)
    if scope < 0 or not match:
        raise CheckError(f"{name} is not in the SAIF's dut scope")
    return int(match.group(1)), int(match.group(2))


# POWER
def cell_power(netlist, saif, tree, spef, work, label):
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = [pdk / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib",
               pdk / "sg13g2_sram" / "lib" / f"{SRAM}_{CORNER}.lib"]
    env = dict(os.environ, POWER_NETLIST=str(netlist), POWER_SAIF=str(saif), POWER_SDC="flow/cck_demod.sdc",
               POWER_LIBERTY=" ".join(str(path) for path in liberty), POWER_TREE="1" if tree else "0",
               POWER_SPEF=spef or "")
    log = work / f"sta_{label}.log"
    text = run(["sta", "-no_init", "-exit", "tests/power/window_power.tcl"], log, env=env)
    if "POWER ERROR" in text or re.search(r"^Error", text, re.M):
        raise CheckError(f"sta reported an error (log: {log})")
    # The parasitics must belong to the netlist: the reader warns of each
    # instance, pin or net of the SPEF that the netlist does not have.
    mismatch = re.findall(r"^.*\.spef line \d+.*$", text, re.M)
    if mismatch:
        raise CheckError(f"the parasitics do not match the netlist, {len(mismatch)} reader warnings, "
                         f"first: {mismatch[0]} (log: {log})")
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {group} row in the power report (log: {log})")
        rows[group] = float(match.group(4))
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not missing:
        raise CheckError(f"no activity annotation summary (log: {log})")
    if int(missing.group(1)) > 0.01 * (int(annotated.group(1)) + int(missing.group(1))):
        raise CheckError(f"{missing.group(1)} pins have no activity from the SAIF (log: {log})")
    rows["annotated"] = int(annotated.group(1))
    cells = rows["Total"] - rows["Macro"] - rows["Pad"]
    if cells <= 0:
        raise CheckError(f"standard-cell power of {cells} W in the {label} window (log: {log})")
    return cells, rows, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a gate netlist in place of the flow's latest")
    parser.add_argument("--tree", action="store_true", help="the given netlist has its clock tree")
    parser.add_argument("--spef", help="parasitics of the given netlist")
    parser.add_argument("--idle-window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                        help="replace the testbench's idle window")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    if not Path("design.json").exists():
        raise CheckError("design.json not found; run from the project's root")
    for tool in ("verilator", "yosys", "sta"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    if not Path("tb/cck_demod_tb.sv").exists():
        raise CheckError("tb/cck_demod_tb.sv is missing")
    WORK.mkdir(parents=True, exist_ok=True)

    source, tree, spef = pick_netlist(args)
    if not source.exists():
        raise CheckError(f"netlist {source} is missing")
    if spef and not Path(spef).exists():
        raise CheckError(f"parasitics {spef} are missing")
    work = WORK / source.stem
    work.mkdir(parents=True, exist_ok=True)
    # The flow may rewrite its netlist meanwhile, so the simulation and the
    # timer both read this copy.
    netlist = work / "netlist.v"
    shutil.copyfile(source, netlist)
    print(f"idle_power: netlist {source}, clock tree {'built' if tree else 'ideal'}, "
          f"parasitics {spef or 'none (pin loads only)'}, Liberty {CORNER}")

    binary = build(netlist, work, args.threads)

    # workload figures
    text = run([str(binary), "+test=workload"], work / "workload.log", timeout=1800)
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"the workload does not pass on this netlist (log: {work / 'workload.log'})")
    if re.search(r"^BENCH FAIL", text, re.M):
        raise CheckError(f"the workload fails on this netlist (log: {work / 'workload.log'})")
    figures = figures_of(text)
    names = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        raise CheckError(f"the workload printed no FIGURE {', '.join(missing)} (log: {work / 'workload.log'})")
    windows = {"busy": (figures["busy_start_ns"], figures["busy_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    if args.idle_window:
        windows["idle"] = tuple(args.idle_window)
    for label, (start, end) in windows.items():
        print(f"idle_power: {label} window {start:.1f} to {end:.1f} ns")
        if end <= start:
            raise CheckError(f"the {label} window is empty")
    if windows["busy"][0] == 0.0:
        print("idle_power: note: the busy window starts at 0 ns, so it holds the resets and the first build")

    # activity and power of each window
    power = {}
    for label, (start, end) in windows.items():
        saif = work / f"{label}.saif"
        saif.unlink(missing_ok=True)
        log_text = run([str(binary), "+test=workload", f"+saif_from_ns={start}", f"+saif_to_ns={end}",
                        f"+saif_file={saif}"], work / f"{label}.log", timeout=1800)
        if re.search(r"^(BENCH|POWER) FAIL", log_text, re.M):
            raise CheckError(f"the {label} run failed (log: {work / f'{label}.log'})")
        if "POWER WINDOW END" not in log_text or not saif.exists():
            raise CheckError(f"the {label} run ended before its window did (log: {work / f'{label}.log'})")
        fixed, saif_text, window = read_saif(saif, start, end)
        high, toggles = port_activity(saif_text, "run_en")
        clock_high, clock_toggles = port_activity(saif_text, "clk_core")
        print(f"idle_power: {label} window: run_en high {100.0 * high / window:.1f}% of the time, "
              f"{clock_toggles // 2} clk_core cycles")
        if label == "idle" and high > 0:
            raise CheckError(f"run_en is high for {high / 1000:.1f} ns of the idle window")
        if clock_toggles == 0:
            raise CheckError(f"clk_core does not toggle in the {label} window")
        cells, rows, log = cell_power(netlist, fixed, tree, spef, work, label)
        power[label] = cells
        print(f"idle_power: {label}: standard cells {cells * 1e3:.4f} mW (sequential {rows['Sequential'] * 1e3:.4f},"
              f" combinational {rows['Combinational'] * 1e3:.4f}, clock {rows['Clock'] * 1e3:.4f}),"
              f" macros {rows['Macro'] * 1e3:.4f} mW left out, {rows['annotated']} pins annotated")

    # verdict
    ratio = power["idle"] / power["busy"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"FIGURE busy_cell_power_mw {power['busy'] * 1e3:.4f}")
    print(f"FIGURE idle_cell_power_mw {power['idle'] * 1e3:.4f}")
    print(f"FIGURE idle_power_ratio_pct {100.0 * ratio:.2f}")
    print(f"idle_power: {verdict}: idle is {100.0 * ratio:.2f}% of full load, limit {100.0 * LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"idle_power: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
