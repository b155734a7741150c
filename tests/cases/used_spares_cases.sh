#!/usr/bin/env bash
set -uo pipefail

usage="usage: tests/cases/used_spares_cases.sh RELEASE_ODB ECO_ODB WORK_HOME FLOORPLAN_ODB OUT_DIR"
release=${1:?$usage}
eco=${2:?$usage}
work_home=${3:?$usage}
floorplan=${4:?$usage}
out=${5:?$usage}
list=${USED_SPARES:-eco/used_spares.tsv}
wrong=tests/cases/used_spares_wrong_net.tsv
[[ -f design.json ]] || { echo "used_spares_cases: run from the project's root" >&2; exit 1; }
for file in "$release" "${release%.odb}.v" "$eco" "${eco%.odb}.v" "$floorplan" "$work_home/floorplan/geometry.tcl" \
            "$list" "$wrong"; do
  [[ -f "$file" ]] || { echo "used_spares_cases: $file is missing" >&2; exit 1; }
done
mkdir -p "$out"
missed=0

# Each case must make its check fail, with the line that names the fault.
expect() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [[ $status -ne 0 ]] && grep -qE "$pattern" "$log"; then
    echo "used_spares_cases: $name caught: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "used_spares_cases: $name MISSED (status $status, no line matching '$pattern' in $log)"
    missed=$((missed + 1))
  fi
}

# THE WRONG NET
# The copy must differ from the list in the net of one pin alone.
mapfile -t changed < <(diff <(grep -v '^#' "$list") <(grep -v '^#' "$wrong") | grep '^[<>]')
IFS=$'\t' read -r right_instance right_pin right_net <<< "${changed[0]#< }"
IFS=$'\t' read -r wrong_instance wrong_pin wrong_net <<< "${changed[1]#> }"
if [[ ${#changed[@]} -ne 2 || "$right_instance/$right_pin" != "$wrong_instance/$wrong_pin" ]]; then
  echo "used_spares_cases: $wrong does not differ from $list in one net alone; make it again from the list" >&2
  exit 1
fi
wrong_fault=$(printf '%s/%s is on %s, listed on %s' "$right_instance" "$right_pin" "$right_net" "$wrong_net" \
  | sed 's/[][\.*^$()+?{}|]/\\&/g')

# LISTED SPARES LEFT TIED
# Release 1.3's own layout, whose spares are all tied, read with the list.
tied="is tied by spare_[0-9]{2}_tie_"
python3 scripts/check_floorplan.py --odb "$release" --work "$work_home" --floorplan-odb "$floorplan" --chains \
  --used-spares "$list" > "$out/tied.floorplan.log" 2>&1
expect "tied (check-floorplan)" "^FAIL  spares/used: .*$tied" "$out/tied.floorplan.log" $?
USED_SPARES=$list scripts/scan_shift.sh --netlist "${release%.odb}.v" > "$out/tied.scan.log" 2>&1
expect "tied (check-scan)" "does not make the connections of .*$tied" "$out/tied.scan.log" $?
CLOCK_ODB=$release USED_SPARES=$list openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl \
  > "$out/tied.clock.log" 2>&1
expect "tied (check-clock)" "does not make the connections of .*$tied" "$out/tied.clock.log" $?
USED_SPARES=$list scripts/check_xprop.sh "${release%.odb}.v" > "$out/tied.xprop.log" 2>&1
expect "tied (check-xprop)" "does not make the connections of .*$tied" "$out/tied.xprop.log" $?

# A LISTED PIN ON ANOTHER NET
# The change's layout read with the copy. The same layout with the list
# itself must pass the listed connections, so that the fault is the copy's.
python3 scripts/check_floorplan.py --odb "$eco" --work "$work_home" --floorplan-odb "$floorplan" --chains \
  --used-spares "$list" > "$out/control.floorplan.log" 2>&1
if ! grep -qE '^PASS  spares/used:' "$out/control.floorplan.log"; then
  echo "used_spares_cases: $eco fails the listed connections of $list itself (log: $out/control.floorplan.log)"
  missed=$((missed + 1))
fi
python3 scripts/check_floorplan.py --odb "$eco" --work "$work_home" --floorplan-odb "$floorplan" --chains \
  --used-spares "$wrong" > "$out/wrong_net.floorplan.log" 2>&1
expect "wrong_net (check-floorplan)" "^FAIL  spares/used: .*$wrong_fault" "$out/wrong_net.floorplan.log" $?
USED_SPARES=$wrong scripts/scan_shift.sh --netlist "${eco%.odb}.v" > "$out/wrong_net.scan.log" 2>&1
expect "wrong_net (check-scan)" "does not make the connections of .*$wrong_fault" "$out/wrong_net.scan.log" $?
USED_SPARES=$wrong scripts/check_xprop.sh "${eco%.odb}.v" > "$out/wrong_net.xprop.log" 2>&1
expect "wrong_net (check-xprop)" "does not make the connections of .*$wrong_fault" "$out/wrong_net.xprop.log" $?

# The clock check is pointed at a sign-off folder without parasitics, so it
# reads the flow's SPEF beside the change's layout or estimates them.
CLOCK_ODB=$eco CLOCK_SIGNOFF=$out/no_signoff USED_SPARES=$wrong \
  openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl > "$out/wrong_net.clock.log" 2>&1
expect "wrong_net (check-clock)" "does not make the connections of .*$wrong_fault" "$out/wrong_net.clock.log" $?

[[ $missed -eq 0 ]] || { echo "used_spares_cases: $missed cases missed"; exit 1; }
echo "used_spares_cases: every case caught"
