#!/usr/bin/env bash
set -uo pipefail

usage="usage: tests/cases/xprop_status_cases.sh OUT_DIR"
out=${1:?$usage}
[[ -f design.json ]] || { echo "xprop_status_cases: run from the project's root" >&2; exit 1; }
command -v patch >/dev/null || { echo "xprop_status_cases: patch is not on PATH" >&2; exit 1; }
mkdir -p "$out"
missed=0

# COPIES OF THE RTL
# control is rtl/ copied without a patch, read through the same option.
declare -A pattern=(
  [control]="^check_xprop: PASS on rtl_control from $out/control/rtl/"
  [unknown]="first: t=[0-9.]+ns STATUS is [01]*x"
  [low]="first: STATUS [0-9a-f]{8} has ERROR \(bit 4\) at 0, expected 1"
)
for case in control unknown low; do
  rm -rf "${out:?}/$case"
  mkdir -p "$out/$case"
  cp -r rtl "$out/$case/rtl"
  if [[ $case != control ]] \
      && ! patch -s -p1 -d "$out/$case" < "tests/cases/xprop_status_flag_$case.patch" > "$out/$case.patch.log" 2>&1; then
    echo "xprop_status_cases: $case could not be made (log: $out/$case.patch.log)"
    missed=$((missed + 1))
    continue
  fi

  XPROP_RTL=$out/$case/rtl XPROP_WORK=$out/runs scripts/check_xprop.sh > "$out/$case.xprop.log" 2>&1
  status=$?
  if [[ $case == control ]]; then
    if [[ $status -eq 0 ]] && grep -qE "${pattern[$case]}" "$out/$case.xprop.log"; then
      echo "xprop_status_cases: control passes: $(tail -1 "$out/$case.xprop.log")"
    else
      echo "xprop_status_cases: control FAILED (status $status, log: $out/$case.xprop.log)"
      missed=$((missed + 1))
    fi
  elif [[ $status -ne 0 ]] && grep -qE "${pattern[$case]}" "$out/$case.xprop.log"; then
    echo "xprop_status_cases: $case caught: $(grep -m1 -E "${pattern[$case]}" "$out/$case.xprop.log")"
  else
    echo "xprop_status_cases: $case MISSED (status $status, no line matching '${pattern[$case]}' in $out/$case.xprop.log)"
    missed=$((missed + 1))
  fi
done

[[ $missed -eq 0 ]] || { echo "xprop_status_cases: $missed cases missed"; exit 1; }
echo "xprop_status_cases: every case caught, control passes"
