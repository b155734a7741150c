#!/usr/bin/env bash
set -uo pipefail

usage="usage: tests/cases/scan_table_cases.sh NETLIST OUT_DIR"
netlist=${1:?$usage}
out=${2:?$usage}
[[ -f design.json ]] || { echo "scan_table_cases: run from the project's root" >&2; exit 1; }
[[ -f $netlist ]] || { echo "scan_table_cases: $netlist is missing" >&2; exit 1; }
mkdir -p "$out"

# BROKEN CHAIN
# The netlist with the scan input of one chained flop moved to a net that
# nothing drives, so its chain stops there and the flops behind it are in no
# chain. The generator must fail and leave no table.
python3 - "$netlist" "$out/broken.v" <<'EOF' || { echo "scan_table_cases: could not write the broken netlist"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
for found in re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(.*?\);", text, re.S | re.M):
    if found.group(1).lstrip("\\").startswith("spare_"):
        continue
    pin = re.search(r"\.SCD\(([^()]*)\)", found.group(0))
    if pin:
        start = found.start() + pin.start(1)
        text = text[:start] + "scan_table_case_open" + text[found.start() + pin.end(1):]
        open(sys.argv[2], "w").write(text)
        print(f"scan_table_cases: SCD of {found.group(1).strip()} moved from {pin.group(1).strip()} to scan_table_case_open")
        sys.exit(0)
sys.exit("no chained scan flop found")
EOF

rm -f "$out/broken.inc"
python3 scripts/scan_table.py --netlist "$out/broken.v" --out "$out/broken.inc" > "$out/broken.log" 2>&1
status=$?
verdict=$(grep -m1 "^scan_table: FAIL" "$out/broken.log")
if [[ $status -ne 0 && $verdict == *"do not trace"* && ! -e "$out/broken.inc" ]]; then
  echo "scan_table_cases: broken chain caught: ${verdict:0:300}"
else
  echo "scan_table_cases: broken chain MISSED (status $status, log: $out/broken.log)"
  exit 1
fi
