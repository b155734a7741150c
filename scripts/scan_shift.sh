#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

CHAINS=8
THREADS=${THREADS:-3}
RESULTS=${SCAN_RESULTS:-build/flow/results/ihp-sg13g2/cck_demod/base}
SIGNOFF=${SCAN_SIGNOFF:-build/signoff/cck_demod}
USED_SPARES=${USED_SPARES:-}
work=build/checks/scan
mkdir -p "$work"

# TOOLS AND MODELS
[[ -f design.json ]] || fail "design.json not found; run from the project's root"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
for tool in verilator yosys openroad python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$liberty" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            tests/scan/scan_shift_tb.sv tests/scan/trace_chains.py tests/scan/used_spares.py \
            tests/power/clock_gate_models.v ${USED_SPARES:+"$USED_SPARES"}; do
  [[ -f "$file" ]] || fail "$file is missing"
done

# NETLIST
# The final netlist is read when there is one, else the latest database of
# the flow, whose chains are stitched after global placement. A variant named
# by SCAN_RESULTS holds a final layout alone, so its netlist must be there.
netlist=""
odb=""
case "${1:-}" in
  --netlist) netlist=${2:?--netlist needs a file} ;;
  --odb) odb=${2:?--odb needs a file} ;;
  "")
    for candidate in "$SIGNOFF/layout/final.v" "$RESULTS/6_final.v"; do
      if [[ -f "$candidate" ]]; then
        netlist=$candidate
        break
      fi
    done
    if [[ -z "$netlist" && -n "${SCAN_RESULTS:-}" ]]; then
      fail "no final netlist in $SIGNOFF/layout or $RESULTS"
    fi
    if [[ -z "$netlist" ]]; then
      for candidate in "$RESULTS/6_final.odb" "$RESULTS/5_route.odb" "$RESULTS/4_cts.odb" "$RESULTS/3_place.odb"; do
        if [[ -f "$candidate" ]]; then
          odb=$candidate
          break
        fi
      done
    fi
    if [[ -z "$netlist" && -z "$odb" ]]; then
      netlist=$RESULTS/1_2_yosys.v
    fi
    ;;
  *) fail "unknown option $1" ;;
esac
if [[ -n "$odb" ]]; then
  [[ -f "$odb" ]] || fail "database $odb is missing"
  netlist=$work/$(basename "$odb" .odb).v
  ODB=$odb NETLIST=$netlist openroad -exit -no_init -no_splash \
    <(printf 'read_db $::env(ODB)\nwrite_verilog $::env(NETLIST)\n') > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $odb (log: $work/write_netlist.log)"
fi
[[ -f "$netlist" ]] || fail "netlist $netlist is missing"
echo "scan_shift: netlist ${odb:-$netlist}"

# CHAINS BY STRUCTURE
trace_status=0
python3 tests/scan/trace_chains.py --chains "$CHAINS" ${USED_SPARES:+--used-spares "$USED_SPARES"} "$netlist" \
  > "$work/chains.txt" || trace_status=$?
cat "$work/chains.txt"
if grep -q '^LIST ERROR' "$work/chains.txt"; then
  fail "$netlist does not make the connections of $USED_SPARES, $(grep -c '^LIST ERROR' "$work/chains.txt") faults, first: $(grep -m1 '^LIST ERROR' "$work/chains.txt" | cut -d' ' -f3-)"
fi
lengths=()
while read -r _ chain _ length _ _ _ invert; do
  lengths[$chain]=$length
  inversion[$chain]=$invert
done < <(grep '^CHAIN ' "$work/chains.txt")
[[ ${#lengths[@]} -eq $CHAINS ]] || fail "the trace gave ${#lengths[@]} chains, not $CHAINS"
read -r _ _ logic_flops _ spare_flops < <(grep '^FLOPS ' "$work/chains.txt") || fail "the trace gave no flop count"
found=0
for length in "${lengths[@]}"; do
  (( length > 0 )) && found=$((found + 1))
done
[[ $found -gt 0 ]] || fail "no chain found in $netlist"
[[ $trace_status -eq 0 ]] || fail "the chains do not trace from scan_in to scan_out (see above)"
shortest=$(printf '%s\n' "${lengths[@]}" | sort -n | head -1)
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
(( longest - shortest <= 1 )) || fail "chain lengths run from $shortest to $longest flops, more than one apart"
chained=0
for length in "${lengths[@]}"; do
  chained=$((chained + length))
done
(( chained == logic_flops )) || fail "the chains hold $chained flops, the logic has $logic_flops"

# MODELS FROM LIBERTY
models=$work/sg13g2_liberty_models.v
if [[ ! -f "$models" || "$liberty" -nt "$models" ]]; then
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $models" \
    > "$work/models.log" 2>&1 || fail "yosys could not read $liberty (log: $work/models.log)"
fi

# BUILD
label=$(basename "$netlist" .v)
if ! verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj_$label" -o Vscan \
    "$netlist" "$models" tests/power/clock_gate_models.v \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/scan/scan_shift_tb.sv > "$work/build_$label.log" 2>&1; then
  grep '%Error' "$work/build_$label.log" | head -10 >&2 || true
  fail "verilator could not build the shift bench (log: $work/build_$label.log)"
fi

# SHIFT
plusargs=()
for chain in $(seq 0 $((CHAINS - 1))); do
  plusargs+=("+length$chain=${lengths[$chain]}")
  [[ ${inversion[$chain]} -eq 1 ]] && plusargs+=("+inverted$chain")
done
status=0
timeout 600 "$work/obj_$label/Vscan" "${plusargs[@]}" > "$work/shift_$label.log" 2>&1 || status=$?
grep '^SCAN' "$work/shift_$label.log" || true
[[ $status -eq 0 ]] || fail "the shift bench ended with status $status (log: $work/shift_$label.log)"
grep -q '^SCAN FAIL' "$work/shift_$label.log" && fail "a chain does not shift (log: $work/shift_$label.log)"
[[ $(grep -c '^SCAN CHAIN ' "$work/shift_$label.log") -eq $CHAINS ]] || fail "not every chain reported"
grep -q '^SCAN PASS$' "$work/shift_$label.log" || fail "no verdict line in $work/shift_$label.log"
used=$(awk '$1 == "USED" {printf "%s%s", (n++ ? ", " : ""), $2}' "$work/chains.txt")
echo "scan_shift: PASS, $CHAINS chains of $shortest to $longest flops, $logic_flops logic flops${used:+ with the listed $used}, $spare_flops spare flops on no chain"
