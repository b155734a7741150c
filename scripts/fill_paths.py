#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The worst endpoints of each mode, corner and check, with and without the
# fill, from the logs of make fill-timing (build/checks/fill_timing), as an
# rst table.
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read(log):
    if not log.is_file():
        sys.exit(f"fill_paths: {log} is missing")
    slacks = {}
    corner = kind = None
    for line in log.read_text().splitlines():
        match = re.match(r"fill_timing: paths (\w+)$", line)
        if match:
            corner = match.group(1)
            continue
        match = re.match(r"(max_delay/setup|min_delay/hold) group (.+)$", line)
        if match:
            kind = "setup" if match.group(1).startswith("max") else "hold"
            continue
        match = ENDPOINT.match(line)
        if match and corner and kind:
            key = (corner, kind)
            name = match.group(1)
            slack = float(match.group(4))
            slacks.setdefault(key, {})
            slacks[key][name] = min(slack, slacks[key].get(name, slack))
    wanted = {(corner, kind) for corner in CORNERS for kind in ("setup", "hold")}
    if not wanted <= set(slacks):
        sys.exit(f"fill_paths: {log} lacks paths for {sorted(wanted - set(slacks))}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Worst endpoints with and without the fill, from make fill-timing's logs.")
    parser.add_argument("folder", nargs="?", default="build/checks/fill_timing")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    folder = Path(args.folder)
    rows = []
    for mode in MODES:
        nofill = read(folder / f"time_{mode}_nofill.log")
        fill = read(folder / f"time_{mode}_fill.log")
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                merged = fill[(corner, kind)]
                for name in sorted(merged, key=merged.get)[:args.count]:
                    before = nofill[(corner, kind)].get(name)
                    rows.append((mode, corner, kind, name.replace("$_", " ").split(" ")[0],
                                 "" if before is None else f"{before:+.3f}", f"{merged[name]:+.3f}"))
    widths = [max(len(row[i]) for row in rows + [("Mode", "Corner", "Check", "Endpoint", "No fill", "Fill")])
              for i in range(6)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(("Mode", "Corner", "Check", "Endpoint", "No fill", "Fill"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
