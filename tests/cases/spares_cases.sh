#!/usr/bin/env bash
set -uo pipefail

usage="usage: tests/cases/spares_cases.sh SPARES_ODB WORK_HOME FLOORPLAN_ODB OUT_DIR"
odb=${1:?$usage}
work_home=${2:?$usage}
floorplan=${3:?$usage}
out=${4:?$usage}
[[ -f design.json ]] || { echo "spares_cases: run from the project's root" >&2; exit 1; }
for file in "$odb" "$floorplan" "$work_home/floorplan/geometry.tcl"; do
  [[ -f "$file" ]] || { echo "spares_cases: $file is missing" >&2; exit 1; }
done
mkdir -p "$out"
missed=0

# Each case must make its check fail, with the line that names the fault.
expect() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [[ $status -ne 0 ]] && grep -qE "$pattern" "$log"; then
    echo "spares_cases: $name caught: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "spares_cases: $name MISSED (status $status, no line matching '$pattern' in $log)"
    missed=$((missed + 1))
  fi
}

# BAD DATABASES
for case in flop_on_chain reset_high cluster_removed tie_overload register_unclocked; do
  if ! SPARE_CASE_IN=$odb SPARE_CASE_OUT=$out/$case.odb SPARE_CASE_NETLIST=$out/$case.v \
      openroad -no_init -no_splash -exit -threads 1 tests/cases/spares_$case.tcl > "$out/$case.edit.log" 2>&1; then
    echo "spares_cases: $case could not be made (log: $out/$case.edit.log)"
    missed=$((missed + 1))
  fi
done

# FLOORPLAN CHECK
declare -A item=([flop_on_chain]=spares/scan [reset_high]=spares/flop [cluster_removed]=spares/distance
                 [tie_overload]=spares/tie_fanout)
for case in flop_on_chain reset_high cluster_removed tie_overload; do
  python3 scripts/check_floorplan.py --odb "$out/$case.odb" --work "$work_home" --floorplan-odb "$floorplan" \
    --chains > "$out/$case.floorplan.log" 2>&1
  expect "$case (check-floorplan)" "^FAIL  ${item[$case]}:" "$out/$case.floorplan.log" $?
done

# SCAN, X AND CLOCK CHECKS
scripts/scan_shift.sh --netlist "$out/flop_on_chain.v" > "$out/flop_on_chain.scan.log" 2>&1
expect "flop_on_chain (check-scan)" "spare flop spare_00_flop is on the chain" "$out/flop_on_chain.scan.log" $?
scripts/check_xprop.sh "$out/reset_high.v" > "$out/reset_high.xprop.log" 2>&1
expect "reset_high (check-xprop)" "spare_00_flop.Q is x" "$out/reset_high.xprop.log" $?
CLOCK_ODB=$out/register_unclocked.odb openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl \
  > "$out/register_unclocked.clock.log" 2>&1
expect "register_unclocked (check-clock)" "logic registers without a clock" "$out/register_unclocked.clock.log" $?

[[ $missed -eq 0 ]] || { echo "spares_cases: $missed cases missed"; exit 1; }
echo "spares_cases: every case caught"
