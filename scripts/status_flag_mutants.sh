#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "status_flag_mutants: FAIL: $*" >&2
  exit 1
}

mutants=${1:-tests/cases/status_flag_mutants}
THREADS=${THREADS:-4}
RUN_SECONDS=${RUN_SECONDS:-300}
sources=build/eco
work=build/checks/status_flag_mutants
[[ $THREADS =~ ^[1-4]$ ]] || fail "THREADS must be 1 to 4, not $THREADS"

# TOOLS AND SOURCES
[[ -f eco/design.json ]] || fail "eco/design.json not found; run from the project's root"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
for tool in verilator patch python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate_model=tests/power/clock_gate_models.v
for file in "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$gate_model" \
            tests/cases/packets.hex tests/cases/survivor_ties.hex "$sources/tb/cck_demod_tb.sv"; do
  [[ -f "$file" ]] || fail "$file is missing (make eco-sources writes $sources)"
done
grep -q '"status_flag"' "$sources/tb/cck_demod_tb.sv" || fail "$sources/tb has no status flag run; run make eco-sources"
[[ -d "$mutants" ]] || fail "$mutants is not a folder"
mapfile -t patches < <(find "$mutants" -maxdepth 1 -name '*.patch' | sort)
[[ ${#patches[@]} -gt 0 ]] || fail "no mutant patch in $mutants"

# BENCH FROM eco/design.json
# Files are read relative to a copy of build/eco. The status flag run goes
# first, so that most mutants end after one run.
file_list=$(python3 -c '
import json, sys
design = json.load(open("eco/design.json"))
for name in design["files"] + design["bench"]["files"]:
    if not name.startswith("build/eco/"):
        sys.exit(name + " is not in build/eco")
    print(name[len("build/eco/"):])') || fail "eco/design.json does not give the bench's files in build/eco"
run_list=$(python3 -c '
import json
runs = json.load(open("eco/design.json"))["bench"]["plusargs"]
for run in sorted(runs, key=lambda run: "test=status_flag" not in run):
    print(run)') || fail "eco/design.json gives no bench runs"
period=$(python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])') \
  || fail "eco/design.json gives no clock period"
mapfile -t files <<< "$file_list"
mapfile -t runs <<< "$run_list"
[[ -n "$file_list" && -n "$run_list" ]] || fail "eco/design.json gives no files or no runs"
top=$(python3 -c 'import json; print(json.load(open("eco/design.json"))["bench"]["top"])') || fail "eco/design.json gives no bench top"

# Each label gets a copy of build/eco with its patch applied, its own bench
# and a verdict file: "killed RUN: reason", "survived" or "error: reason".
# The bench's test process becomes one very large C++ function, which takes
# the compiler over ten minutes at -O1, so the model is compiled without
# optimisation (OPT_FAST empty) and runs about ten times slower.
judge() {
  local label=$1 patch=$2
  local dir=$work/$label
  local verdict=$dir/verdict
  mkdir -p "$dir/src"
  cp -r "$sources/rtl" "$sources/tb" "$dir/src/"
  if [[ -n "$patch" ]]; then
    if ! patch --no-backup-if-mismatch -s -p1 -d "$dir/src" < "$patch" > "$dir/patch.log" 2>&1; then
      echo "error: $patch does not apply (log: $dir/patch.log)" > "$verdict"
      return
    fi
    if diff -rq "$sources/rtl" "$dir/src/rtl" > /dev/null && diff -rq "$sources/tb" "$dir/src/tb" > /dev/null; then
      echo "error: $patch changes no file" > "$verdict"
      return
    fi
  fi
  if ! verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST= OPT_GLOBAL=-O1" -DFUNCTIONAL --top-module "$top" -Mdir "$dir/obj" -o bench \
      "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$gate_model" \
      "${files[@]/#/$dir/src/}" > "$dir/build.log" 2>&1; then
    echo "error: verilator could not build the bench (log: $dir/build.log)" > "$verdict"
    return
  fi
  local run name log status reason
  for run in "${runs[@]}"; do
    name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$run")
    log=$dir/run.$name.log
    status=0
    # shellcheck disable=SC2086
    timeout "$RUN_SECONDS" "$dir/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    reason=""
    if [[ $status -eq 124 ]]; then
      reason="hangs, stopped after $RUN_SECONDS s"
    elif grep -q 'BENCH FAIL' "$log"; then
      reason=$(grep -m1 'BENCH FAIL' "$log")
    elif [[ $status -ne 0 ]]; then
      reason="ended with status $status"
    elif grep -q '%Error' "$log"; then
      reason=$(grep -m1 '%Error' "$log")
    elif ! grep -q '^BENCH PASS$' "$log"; then
      reason="no BENCH PASS line"
    fi
    if [[ -n "$reason" ]]; then
      echo "killed $name: $reason" > "$verdict"
      return
    fi
  done
  echo "survived" > "$verdict"
}

# BUILD AND RUN
# The bench without a mutant is judged beside the mutants and must pass
# every run.
mkdir -p "$work"
echo "status_flag_mutants: ${#patches[@]} mutants from $mutants, ${#runs[@]} runs each, $THREADS threads"
labels=(reference)
declare -A patch_of=([reference]="")
for patch in "${patches[@]}"; do
  label=$(basename "$patch" .patch)
  [[ $label != reference ]] || fail "a mutant may not be named reference"
  labels+=("$label")
  patch_of[$label]=$patch
done
for label in "${labels[@]}"; do
  rm -f "$work/$label/verdict"
  while (( $(jobs -rp | wc -l) >= THREADS )); do
    wait -n || true
  done
  judge "$label" "${patch_of[$label]}" &
done
wait

# VERDICTS
[[ -f "$work/reference/verdict" ]] || fail "no verdict for the bench without a mutant"
reference=$(cat "$work/reference/verdict")
[[ $reference == survived ]] || fail "the bench without a mutant does not pass: $reference"
echo "status_flag_mutants: without a mutant every run passes"
killed=0
survived=0
errors=0
for patch in "${patches[@]}"; do
  label=$(basename "$patch" .patch)
  verdict=$(cat "$work/$label/verdict" 2>/dev/null || echo "error: no verdict")
  echo "status_flag_mutants: $label: $(head -1 "$patch")"
  echo "status_flag_mutants: $label: $verdict"
  case $verdict in
    killed*) killed=$((killed + 1)) ;;
    survived) survived=$((survived + 1)) ;;
    *) errors=$((errors + 1)) ;;
  esac
done
echo "status_flag_mutants: $killed killed, $survived survived, $errors could not be judged"
[[ $errors -eq 0 ]] || fail "$errors mutants could not be judged"
[[ $survived -eq 0 ]] || fail "$survived mutants survived"
echo "status_flag_mutants: PASS"
