#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "reset_crossing_fault: FAIL: $*" >&2
  exit 1
}

# INPUTS
python=${PYTHON:-python3}
plant=tests/faults/core_up_async_clear.patch
work=build/reset_crossing/fault
[[ -f design.json ]] || fail "design.json not found; run from the project's root"
for file in "$plant" scripts/check_reset_crossing.py; do
  [[ -f "$file" ]] || fail "$file is missing"
done
command -v patch >/dev/null || fail "patch is not on PATH"

# PLANTED COPY
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -s -p1 -d "$work" < "$plant" || fail "$plant does not apply"
echo "reset_crossing_fault: planted $plant in $work/rtl"

status=0
"$python" scripts/check_reset_crossing.py --rtl "$work/rtl" --work "$work/check" | tee "$work/check.log" \
  || status=${PIPESTATUS[0]}
[[ $status -eq 1 ]] || fail "the check exits $status on the fault, 1 (violations) expected"

# EXPECTED VIOLATIONS
# The synchronizer itself, cleared by the core reset, and the pclk registers
# that read core_up.
expected=(
  "u_apb_regs.u_core_up_sync.meta (pclk) is cleared asynchronously by core_rst_n"
  "u_apb_regs.u_core_up_sync.q (pclk) is cleared asynchronously by core_rst_n"
)
for register in access_state apb_ready apb_slverr ctrl_value ctrl_send_pending; do
  expected+=("u_apb_regs.$register (pclk) depends on u_apb_regs.u_core_up_sync.q (cleared by core_rst_n)")
done
missing=0
for line in "${expected[@]}"; do
  if ! grep -qxF "VIOLATION $line" "$work/check.log"; then
    echo "reset_crossing_fault: not found: VIOLATION $line"
    missing=$((missing + 1))
  fi
done
[[ $missing -eq 0 ]] || fail "$missing expected violations are missing"
echo "reset_crossing_fault: PASS (the check fails on the fault with the ${#expected[@]} expected violations)"
