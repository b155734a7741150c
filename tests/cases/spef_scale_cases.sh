#!/usr/bin/env bash
set -uo pipefail

usage="usage: tests/cases/spef_scale_cases.sh --out DIR [--views VIEWS_DIR --odb ODB [--unrouted]]"
out="" views="" odb="" unrouted=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=${2:?$usage}; shift 2 ;;
    --views) views=${2:?$usage}; shift 2 ;;
    --odb) odb=${2:?$usage}; shift 2 ;;
    --unrouted) unrouted=--unrouted; shift ;;
    *) echo "$usage" >&2; exit 1 ;;
  esac
done
[[ -n $out ]] || { echo "$usage" >&2; exit 1; }
[[ -f design.json ]] || { echo "spef_scale_cases: run from the project's root" >&2; exit 1; }
mkdir -p "$out"
missed=0

expect_pass() {
  local name=$1 log=$2 status=$3
  if [[ $status -eq 0 ]]; then
    echo "spef_scale_cases: $name passed: $(tail -1 "$log")"
  else
    echo "spef_scale_cases: $name FAILED (status $status, log: $log)"
    missed=$((missed + 1))
  fi
}

# Each bad input must fail, with the line that names the fault.
expect_fail() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [[ $status -ne 0 ]] && grep -qE "$pattern" "$log"; then
    echo "spef_scale_cases: $name caught: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "spef_scale_cases: $name MISSED (status $status, no line matching '$pattern' in $log)"
    missed=$((missed + 1))
  fi
}

# HAND-WRITTEN SPEF
# The slow copy must equal the one worked out by hand, value for value.
small=tests/cases/spef_small.spef
python3 scripts/scale_spef.py scale slow $small "$out/small_slow.spef" > "$out/small_slow.log" 2>&1
status=$?
if [[ $status -eq 0 ]]; then
  diff tests/cases/spef_small_slow.spef "$out/small_slow.spef" >> "$out/small_slow.log" 2>&1 || status=$?
fi
expect_pass "slow scaling of $small against tests/cases/spef_small_slow.spef" "$out/small_slow.log" $status

python3 scripts/scale_spef.py scale fast $small "$out/small_fast.spef" > "$out/small_fast.log" 2>&1 \
  && python3 scripts/scale_spef.py compare fast $small "$out/small_fast.spef" >> "$out/small_fast.log" 2>&1
expect_pass "fast scaling of $small, compared" "$out/small_fast.log" $?

python3 scripts/scale_spef.py compare slow $small $small > "$out/small_unscaled.log" 2>&1
expect_fail "nominal SPEF as the slow one" "FAIL .*1\.000000 times the nominal" "$out/small_unscaled.log" $?

python3 scripts/scale_spef.py compare slow $small "$out/small_fast.spef" > "$out/small_swapped.log" 2>&1
expect_fail "fast SPEF as the slow one" "FAIL .*0\.880000 times the nominal.*1\.12 expected" "$out/small_swapped.log" $?

# UNREADABLE SPEF
# A triplet, a cap line with a word too many and sign-off's scaled unit, each
# of which the scaler must refuse without writing a file.
sed 's/^2 \*1:1 0\.5$/2 *1:1 0.45:0.5:0.55/' $small > "$out/triplet.spef"
sed 's/^4 \*6:D 0\.625$/4 *6:D *4:2 0.625 0.1/' $small > "$out/extra_word.spef"
sed 's/^\*C_UNIT 1 FF$/*C_UNIT 1.12 FF/' $small > "$out/c_unit.spef"
declare -A fault=([triplet]="line 34: '0.45:0.5:0.55' is not a single number"
                  [extra_word]="not a capacitance entry in \*3"
                  [c_unit]="not a standard capacitance unit")
for case in triplet extra_word c_unit; do
  if cmp -s $small "$out/$case.spef"; then
    echo "spef_scale_cases: $case could not be made from $small"
    missed=$((missed + 1))
    continue
  fi
  rm -f "$out/${case}_slow.spef"
  python3 scripts/scale_spef.py scale slow "$out/$case.spef" "$out/${case}_slow.spef" > "$out/$case.log" 2>&1
  status=$?
  if [[ -e "$out/${case}_slow.spef" ]]; then
    echo "spef_scale_cases: $case left $out/${case}_slow.spef behind"
    missed=$((missed + 1))
  fi
  expect_fail "$case" "FAIL .*${fault[$case]}" "$out/$case.log" $status
done

# VIEWS CHECK
# A copy of the views whose slow SPEF is the typ one: the check must fail on
# that file and pass the fast one.
if [[ -n $views ]]; then
  copy=$out/views_unscaled
  mkdir -p "$copy"
  rm -f "$copy"/cck_demod*
  for view in "$views"/cck_demod*; do
    ln -s "$(realpath "$view")" "$copy/$(basename "$view")"
  done
  rm -f "$copy/cck_demod_slow.spef"
  ln -s "$(realpath "$views/cck_demod_typ.spef")" "$copy/cck_demod_slow.spef"
  python3 scripts/check_views.py --views "$copy" --odb "$odb" $unrouted --pins-as tests/cases/release_1.1_pins.lef \
    > "$out/views_unscaled.log" 2>&1
  status=$?
  expect_fail "views with the typ SPEF as the slow one" "^check_views: FAIL cck_demod_slow.spef: .*1\.12 expected" \
    "$out/views_unscaled.log" $status
  grep -q "^check_views: PASS cck_demod_fast.spef" "$out/views_unscaled.log" \
    || { echo "spef_scale_cases: the fast SPEF did not pass in $out/views_unscaled.log"; missed=$((missed + 1)); }
fi

[[ $missed -eq 0 ]] || { echo "spef_scale_cases: $missed cases missed"; exit 1; }
echo "spef_scale_cases: every case as expected${views:+, the views check included}"
