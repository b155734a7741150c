#!/usr/bin/env bash
set -euo pipefail

# The mask comparison must refuse two identical layouts and a changed layout
# with an added Metal4 box, and pass release 1.4's layout against release
# 1.3's.
base=${1:?release 1.3 GDS}
changed=${2:?release 1.4 GDS}
work=build/checks/mask_diff
mkdir -p "$work"
python=${PYTHON_EXE:?PYTHON_EXE is not set}
allowed=(--allowed Metal1 Via1 Metal2 Via2 Metal3)
status=0

expect_fail() {
  local name=$1
  shift
  if "$python" scripts/mask_diff.py "$@" > "$work/$name.log" 2>&1; then
    echo "mask_diff_cases: $name was not caught"
    status=1
  elif grep -q "mask_diff: FAIL" "$work/$name.log"; then
    echo "mask_diff_cases: $name caught: $(grep 'mask_diff: FAIL' "$work/$name.log")"
  else
    echo "mask_diff_cases: $name failed without a verdict"
    status=1
  fi
}

expect_fail identical "$base" "$base" "${allowed[@]}"
"$python" tests/cases/mask_diff_planted.py "$changed" "$work/planted.gds"
expect_fail planted_metal4 "$base" "$work/planted.gds" "${allowed[@]}"
if "$python" scripts/mask_diff.py "$base" "$changed" "${allowed[@]}" > "$work/release.log" 2>&1; then
  echo "mask_diff_cases: release 1.4 against 1.3 passes: $(tail -1 "$work/release.log")"
else
  echo "mask_diff_cases: release 1.4 against 1.3 fails: $(tail -1 "$work/release.log")"
  status=1
fi
exit $status
