#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check_flag_cycles: FAIL: $*" >&2
  exit 1
}

usage="usage: scripts/check_flag_cycles.sh [--rtl DIR] [--plusargs FILE]"
rtl=rtl
plusargs_file=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=${2:?$usage}; shift 2 ;;
    --plusargs) plusargs_file=${2:?$usage}; shift 2 ;;
    *) fail "$usage" ;;
  esac
done

# TOOLS AND INPUTS
# verilator is looked for first, so that a PATH without it fails on it alone.
command -v verilator >/dev/null || fail "verilator is not on PATH"
for tool in python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
version=$(verilator --version) || fail "verilator --version failed"
[[ $version =~ ^Verilator\ 5\. ]] || fail "Verilator 5 is needed for --timing, found: $version"
[[ -f design.json ]] || fail "design.json not found; run from the project's root"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
[[ -d "$rtl" ]] || fail "RTL folder $rtl is missing"

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate_model=tests/power/clock_gate_models.v
harness=(tests/flag/flag_tally.sv tests/flag/flag_rules.sv tests/flag/flag_tb.sv)
for file in "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$gate_model" "${harness[@]}"; do
  [[ -f "$file" ]] || fail "$file is missing"
done

plusargs=()
if [[ -n "$plusargs_file" ]]; then
  [[ -f "$plusargs_file" ]] || fail "plusargs file $plusargs_file is missing"
  mapfile -t plusargs < <(grep -v '^#' "$plusargs_file" | tr -s ' \t' '\n' | grep -v '^$')
  for argument in "${plusargs[@]}"; do
    [[ $argument == +* ]] || fail "$plusargs_file: '$argument' is not a plusarg"
  done
fi

# The RTL of design.json, read from the chosen folder.
file_list=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    if not name.startswith("rtl/"):
        sys.exit(name + " is not under rtl/")
    print(name[len("rtl/"):])') || fail "design.json does not list its RTL under rtl/"
mapfile -t names <<< "$file_list"
[[ -n "$file_list" ]] || fail "design.json lists no RTL files"
design_files=()
for name in "${names[@]}"; do
  [[ -f "$rtl/$name" ]] || fail "$rtl/$name is missing"
  design_files+=("$rtl/$name")
done
grep -q '\berror_flag\b' "$rtl/sequencer.sv" || fail "$rtl/sequencer.sv has no error_flag"

label=$(sed -e 's|/*$||' -e 's|[/.]|_|g' <<< "$rtl")
[[ -n "$plusargs_file" ]] && label=$label.$(basename "$plusargs_file" .args)
work=build/checks/flag_cycles/$label
case $(realpath -m "$rtl")/ in
  "$(realpath -m "$work")"/*) fail "the RTL folder $rtl lies in the work folder $work" ;;
esac
rm -rf "$work"
mkdir -p "$work"
echo "check_flag_cycles: $rtl with ${plusargs[*]:-no extra plusargs}, $version, in $work"

# BUILD
start=$SECONDS
if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module flag_tb -Mdir "$work/obj" -o flag_tb \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$gate_model" \
    "${design_files[@]}" "${harness[@]}" > "$work/build.log" 2>&1; then
  grep -m10 '%Error' "$work/build.log" >&2 || tail -20 "$work/build.log" >&2
  fail "verilator could not build the harness (log: $work/build.log)"
fi
[[ -x "$work/obj/flag_tb" ]] || fail "verilator wrote no model (log: $work/build.log)"
built=$((SECONDS - start))

# RUN
status=0
timeout 300 "$work/obj/flag_tb" +seed=1 "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
ran=$((SECONDS - start - built))
grep -E '^(flag rules|FLAG EVENT|FLAG SUMMARY)' "$work/sim.log" || true
echo "check_flag_cycles: built in $built s, ran in $ran s (log: $work/sim.log)"

# VERDICT
failures=$(grep -c '^FLAG FAIL ' "$work/sim.log" || true)
if [[ $failures -gt 0 ]]; then
  grep -m10 '^FLAG FAIL ' "$work/sim.log"
  fail "$failures failure lines, first: $(grep -m1 '^FLAG FAIL ' "$work/sim.log")"
fi
[[ $status -ne 124 ]] || fail "the simulation did not end within 300 s"
[[ $status -eq 0 ]] || fail "the simulation ended with status $status"
if grep -q '%Error' "$work/sim.log"; then
  fail "simulator error: $(grep -m1 '%Error' "$work/sim.log")"
fi
[[ $(grep -c '^FLAG SUMMARY ' "$work/sim.log" || true) -eq 1 ]] || fail "no single FLAG SUMMARY line in $work/sim.log"
summary=$(grep '^FLAG SUMMARY ' "$work/sim.log")
pattern='^FLAG SUMMARY edges ([0-9]+) enabled ([0-9]+) status_reads ([0-9]+) tap_with_abort ([0-9]+) failures ([0-9]+) missing ([0-9]+) cycles ([0-9]+)$'
[[ $summary =~ $pattern ]] || fail "the summary line does not parse: $summary"
enabled=${BASH_REMATCH[2]}
reads=${BASH_REMATCH[3]}
tap_with_abort=${BASH_REMATCH[4]}
[[ ${BASH_REMATCH[5]} -eq 0 && ${BASH_REMATCH[6]} -eq 0 ]] || fail "the summary counts failures or missing events: $summary"
[[ $tap_with_abort -gt 0 ]] || fail "a tap accepted in the cycle of an abort was never reached"
[[ $enabled -gt 0 && $reads -gt 0 ]] || fail "no enabled edge or no STATUS read was checked"
events=$(grep -c '^FLAG EVENT ' "$work/sim.log" || true)
[[ $events -gt 0 ]] || fail "the run printed no event counts"
while read -r _ _ name number; do
  [[ $number =~ ^[0-9]+$ ]] || fail "event line for $name does not parse"
  [[ $number -gt 0 ]] || fail "$name was never reached"
done < <(grep '^FLAG EVENT ' "$work/sim.log")
[[ $(tail -n 20 "$work/sim.log" | grep -c '^FLAG PASS$') -eq 1 ]] || fail "no FLAG PASS line after the summary"
echo "check_flag_cycles: PASS, $events events reached, $enabled enabled edges and $reads STATUS reads checked, $tap_with_abort edges where the sequencer saw a tap and took an abort"
