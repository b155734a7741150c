#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "cck_demod"
MARGIN = 0.5                 # um each side of the pin along its edge, inside its cut-out


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a views folder whose LEF carries one more obstruction, over a signal "
                    "pin and its access cut-out on the pin's own layer. The other views are linked, not copied. "
                    "The views check must fail on the copy and name the pin.",
        epilog="Example: python3 tests/cases/lef_cutout_obstructed.py --views build/views --out "
               "build/views_cutout_obstructed && python3 scripts/check_views.py --views "
               "build/views_cutout_obstructed --odb <the views' database> --pins-as "
               "tests/cases/release_1.1_pins.lef, which must exit 1.")
    parser.add_argument("--views", type=Path, required=True, help="folder of views that pass the check")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copy")
    parser.add_argument("--pin", default="tap_valid", help="signal pin whose cut-out is obstructed")
    args = parser.parse_args()

    lef = args.views / f"{DESIGN}.lef"
    if not lef.is_file():
        sys.exit(f"lef_cutout_obstructed: {lef} is missing")
    text = lef.read_text()
    pin = re.search(rf"^\s*PIN {re.escape(args.pin)}\n(.*?)^\s*END {re.escape(args.pin)}\s*$", text, re.M | re.S)
    if not pin or not re.search(r"^\s*USE SIGNAL ;", pin.group(1), re.M):
        sys.exit(f"lef_cutout_obstructed: no signal pin {args.pin} in {lef}")
    shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(1))
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not shape or not obstructions:
        sys.exit(f"lef_cutout_obstructed: no shape for {args.pin} or no OBS in {lef}")

    # one rectangle over the pin, widened along the die edge, so inside the L
    layer = shape.group(1)
    x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
    if x1 - x0 > y1 - y0:
        rect = (x0, y0 - MARGIN, x1, y1 + MARGIN)
    else:
        rect = (x0 - MARGIN, y0, x1 + MARGIN, y1)
    line = f"     RECT  {' '.join(number(value) for value in rect)} ;\n"
    body = obstructions.group(1)
    heading = re.search(rf"^    LAYER {re.escape(layer)} ;\n", body, re.M)
    if heading:
        body = body[:heading.end()] + line + body[heading.end():]
    else:
        body += f"    LAYER {layer} ;\n" + line
    text = text[:obstructions.start(1)] + body + text[obstructions.end(1):]
    first, rest = text.split("\n", 1)
    text = (f"{first}\n# Bad input written by tests/cases/lef_cutout_obstructed.py: an obstruction over "
            f"{args.pin}'s access cut-out on {layer}.\n{rest}")

    # the copy
    args.out.mkdir(parents=True, exist_ok=True)
    for view in sorted(args.views.glob(f"{DESIGN}*")):
        target = args.out / view.name
        if target.is_symlink() or target.exists():
            target.unlink()
        if view.name != lef.name:
            target.symlink_to(view.resolve())
    (args.out / lef.name).write_text(text)
    print(f"lef_cutout_obstructed: {args.out / lef.name} obstructs {args.pin} on {layer} with "
          f"RECT {' '.join(number(value) for value in rect)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
