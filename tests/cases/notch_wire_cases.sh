#!/usr/bin/env bash
set -uo pipefail

usage="usage: tests/cases/notch_wire_cases.sh FINAL_ODB WORK_HOME FLOORPLAN_ODB OUT_DIR"
odb=${1:?$usage}
work_home=${2:?$usage}
floorplan=${3:?$usage}
out=${4:?$usage}
[[ -f design.json ]] || { echo "notch_wire_cases: run from the project's root" >&2; exit 1; }
for file in "$odb" "$floorplan" "$work_home/floorplan/geometry.tcl"; do
  [[ -f "$file" ]] || { echo "notch_wire_cases: $file is missing" >&2; exit 1; }
done
mkdir -p "$out"
missed=0

# COPIES
# control is the database written again without an edit.
for case in control edge end wide die_edge; do
  if ! NOTCH_CASE_IN=$odb NOTCH_CASE_OUT=$out/$case.odb NOTCH_CASE=$case \
      NOTCH_CASE_GEOMETRY=$work_home/floorplan/geometry.tcl \
      openroad -no_init -no_splash -exit -threads 1 tests/cases/notch_wire.tcl > "$out/$case.edit.log" 2>&1 \
      || [[ ! -f "$out/$case.odb" ]]; then
    echo "notch_wire_cases: $case could not be made (log: $out/$case.edit.log)"
    missed=$((missed + 1))
  fi
done

# FLOORPLAN CHECK
for case in control edge end wide die_edge; do
  python3 scripts/check_floorplan.py --odb "$out/$case.odb" --work "$work_home" --floorplan-odb "$floorplan" \
    --chains > "$out/$case.floorplan.log" 2>&1
  status=$?
  case $case in
    control) pattern="^PASS  notch/wires: 0 nets" ;;
    die_edge) pattern="^FAIL  outline/wires: 1 nets beyond the die's edge \['case_die_edge_wire'\]" ;;
    *) pattern="^FAIL  notch/wires: 1 nets in the notch \['case_${case}_wire'\]" ;;
  esac
  if [[ $case == control ]]; then
    if [[ $status -eq 0 ]] && grep -qE "$pattern" "$out/$case.floorplan.log" \
        && grep -qE "^PASS  outline/wires: 0 nets" "$out/$case.floorplan.log"; then
      echo "notch_wire_cases: control passes: $(tail -1 "$out/$case.floorplan.log")"
    else
      echo "notch_wire_cases: control FAILED (status $status, log: $out/$case.floorplan.log)"
      missed=$((missed + 1))
    fi
  elif [[ $status -ne 0 ]] && grep -qE "$pattern" "$out/$case.floorplan.log"; then
    echo "notch_wire_cases: $case caught: $(grep -m1 -E "$pattern" "$out/$case.floorplan.log" | cut -c1-120)"
  else
    echo "notch_wire_cases: $case MISSED (status $status, no line matching '$pattern' in $out/$case.floorplan.log)"
    missed=$((missed + 1))
  fi
done

[[ $missed -eq 0 ]] || { echo "notch_wire_cases: $missed cases missed"; exit 1; }
echo "notch_wire_cases: every case caught, control passes"
