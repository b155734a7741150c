#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "timed_power_cases: FAIL: $*" >&2
  exit 1
}

signoff=${1:-build/signoff/cck_demod}
work=${2:-build/checks/timed_power}
threads=${CHECK_THREADS:-3}
sdf=$work/timed/timed.sdf
[[ -f design.json ]] || fail "design.json not found; run from the project's root"
[[ -f $sdf ]] || fail "$sdf is missing; make timed-power writes it"
cases=$work/cases
mkdir -p "$cases"

# WRONG SDF
# The last run's SDF with every delay tripled, so that the block's paths no
# longer fit the clock period.
python3 - "$sdf" "$cases/tripled.sdf" <<'EOF' || fail "could not write the tripled SDF"
import re
import sys

text = open(sys.argv[1]).read()
scaled, count = re.subn(r"\((\d+\.\d+)\)", lambda match: f"({3.0 * float(match.group(1)):.4f})", text)
if count == 0:
    sys.exit(f"no delay in {sys.argv[1]}")
open(sys.argv[2], "w").write(scaled)
print(f"timed_power_cases: {count} delays tripled")
EOF

status=0
python3 scripts/timed_power.py --signoff "$signoff" --work "$cases/tripled" --threads "$threads" \
  --sdf "$cases/tripled.sdf" > "$cases/tripled.log" 2>&1 || status=$?
[[ $status -ne 0 ]] || fail "the check passed with every delay tripled (log: $cases/tripled.log)"
verdict=$(grep -m1 "^timed_power: FAIL" "$cases/tripled.log" || true)
[[ $verdict == *"the workload does not pass"* ]] \
  || fail "the check failed for another cause: ${verdict:-no FAIL line} (log: $cases/tripled.log)"
echo "timed_power_cases: tripled delays caught: $verdict"
echo "timed_power_cases: PASS"
