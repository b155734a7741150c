#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)")


def short(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\.u_sram$", "", name)


# a report line's time and description, after its fanout, load, slew and delay
def report_row(line):
    words = line.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    if count < 2 or count == len(words):
        return None
    description = words[count + 1:] if words[count] in ("^", "v") else words[count:]
    return float(words[count - 1]), " ".join(description)


def read_paths(path):
    text = path.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{path}: no paths")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise ValueError(f"{path}: unparsed path from {start}")
        arrival_part, required_part = block.split("data arrival time", 1)
        arrivals = []
        for part, pin_owner in ((arrival_part, start), (required_part, end.group(1))):
            edge_time, latency = None, None
            for line in part.splitlines():
                row = report_row(line)
                if not row:
                    continue
                time, description = row
                if EDGE.search(description) and edge_time is None:
                    edge_time = time
                elif edge_time is not None and description.startswith(pin_owner + "/"):
                    latency = time - edge_time
                    break
            arrivals.append(latency)
        paths.append({"group": group.group(1).strip(), "start": short(start), "end": short(end.group(1)),
                      "slack": float(slack.group(1)), "launch": arrivals[0], "capture": arrivals[1]})
    return paths


def arrival(value):
    return "port" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = args.timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: FAIL {report} is missing")
                try:
                    paths = read_paths(report)
                except ValueError as error:
                    sys.exit(f"worst_paths: FAIL {error}")
                for path in sorted(paths, key=lambda item: item["slack"])[:args.count]:
                    rows.append((mode, corner, check, f"{path['slack']:.4f}", path["group"], path["start"],
                                 path["end"], arrival(path["launch"]), arrival(path["capture"])))

    header = ("Mode", "Corner", "Check", "Slack", "Group", "From", "To", "Launch clock", "Capture clock")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
