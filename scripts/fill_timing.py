#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FINAL = ROOT / "build/flow/results/ihp-sg13g2/cck_demod/fill/6_final.odb"
WORK = ROOT / "build/checks/fill_timing"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def fail(message):
    print(f"fill_timing: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def openroad(step, log, threads, **extra):
    env = dict(os.environ, FILL_TIMING_STEP=step, FILL_TIMING_OUT=str(WORK), **extra)
    env.setdefault("CCK_FLOW_DIR", str(ROOT / "flow"))
    env.setdefault("PLATFORM_DIR", str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
               str(ROOT / "scripts/fill_timing.tcl")]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=3600).returncode
    text = Path(log).read_text()
    if status != 0 or "fill_timing: FAIL" in text:
        tail = "\n  ".join(text.splitlines()[-8:])
        fail(f"openroad step {step} ended with status {status} (log {log})\n  {tail}")
    return text


def slacks(text, log):
    figures = {}
    corner = None
    for line in text.splitlines():
        match = re.match(r"fill_timing: corner (\w+)$", line)
        if match:
            corner = match.group(1)
            continue
        match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
        if match and corner:
            figures[(corner, "setup" if match.group(1) == "max" else "hold")] = float(match.group(2))
    wanted = {(corner, kind) for corner in CORNERS for kind in ("setup", "hold")}
    if set(figures) != wanted:
        fail(f"{log}: slack lines missing for {sorted(wanted - set(figures))}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Worst slacks with the block's fill extracted as grounded metal.")
    parser.add_argument("--odb", default=str(FINAL))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--setup-min", type=float, default=0.0, help="least setup slack with fill (ns)")
    parser.add_argument("--hold-min", type=float, default=0.0, help="least hold slack with fill (ns)")
    args = parser.parse_args()
    odb = Path(args.odb)
    if not odb.is_file():
        fail(f"database {odb} is missing")
    WORK.mkdir(parents=True, exist_ok=True)
    openroad("extract", WORK / "extract.log", args.threads, FILL_TIMING_ODB=str(odb))
    for spef in ("nofill.spef", "fill.spef"):
        if not (WORK / spef).is_file():
            fail(f"{spef} was not written")

    rows = []
    worst = {"setup": None, "hold": None}
    for mode in MODES:
        results = {}
        for name in ("nofill", "fill"):
            log = WORK / f"time_{mode}_{name}.log"
            text = openroad("time", log, args.threads, FILL_TIMING_ODB=str(odb),
                            FILL_TIMING_SPEF=str(WORK / f"{name}.spef"), MODE=mode)
            results[name] = slacks(text, log)
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                before = results["nofill"][(corner, kind)]
                after = results["fill"][(corner, kind)]
                rows.append((mode, corner, kind, before, after, after - before))
                worst[kind] = after if worst[kind] is None else min(worst[kind], after)

    print(f"{'mode':6} {'corner':6} {'check':6} {'no fill':>9} {'fill':>9} {'change':>8}")
    for mode, corner, kind, before, after, change in rows:
        print(f"{mode:6} {corner:6} {kind:6} {before:9.3f} {after:9.3f} {change:+8.3f}")
    for kind, least in (("setup", args.setup_min), ("hold", args.hold_min)):
        if worst[kind] < least:
            fail(f"worst {kind} slack with grounded fill {worst[kind]:.3f} ns is under {least:.3f} ns")
    print(f"fill_timing: PASS, worst slack with grounded fill {worst['setup']:.3f} ns setup "
          f"(at least {args.setup_min:.3f}), {worst['hold']:.3f} ns hold (at least {args.hold_min:.3f})")


if __name__ == "__main__":
    main()
