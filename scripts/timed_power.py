#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import glitch_power  # noqa: E402
import idle_power  # noqa: E402
from idle_power import CheckError, run  # noqa: E402

LIMIT = idle_power.LIMIT
CORNER = idle_power.CORNER
SRAM = idle_power.SRAM
WORK = Path("build/checks/timed_power")
SIGNOFF = Path("build/signoff/cck_demod")
WORKLOAD_DECISIONS = 8 * 24


def log_note(text):
    print(f"timed_power: {text}", flush=True)


def bench_result(text, log):
    """Figures of a workload run, after its own verdict and its decision count."""
    if re.search(r"^BENCH FAIL", text, re.M) or not re.search(r"^BENCH PASS$", text, re.M):
        first = re.search(r"^BENCH FAIL.*$", text, re.M)
        raise CheckError(f"the workload does not pass ({first.group(0) if first else 'no BENCH PASS line'}; log: {log})")
    compared = re.search(r"^workload: .*?(\d+) decisions compared", text, re.M)
    if not compared or int(compared.group(1)) != WORKLOAD_DECISIONS:
        raise CheckError(f"the workload compared {compared.group(1) if compared else 'no'} decisions, "
                         f"expected {WORKLOAD_DECISIONS} (log: {log})")
    figures = idle_power.figures_of(text)
    names = ("symbol_cycles", "decision_latency", "busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        raise CheckError(f"the workload printed no FIGURE {', '.join(missing)} (log: {log})")
    for label in ("busy", "idle"):
        if figures[f"{label}_end_ns"] <= figures[f"{label}_start_ns"]:
            raise CheckError(f"the {label} window is empty (log: {log})")
    return figures


def power_row(cells, rows):
    return {"cells": cells, "sequential": rows["Sequential"], "combinational": rows["Combinational"],
            "clock": rows["Clock"], "macro": rows["Macro"]}


# ZERO DELAY
def build_zero(netlist, work, threads):
    """The power check's gate-level workload, built with less C++ optimisation than the check builds it."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib"
    models = work / "sg13g2_liberty_models.v"
    sources = [netlist, models, Path("tests/power/clock_gate_models.v"),
               kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
               kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               Path("tb/cck_demod_tb.sv"), Path("tests/power/power_top.sv")]
    for path in [liberty] + sources[2:]:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    if not models.exists():
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
             f"write_verilog -noattr {models}"], work / "models.log")
    binary = work / "obj" / "Vpower"
    stamp = work / "build.stamp"
    key = idle_power.digest(sources)
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        log_note(f"zero-delay model is current ({binary})")
        return binary
    # The testbench's process is one coroutine of about 36 MB of C++, which gcc
    # had not finished at -O1 after half an hour, so the fast path is built
    # without optimisation, as for the bench's mutant runs.
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps", "--trace-saif",
         "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-MAKEFLAGS",
         "OPT_FAST= OPT_SLOW= OPT_GLOBAL=-O1", "--top-module", "power_top", "-Mdir", str(work / "obj"),
         "-o", "Vpower"] + [str(source) for source in sources], work / "build.log", timeout=3600)
    stamp.write_text(key)
    return binary


def zero_delay(netlist, spef, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    binary = build_zero(netlist, work, threads)
    log = work / "workload.log"
    figures = bench_result(run([str(binary), "+test=workload"], log, timeout=1800), log)
    windows = {"busy": (figures["busy_start_ns"], figures["busy_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    power = {}
    for label, (start, end) in windows.items():
        saif = work / f"{label}.saif"
        saif.unlink(missing_ok=True)
        log = work / f"{label}.log"
        text = run([str(binary), "+test=workload", f"+saif_from_ns={start}", f"+saif_to_ns={end}",
                    f"+saif_file={saif}"], log, timeout=1800)
        if re.search(r"^(BENCH|POWER) FAIL", text, re.M):
            raise CheckError(f"the zero-delay {label} run failed (log: {log})")
        if "POWER WINDOW END" not in text or not saif.exists():
            raise CheckError(f"the zero-delay {label} run ended before its window did (log: {log})")
        fixed, saif_text, window = idle_power.read_saif(saif, start, end)
        high, _ = idle_power.port_activity(saif_text, "run_en")
        if label == "idle" and high > 0:
            raise CheckError(f"run_en is high for {high / 1000:.1f} ns of the zero-delay idle window")
        cells, rows, _ = idle_power.cell_power(netlist, fixed, True, spef, work, label)
        power[label] = power_row(cells, rows)
        log_note(f"zero delay, {label} window {start:.1f} to {end:.1f} ns: standard cells {cells * 1e3:.4f} mW")
    return figures, power


# DELAYS
def write_delays(netlist, spef, work, threads, given_sdf):
    """The netlist with plain names for Icarus, and its SDF in the form that Icarus annotates."""
    netlist_text = netlist.read_text()
    renamed_text, names = glitch_power.rename_escaped(netlist_text)
    renamed = work / "timed_netlist.v"
    renamed.write_text(renamed_text)
    replay_sdf = work / "timed.sdf"
    if given_sdf:
        shutil.copyfile(given_sdf, replay_sdf)
        log_note(f"SDF {given_sdf} as given, not written from the parasitics")
        return renamed, replay_sdf, names
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib",
               kit / "sg13g2_sram" / "lib" / f"{SRAM}_{CORNER}.lib"]
    for path in liberty:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    sdf = work / "typ.sdf"
    sdf.unlink(missing_ok=True)
    log = work / "sdf.log"
    text = run(["sta", "-no_init", "-exit", "-threads", str(threads), "tests/power/write_sdf.tcl"], log,
               env=dict(os.environ, GLITCH_NETLIST=str(netlist), GLITCH_SDC="flow/cck_demod.sdc",
                        GLITCH_LIBERTY=" ".join(str(path) for path in liberty), GLITCH_SPEF=str(spef),
                        GLITCH_SDF=str(sdf)))
    if "GLITCH SDF WRITTEN" not in text or re.search(r"^(Error|GLITCH ERROR)", text, re.M) or not sdf.exists():
        raise CheckError(f"sta did not write the SDF (log: {log})")
    mismatch = re.findall(r"^.*\.spef line \d+.*$", text, re.M)
    if mismatch:
        raise CheckError(f"the parasitics do not match the netlist, {len(mismatch)} reader warnings (log: {log})")
    cells, wires = glitch_power.clean_sdf(sdf, replay_sdf, names)
    log_note(f"SDF written at {CORNER} from {spef}: {cells} cells with delays, {wires} wire delays folded "
             f"into the paths of their load pins")
    return renamed, replay_sdf, names


# SIMULATORS
def build_gate(renamed, work):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    sources = [cells, kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
               kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               Path("tests/power/timed_gate.v")]
    for path in sources:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    # The kit's cell models step in 10 ps; this run-time copy steps in 1 ps,
    # the testbench's precision.
    text = cells.read_text()
    if "`timescale 1ns/10ps" not in text:
        raise CheckError(f"{cells} has no `timescale 1ns/10ps line to change")
    models = work / "sg13g2_stdcell_1ps.v"
    models.write_text(text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    binary = work / "timed_gate.vvp"
    run(["iverilog", "-g2012", "-gspecify", "-s", "timed_gate", "-o", str(binary), str(sources[-1]), str(renamed),
         str(models)] + [str(path) for path in sources[1:4]], work / "iverilog.log")
    return binary


def build_bench(work, threads):
    sources = [Path("tests/power/timed_top.sv"), Path("tb/cck_demod_tb.sv")]
    for path in sources:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    key = idle_power.digest(sources)
    binary = work / "bench_obj" / "Vtimed"
    stamp = work / "bench.stamp"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        log_note(f"testbench model is current ({binary})")
        return binary
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-MAKEFLAGS", "OPT_FAST= OPT_SLOW= OPT_GLOBAL=-O1", "--top-module", "timed_top",
         "-Mdir", str(work / "bench_obj"), "-o", "Vtimed"] + [str(path) for path in sources],
        work / "bench_build.log", timeout=3600)
    stamp.write_text(key)
    return binary


def run_linked(gate, bench, sdf, work, grid_ps, lead_ps, timeout):
    """The testbench in Verilator and the netlist in Icarus, joined by two named pipes."""
    to_gate, from_gate = work / "to_gate.fifo", work / "from_gate.fifo"
    for fifo in (to_gate, from_gate):
        fifo.unlink(missing_ok=True)
        os.mkfifo(fifo)
    vcd = work / "timed.vcd"
    vcd.unlink(missing_ok=True)
    links = [f"+to_gate={to_gate}", f"+from_gate={from_gate}"]
    # Icarus writes its SDF messages to one stream and its own reports to the
    # other, and the two interleave within lines when they share a file.
    gate_log, gate_errors, bench_log = work / "gate.log", work / "gate_errors.log", work / "bench.log"
    gate_command = ["vvp", "-n", str(gate)] + links + [f"+vcd_file={vcd}"]
    if sdf:
        gate_command.append(f"+sdf_file={sdf}")
    started = time.monotonic()
    with open(gate_log, "w") as gate_out, open(gate_errors, "w") as gate_err, open(bench_log, "w") as bench_out:
        gate_process = subprocess.Popen(gate_command, stdout=gate_out, stderr=gate_err)
        bench_process = subprocess.Popen([str(bench), "+test=workload", f"+grid_ps={grid_ps}", f"+lead_ps={lead_ps}"]
                                         + links, stdout=bench_out, stderr=subprocess.STDOUT)
        try:
            bench_status = bench_process.wait(timeout=timeout)
            gate_status = gate_process.wait(timeout=max(60.0, timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            for process in (bench_process, gate_process):
                if process.poll() is None:
                    process.kill()
                    process.wait()
            raise CheckError(f"the timed run did not end within {timeout} s (logs: {bench_log}, {gate_log})")
    seconds = time.monotonic() - started
    bench_text, gate_text = bench_log.read_text(), gate_log.read_text() + gate_errors.read_text()
    if bench_status != 0:
        raise CheckError(f"the testbench ended with status {bench_status} (log: {bench_log})")
    if gate_status != 0:
        raise CheckError(f"the netlist's simulation ended with status {gate_status} (log: {gate_log})")
    for pattern, log in ((r"^LINK FAIL.*$", bench_log), (r"^TIMED FAIL.*$", gate_log)):
        found = re.search(pattern, bench_text if log == bench_log else gate_text, re.M)
        if found:
            raise CheckError(f"{found.group(0)} (log: {log})")
    return bench_text, gate_text, vcd, seconds


def gate_report(gate_text, gate_log, instances):
    # The kit's models cannot take a path to an output that the netlist
    # leaves open, as on the spare cells, so those SDF errors are counted
    # apart and every other one fails the run.
    pins = {name: set(connections) for cell, name, connections in instances}
    open_paths = 0
    for line in re.findall(r"^.*SDF ERROR.*$", gate_text, re.M):
        match = re.search(r"Unable to match ModPath \S+ -> (\w+) in timed_gate\.dut\.(\S+)$", line)
        if not match or match.group(2) not in pins or match.group(1) in pins[match.group(2)]:
            raise CheckError(f"SDF error: {line} (log: {gate_log})")
        open_paths += 1
    if "TIMED NOTE no SDF" in gate_text:
        raise CheckError(f"the netlist ran without its SDF (log: {gate_log})")
    requests = re.search(r"^TIMED REQUESTS (\d+)$", gate_text, re.M)
    reads = re.search(r"^TIMED READS (\d+), (\d+) late$", gate_text, re.M)
    if not requests or not reads or "TIMED LINK CLOSED" not in gate_text:
        raise CheckError(f"the netlist's simulation did not reach the end of the link (log: {gate_log})")
    margins = {}
    for label in ("CORE", "APB"):
        match = re.search(rf"^TIMED {label} MARGIN (-?\d+) ps at (\d+) ps$", gate_text, re.M)
        if not match:
            raise CheckError(f"the netlist's simulation printed no {label.lower()} read margin (log: {gate_log})")
        margins[label.lower()] = (int(match.group(1)), int(match.group(2)))
    # A read whose output changed after the last fetch before it may have
    # seen the value before the change, so the run then decides nothing.
    if int(reads.group(2)) > 0:
        first = re.search(r"^TIMED LATE READ.*$", gate_text, re.M)
        raise CheckError(f"{reads.group(2)} of {reads.group(1)} reads came after an output changed without a fetch "
                         f"between, first: {first.group(0) if first else 'not printed'} (log: {gate_log})")
    return margins, int(requests.group(1)), int(reads.group(1)), open_paths


# ACTIVITY
def window_activity(counter, vcd, windows, work):
    bounds = []
    for start, end in windows.values():
        bounds += [str(round(start * 1000)), str(round(end * 1000))]
    out = work / "windows.txt"
    log = work / "windows.log"
    with open(out, "w") as stdout, open(log, "w") as stderr:
        status = subprocess.run([str(counter), str(vcd)] + bounds, stdout=stdout, stderr=stderr).returncode
    if status != 0:
        raise CheckError(f"the VCD does not give the windows: {log.read_text().strip()} (log: {log})")
    lines = out.read_text().splitlines()
    head = re.match(r"^WINDOWS (\d+) BITS (\d+) LINES (\d+) DUMP (\d+) (\d+)$", lines[0] if lines else "")
    if not head or int(head.group(1)) != len(windows) or int(head.group(2)) != len(lines) - 1:
        raise CheckError(f"the window counts are incomplete ({out})")
    activity = {label: {} for label in windows}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 1 + 3 * len(windows):
            raise CheckError(f"unparsed line in {out}: {line[:80]}")
        for index, label in enumerate(windows):
            activity[label][fields[0]] = tuple(int(value) for value in fields[1 + 3 * index:4 + 3 * index])
    return activity, int(head.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=str(SIGNOFF), help="sign-off run folder with layout/final.v and "
                        f"parasitics/{CORNER}.spef")
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--lead-ps", type=int, default=100, help="fetch of the outputs ahead of each read")
    parser.add_argument("--grid-ps", type=int, default=1000, help="step of the fetches between the reads")
    parser.add_argument("--sdf", help="an SDF in the replay form in place of the one written from the parasitics")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds allowed for the timed run")
    parser.add_argument("--keep-vcd", action="store_true")
    args = parser.parse_args()

    if not Path("design.json").exists():
        raise CheckError("design.json not found; run from the project's root")
    for tool in ("verilator", "yosys", "sta", "iverilog", "vvp", "g++"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    signoff = Path(args.signoff)
    source = signoff / "layout" / "final.v"
    spef = signoff / "parasitics" / f"{CORNER}.spef"
    for path in (source, spef):
        if not path.exists():
            raise CheckError(f"{path} is missing")
    if args.sdf and not Path(args.sdf).exists():
        raise CheckError(f"SDF {args.sdf} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    shutil.copyfile(source, netlist)
    log_note(f"netlist {source}, parasitics {spef}, Liberty {CORNER}, work {work}")
    timings = {}

    # delays and builds
    timed = work / "timed"
    timed.mkdir(exist_ok=True)
    started = time.monotonic()
    renamed, sdf, names = write_delays(netlist, spef, timed, args.threads, args.sdf)
    gate = build_gate(renamed, timed)
    bench = build_bench(timed, args.threads)
    counter = timed / "vcd_windows"
    run(["g++", "-O2", "-std=c++17", "-o", str(counter), "tests/power/vcd_windows.cpp"], timed / "counter_build.log")
    timings["SDF and builds"] = time.monotonic() - started

    # closed-loop timed run
    log_note(f"timed workload: testbench in Verilator, netlist in Icarus with its SDF, outputs fetched "
             f"{args.lead_ps} ps ahead of each read and every {args.grid_ps} ps")
    bench_text, gate_text, vcd, seconds = run_linked(gate, bench, sdf, timed, args.grid_ps, args.lead_ps,
                                                     args.timeout)
    timings["timed run"] = seconds
    log_note(f"timed run took {seconds:.0f} s")
    timed_figures = bench_result(bench_text, timed / "bench.log")
    ports, instances = glitch_power.parse_netlist(netlist.read_text())
    margins, requests, reads, open_paths = gate_report(gate_text, timed / "gate.log", instances)
    log_note(f"timed run: BENCH PASS, {WORKLOAD_DECISIONS} decisions compared, {requests} exchanges, {reads} reads "
             f"each after a fetch that followed the last change of its outputs (closest {margins['core'][0]} ps "
             f"for the core outputs, {margins['apb'][0]} ps for APB); {open_paths} SDF paths to open outputs "
             f"left out")

    # activity and power of each window
    started = time.monotonic()
    windows = {"busy": (timed_figures["busy_start_ns"], timed_figures["busy_end_ns"]),
               "idle": (timed_figures["idle_start_ns"], timed_figures["idle_end_ns"])}
    activity, lines = window_activity(counter, vcd, windows, timed)
    log_note(f"VCD of {vcd.stat().st_size / 1e9:.2f} GB, {lines} lines, read for both windows")
    if not args.keep_vcd:
        vcd.unlink()
    timed_power = {}
    for label, (start, end) in windows.items():
        window_ps = round(end * 1000) - round(start * 1000)
        bits = activity[label]
        for port in ("run_en", "clk_core"):
            if port not in bits:
                raise CheckError(f"{port} is not in the VCD")
        if label == "idle" and bits["run_en"][0] > 0:
            raise CheckError(f"run_en is high for {bits['run_en'][0] / 1000:.1f} ns of the timed idle window")
        if bits["clk_core"][2] == 0:
            raise CheckError(f"clk_core does not toggle in the timed {label} window")
        unknown = sum(1 for high, unknown_ps, toggles in bits.values() if unknown_ps > 0)
        saif = timed / f"{label}.saif"
        missing = glitch_power.write_saif(saif, bits, instances, ports, names, window_ps)
        cells, rows, _ = idle_power.cell_power(netlist, saif, True, str(spef), timed, label)
        timed_power[label] = power_row(cells, rows)
        log_note(f"with delays, {label} window {start:.1f} to {end:.1f} ns ({bits['clk_core'][2] // 2} clk_core "
                 f"cycles): standard cells {cells * 1e3:.4f} mW, {unknown} bits unknown for part of it, "
                 f"{missing} pin connections without a net in the VCD")
    timings["window activity and power"] = time.monotonic() - started

    # zero-delay run
    started = time.monotonic()
    zero_figures, zero_power = zero_delay(netlist, str(spef), work / "zero", args.threads)
    timings["zero-delay runs and power"] = time.monotonic() - started

    for name in ("symbol_cycles", "decision_latency", "busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"):
        if timed_figures[name] != zero_figures[name]:
            log_note(f"note: {name} is {timed_figures[name]} with delays, {zero_figures[name]} without")

    # table
    share = {"zero": zero_power["idle"]["cells"] / zero_power["busy"]["cells"],
             "timed": timed_power["idle"]["cells"] / timed_power["busy"]["cells"]}
    print("")
    print(f"Standard-cell power at {CORNER}, mW (sequential, combinational, clock)")
    print(f"{'':24s}{'zero delay':>34s}{'with delays':>34s}")
    for label in ("busy", "idle"):
        cells = []
        for power in (zero_power[label], timed_power[label]):
            cells.append(f"{power['cells'] * 1e3:8.3f} ({power['sequential'] * 1e3:.3f}, "
                         f"{power['combinational'] * 1e3:.3f}, {power['clock'] * 1e3:.3f})")
        print(f"{label + ' window':24s}{cells[0]:>34s}{cells[1]:>34s}")
    print(f"{'idle share':24s}{100.0 * share['zero']:33.2f}%{100.0 * share['timed']:33.2f}%")
    print("")
    for step, seconds in timings.items():
        print(f"{step:28s}{seconds:8.0f} s")
    print(f"FIGURE busy_cell_power_mw {zero_power['busy']['cells'] * 1e3:.4f}")
    print(f"FIGURE idle_cell_power_mw {zero_power['idle']['cells'] * 1e3:.4f}")
    print(f"FIGURE idle_power_ratio_pct {100.0 * share['zero']:.2f}")
    print(f"FIGURE timed_busy_cell_power_mw {timed_power['busy']['cells'] * 1e3:.4f}")
    print(f"FIGURE timed_idle_cell_power_mw {timed_power['idle']['cells'] * 1e3:.4f}")
    print(f"FIGURE timed_idle_power_ratio_pct {100.0 * share['timed']:.2f}")
    verdict = "PASS" if share["timed"] <= LIMIT else "FAIL"
    print(f"timed_power: {verdict}: idle is {100.0 * share['timed']:.2f}% of full load with delays, "
          f"limit {100.0 * LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"timed_power: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
