#!/usr/bin/env python3
"""Clock power of the final database by branch, kind and level, for the busy and idle windows of make check-power."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SIGNOFF = Path("build/signoff/cck_demod")
POWER = Path("build/checks/power/final")
WORK = Path("build/checks/clock_power")


class CheckError(Exception):
    pass


def table(odb, spef, saif, out, log):
    for path in (odb, saif) + (() if spef == "estimate" else (spef,)):
        if not Path(path).exists():
            raise CheckError(f"{path} is missing")
    env = dict(os.environ, CLOCK_POWER_ODB=str(odb), CLOCK_POWER_SPEF=str(spef), CLOCK_POWER_SAIF=str(saif),
               CLOCK_POWER_OUT=str(out))
    out.unlink(missing_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                                 "scripts/clock_power.tcl"], stdout=handle, stderr=subprocess.STDOUT, env=env,
                                timeout=1800).returncode
    text = Path(log).read_text()
    if status != 0 or re.search(r"^(Error|\[ERROR)|clock_power: FAIL", text, re.M) or not out.exists():
        raise CheckError(f"openroad ended with status {status} (log: {log})")

    # the table's sum against report_power's Clock group
    group = re.search(r"^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if not group:
        raise CheckError(f"no Clock row in the power report (log: {log})")
    rows = out.read_text()
    total = re.search(r"^all\s+(\d+)(?:\s+\S+){8}\s+(\S+)\s*$", rows, re.M)
    if not total:
        raise CheckError(f"no total row in {out}")
    reported, summed = float(group.group(1)) * 1e3, float(total.group(2))
    if abs(reported - summed) > 0.005 * max(reported, 1e-6):
        raise CheckError(f"the branches sum to {summed:.4f} mW, report_power's Clock group is {reported:.4f} mW")
    return int(total.group(1)), summed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(SIGNOFF / "layout" / "final.odb"))
    parser.add_argument("--spef", help="typical parasitics, or 'estimate' for a placed database")
    parser.add_argument("--activity", default=str(POWER), help="folder with the power check's window SAIF files")
    parser.add_argument("--work", default=str(WORK))
    args = parser.parse_args()

    spef = args.spef
    if not spef:
        found = sorted((SIGNOFF / "parasitics").glob("typ*.spef"))
        if not found:
            raise CheckError(f"no typical parasitics under {SIGNOFF / 'parasitics'}")
        spef = str(found[0])
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for window in ("busy", "idle"):
        saif = Path(args.activity) / f"{window}.window.saif"
        out = work / f"{window}.txt"
        cells, power = table(args.odb, spef, saif, out, work / f"{window}.log")
        print(f"clock_power: {window}: {cells} clock cells, {power:.4f} mW (table {out})")
        print(f"FIGURE clock_{window}_mw {power:.4f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"clock_power: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
