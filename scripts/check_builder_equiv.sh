#!/usr/bin/env bash
# The template builder against release 1.4's, proved by Yosys's equivalence
# passes with registers paired by name. BUILDER_PLANT names a patch (-p1, on
# rtl/template_builder.sv) applied to a copy first.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/builder_equiv
old=$root/eco/release_1.4/rtl/template_builder.sv
new=$root/rtl/template_builder.sv

command -v yosys > /dev/null || { echo "builder_equiv: FAIL: yosys is not on PATH"; exit 1; }
mend=$root/tests/equiv/release_1.4_release_2.1_control.patch
for file in "$old" "$new" "$mend" "$root/rtl/clock_gate.sv" "$root/tests/equiv/builder_equiv.ys"; do
  [ -f "$file" ] || { echo "builder_equiv: FAIL: $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$new" "$work/rtl/template_builder.sv"
if [ -n "${BUILDER_PLANT:-}" ]; then
  patch -s -p1 -d "$work" < "$root/$BUILDER_PLANT" || { echo "builder_equiv: FAIL: $BUILDER_PLANT does not apply"; exit 1; }
  echo "builder_equiv: planted $BUILDER_PLANT"
fi

# The kit's clock gate as logic: both sides use the same model.
cat > "$work/cells.sv" <<'VERILOG'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
VERILOG
cp "$root/rtl/clock_gate.sv" "$work/clock_gate.sv"
# Release 2.1 lets a tap taken at the edge of build_start end the build and
# opens every clock gate during the core reset, so release 1.4's builder
# takes the same changes before the sums are compared.
mkdir -p "$work/old"
cp "$old" "$work/old/template_builder.sv"
patch -s -p1 -d "$work/old" < "$mend" || { echo "builder_equiv: FAIL: $mend does not apply"; exit 1; }
sed 's/^module template_builder\b/module builder_old/' "$work/old/template_builder.sv" > "$work/builder_old.sv"
sed 's/^module template_builder\b/module builder_new/' "$work/rtl/template_builder.sv" > "$work/builder_new.sv"
grep -q '^module builder_old' "$work/builder_old.sv" && grep -q '^module builder_new' "$work/builder_new.sv" \
  || { echo "builder_equiv: FAIL: module template_builder not found"; exit 1; }

status=0
(cd "$work" && timeout 900 yosys -l equiv.log -q "$root/tests/equiv/builder_equiv.ys" > /dev/null 2>&1) || status=$?
summary=$(grep -E "Found [0-9]+ \\\$equiv cells|are proven and|successfully proven" "$work/equiv.log" || true)
echo "$summary" | sed 's/^ */builder_equiv: /'
if [ "$status" -ne 0 ] || ! grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  grep -m 5 "Unproven\|ERROR" "$work/equiv.log" | sed 's/^ */builder_equiv: /' || true
  echo "builder_equiv: FAIL (yosys exit $status, log $work/equiv.log)"
  exit 1
fi
echo "builder_equiv: PASS"
