#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check_xprop: FAIL: $*" >&2
  exit 1
}

# INPUTS
root=$(pwd)
netlist=${1:-}
[[ -f design.json ]] || fail "design.json not found; run from the project's root"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
harness=tests/xprop/xprop_tb.sv
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$harness"; do
  [[ -f "$file" ]] || fail "$file is missing"
done

used_spares=${USED_SPARES:-}
if [[ -n "$used_spares" ]]; then
  [[ -f "$used_spares" ]] || fail "list of used spares $used_spares is missing"
  [[ -f tests/scan/used_spares.py ]] || fail "tests/scan/used_spares.py is missing"
fi

# XPROP_RTL reads the RTL from another folder in place of rtl/, for a bad
# input. XPROP_WORK takes the runs elsewhere.
rtl=${XPROP_RTL:-rtl}
rtl=${rtl%/}
if [[ -n "$netlist" ]]; then
  [[ -f "$netlist" ]] || fail "netlist $netlist is missing"
  label=$(basename "$netlist")
  label=${label%.*}
elif [[ "$rtl" == rtl ]]; then
  label=rtl
else
  [[ -d "$rtl" ]] || fail "RTL folder $rtl is missing"
  label=$(basename "$rtl")
  [[ "$label" == rtl ]] && label=$(basename "$(dirname "$rtl")")
  label=rtl_$label
fi
work=${XPROP_WORK:-build/checks/xprop}/$label
mkdir -p "$work"

# SOURCES
if [[ -n "$netlist" ]]; then
  # Flop outputs get 50 ps in a scratch copy of the kit's models, because
  # with zero delay a flop behind clock buffers or gates samples data that
  # was launched on the same edge.
  sed -e 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #0.05 (Q\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
  delayed=$(grep -c 'buf #0.05 (Q' "$work/sg13g2_stdcell_qdelay.v" || true)
  [[ "$delayed" -gt 0 ]] || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"
  design_files=("$netlist")
  cell_model=$work/sg13g2_stdcell_qdelay.v
else
  mapfile -t listed < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  [[ ${#listed[@]} -gt 0 ]] || fail "design.json lists no RTL files"
  design_files=()
  for file in "${listed[@]}"; do
    [[ "$file" == rtl/* ]] || fail "design.json lists $file outside rtl/"
    design_files+=("$rtl/${file#rtl/}")
    [[ -f "${design_files[-1]}" ]] || fail "${design_files[-1]} is missing"
  done
  cell_model=$cells/sg13g2_stdcell.v
fi

# USED SPARES
# The netlist must make every connection of the list before the listed flop
# is simulated as a register.
used=()
if [[ -n "$used_spares" && -n "$netlist" ]]; then
  if ! python3 tests/scan/used_spares.py --list "$used_spares" "$netlist" > "$work/used_spares.txt"; then
    grep '^LIST ERROR' "$work/used_spares.txt" | head -10 >&2 || true
    fail "$label does not make the connections of $used_spares, $(grep -c '^LIST ERROR' "$work/used_spares.txt") faults, first: $(grep -m1 '^LIST ERROR' "$work/used_spares.txt" | cut -d' ' -f3-)"
  fi
  mapfile -t used < <(awk '$1 == "USED" && $2 ~ /^spare_[0-9][0-9]_flop$/ {print $2}' "$work/used_spares.txt")
fi

# SPARE FLOPS
# The spare flops are held in reset with their clock low, so each must read
# 0 at every sample from the resets' release on. A monitor is written for the
# flops that the netlist holds. A listed flop is a register: 0 when the
# resets are released and never unknown after.
spares=()
if [[ -n "$netlist" ]]; then
  mapfile -t spares < <(grep -oE '^\s*sg13g2_sdfrbpq_1\s+spare_[0-9]{2}_flop\b' "$netlist" | awk '{print $2}' \
    | grep -vxF -f <(printf '%s\n' "${used[@]}") || true)
fi
monitor=$work/xprop_spares.v
{
  echo "module xprop_spares;"
  echo "  initial begin"
  echo "    @(posedge xprop_tb.armed);"
  echo "    \$display(\"spares: ${#spares[@]} spare flops watched\");"
  for name in "${used[@]}"; do
    echo "    \$display(\"used: $name watched as a register, %b after reset\", xprop_tb.dut.$name.Q);"
    echo "    if (xprop_tb.dut.$name.Q !== 1'b0) xprop_tb.report_unknown(\"$name.Q after reset\", \$sformatf(\"%b\", xprop_tb.dut.$name.Q));"
  done
  echo "  end"
  echo "  always @(negedge xprop_tb.clk_core) begin"
  echo "    if (xprop_tb.armed) begin"
  for name in "${spares[@]}"; do
    echo "      if (xprop_tb.dut.$name.Q !== 1'b0) xprop_tb.report_unknown(\"$name.Q\", \$sformatf(\"%b\", xprop_tb.dut.$name.Q));"
  done
  for name in "${used[@]}"; do
    echo "      if (\$isunknown(xprop_tb.dut.$name.Q)) xprop_tb.report_unknown(\"$name.Q\", \$sformatf(\"%b\", xprop_tb.dut.$name.Q));"
  done
  echo "    end"
  echo "  end"
  echo "endmodule"
} > "$monitor"

# COMPILE
if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -s xprop_spares -o "$work/xprop.vvp" \
    "${design_files[@]}" "$cell_model" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$harness" "$monitor" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone\|sorry: constant selects' "$work/compile.log" | head -20 >&2 || true
  fail "iverilog could not compile $label (log: $work/compile.log)"
fi

# SIMULATE
status=0
timeout 1200 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(XPROP|resets|sampled|apb read|spares|used|status|error)' "$work/sim.log" | head -40 || true
[[ $status -eq 0 ]] || fail "vvp ended with status $status on $label (log: $work/sim.log)"
if grep -q '^XPROP FAIL' "$work/sim.log"; then
  fail "$(grep -c '^XPROP FAIL' "$work/sim.log") failure lines on $label, first: $(grep -m1 '^XPROP FAIL' "$work/sim.log" | cut -d' ' -f3-) (log: $work/sim.log)"
fi
grep -q '^XPROP PASS$' "$work/sim.log" || fail "no verdict line in $work/sim.log"
grep -q "^spares: ${#spares[@]} spare flops watched$" "$work/sim.log" \
  || fail "the spare monitor did not report ${#spares[@]} flops (log: $work/sim.log)"
for name in "${used[@]}"; do
  grep -q "^used: $name watched as a register" "$work/sim.log" || fail "the monitor did not report $name (log: $work/sim.log)"
done
status_reads=$(sed -n 's/^status: \([0-9]*\) STATUS reads watched$/\1/p' "$work/sim.log")
[[ "${status_reads:-0}" -gt 0 ]] || fail "no STATUS read was watched (log: $work/sim.log)"
flagged=$(sed -n 's/^error: STATUS \([0-9a-fA-F]\{8\}\) after a tap in BUILD$/\1/p' "$work/sim.log")
[[ -n "$flagged" && $(( 16#$flagged & 16#10 )) -ne 0 ]] || fail "no STATUS read with ERROR set after the error (log: $work/sim.log)"
echo "check_xprop: PASS on $label$([[ -z "$netlist" ]] && echo " from $rtl/")$(
  [[ ${#spares[@]} -gt 0 ]] && echo ", ${#spares[@]} spare flops at 0")$(
  [[ ${#used[@]} -gt 0 ]] && echo ", listed ${used[*]} 0 after reset and never unknown")$(
  echo ", STATUS known in $status_reads reads, $flagged after a tap in BUILD")"
