#!/usr/bin/env bash
set -uo pipefail

[[ -f design.json ]] || { echo "flag_cycles_cases: run from the project's root" >&2; exit 1; }
for file in scripts/check_flag_cycles.sh tests/faults/status_flag_late.patch tests/cases/flag_no_tap_abort.args; do
  [[ -f "$file" ]] || { echo "flag_cycles_cases: $file is missing" >&2; exit 1; }
done
work=build/checks/flag_cycles/cases
rm -rf "$work"
mkdir -p "$work"
missed=0

# Each case must make the check fail, with the line that names its cause.
expect() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [[ $status -ne 0 ]] && grep -qE "$pattern" "$log"; then
    echo "flag_cycles_cases: $name caught: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "flag_cycles_cases: $name MISSED (status $status, no line matching '$pattern' in $log)"
    missed=$((missed + 1))
  fi
}

# THE SIGN-OFF FAULT
# The flag sets one enabled edge late, in a copy of the RTL.
mkdir -p "$work/late"
cp -r rtl "$work/late/"
if ! patch -s -p1 -d "$work/late" < tests/faults/status_flag_late.patch; then
  echo "flag_cycles_cases: tests/faults/status_flag_late.patch does not apply" >&2
  exit 1
fi
scripts/check_flag_cycles.sh --rtl "$work/late/rtl" > "$work/late.log" 2>&1
expect "flag set one edge late" "error_flag 0, expected 1" "$work/late.log" $?

# NO TAP WITH AN ABORT
scripts/check_flag_cycles.sh --plusargs tests/cases/flag_no_tap_abort.args > "$work/no_tap_abort.log" 2>&1
expect "tap-and-abort cycle not driven" "tap_with_abort never reached" "$work/no_tap_abort.log" $?

# NO VERILATOR
# PATH holds bash alone, since the check looks for verilator first.
mkdir -p "$work/bin"
ln -s "$(command -v bash)" "$work/bin/bash"
PATH=$PWD/$work/bin scripts/check_flag_cycles.sh > "$work/no_verilator.log" 2>&1
expect "verilator missing" "verilator is not on PATH" "$work/no_verilator.log" $?

# THE CLEAN RTL
scripts/check_flag_cycles.sh > "$work/clean.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q '^check_flag_cycles: PASS' "$work/clean.log"; then
  echo "flag_cycles_cases: clean RTL passes: $(grep -m1 '^check_flag_cycles: PASS' "$work/clean.log")"
else
  echo "flag_cycles_cases: clean RTL FAILS (status $status, log $work/clean.log)"
  missed=$((missed + 1))
fi

[[ $missed -eq 0 ]] || { echo "flag_cycles_cases: FAIL: $missed cases missed" >&2; exit 1; }
echo "flag_cycles_cases: PASS"
