#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CONFIG = "signoff/cck_demod_release_1.4.toml"
OUTPUT_PINS = ("X", "Y")
# sign-off's own time-outs end an equiv run long before this
TIMEOUT_S = 4 * 3600


def fail(message):
    print(f"release_1.4_equiv_planted: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_plant(path):
    plant = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "register" and len(fields) == 2:
            plant["register"] = fields[1]
        elif fields[0] == "cell" and len(fields) == 3:
            plant["cell"] = (fields[1], fields[2])
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if set(plant) != {"register", "cell"}:
        fail(f"{path} must give one register line and one cell line")
    return plant


# INSTANCES
# Yosys writes one instance a statement, with every pin as .PIN(net).
# Escaped names end at a space, so a net is kept as written less its spaces.
INSTANCE = re.compile(r"^  (sg13g2_\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, pins


def plant_netlist(reference, planted, plant):
    text = Path(reference).read_text()
    register_net = "\\" + plant["register"]
    from_cell, to_cell = plant["cell"]

    registers = [pins for _, pins in instances(text) if pins.get("Q") == register_net]
    if len(registers) != 1:
        fail(f"{reference}: {len(registers)} cells drive {plant['register']} from a Q pin, expected 1")
    data_net = registers[0].get("D")
    if not data_net:
        fail(f"{reference}: the register of {plant['register']} has no D pin")

    drivers = [match for match, pins in instances(text)
               if any(pins.get(pin) == data_net for pin in OUTPUT_PINS)]
    if len(drivers) != 1:
        fail(f"{reference}: {len(drivers)} cells drive {data_net}, expected 1")
    driver = drivers[0]
    if driver.group(1) != from_cell:
        fail(f"{reference}: {data_net} is driven by {driver.group(1)} {driver.group(2)}, not by {from_cell}")

    start = driver.start(1)
    text = text[:start] + to_cell + text[start + len(from_cell):]
    Path(planted).parent.mkdir(parents=True, exist_ok=True)
    Path(planted).write_text(text)
    print(f"release_1.4_equiv_planted: {driver.group(2)} ({from_cell}, driving {data_net}) "
          f"is {to_cell} in {planted}")


def judge(out, status, verdict_line, register):
    # signoff/pending opens equiv's registers item (undecided points of the
    # unplanted comparison), so the planted difference shows as an open
    # failure with sign-off's exit 0, or as a failure without the row. Either
    # way the item's own status must be fail, where the unplanted run's is
    # error.
    if status not in (0, 1):
        fail(f"sign-off ended with status {status} ({verdict_line})")
    report_path = out / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    equiv = report.get("checks", {}).get("equiv")
    if equiv is None:
        fail(f"{report_path}: no equiv check ({verdict_line})")
    if equiv.get("status") == "pass":
        fail(f"sign-off passed equiv with the plant ({verdict_line})")
    if equiv.get("status") not in ("fail", "open"):
        fail(f"equiv is {equiv.get('status')}, not fail")
    items = {item["name"]: item for item in equiv.get("items", [])}
    if items.get("registers", {}).get("status") != "fail":
        fail("equiv's registers item did not fail")
    others = [f"{name} {item['status']}" for name, item in items.items()
              if name != "registers" and item["status"] != "pass"]
    if others:
        fail(f"equiv failed beyond the planted register: {', '.join(others)}")

    # POINTS
    # Every line of points.txt is read. A point that differs must be the
    # planted register. Undecided points are counted, and left to the
    # unplanted run, which judges them.
    points_path = out / "equiv" / "points.txt"
    if not points_path.is_file():
        fail(f"{points_path} is missing")
    differing = []
    undecided = []
    for line in points_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("differs", "undecided"):
            fail(f"{points_path}: cannot read '{line}'")
        (differing if fields[0] == "differs" else undecided).append(f"{fields[1]} {fields[2]}")
    if differing != [f"registers {register}"]:
        fail(f"points that differ: {differing or 'none'}, expected registers {register} alone")
    print(f"release_1.4_equiv_planted: caught: {items['registers']['text']}")
    if undecided:
        print(f"release_1.4_equiv_planted: {len(undecided)} points undecided beside it: {', '.join(undecided)}")


def main():
    parser = argparse.ArgumentParser(
        description="Plants one gate change into a copy of release 1.4's synthesised netlist and runs "
                    f"{CONFIG} with --only equiv against it. Passes only if sign-off fails equiv on the "
                    "planted register alone.")
    parser.add_argument("--plant", default="tests/cases/release_1.4_plant.txt")
    parser.add_argument("--netlist", required=True, help="planted copy to write")
    parser.add_argument("--out", required=True, help="sign-off's out folder, emptied by the run")
    parser.add_argument("--layout", help="folder of the final layout (default: the configuration's)")
    parser.add_argument("--reference", help="release 1.4's synthesised netlist (default: the configuration's)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if not (ROOT / CONFIG).is_file() or Path.cwd().resolve() != ROOT:
        fail(f"run from the project's root ({ROOT})")
    defaults = tomllib.loads((ROOT / CONFIG).read_text())["vars"]
    reference = args.reference or defaults["reference"]
    if not Path(reference).is_file():
        fail(f"{reference} is missing (make metal-eco-synth)")

    # Sign-off refuses an out folder that holds files of others.
    out = Path(args.out).resolve()
    if out in Path(args.netlist).resolve().parents:
        fail(f"the planted netlist {args.netlist} lies in the out folder {args.out}")

    plant = read_plant(args.plant)
    plant_netlist(reference, args.netlist, plant)

    command = ["signoff", "run", CONFIG, "--only", "equiv", "-j", str(args.threads), "--out", args.out,
               "-D", f"reference={args.netlist}"]
    if args.layout:
        command += ["-D", f"layout={args.layout}"]
    print("release_1.4_equiv_planted: " + " ".join(command), flush=True)
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"sign-off did not end within {TIMEOUT_S} s")
    print(run.stdout, end="", flush=True)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    judge(out, run.returncode, lines[-1] if lines else "(no output)", plant["register"])


if __name__ == "__main__":
    main()
