#!/bin/bash
# every level to GDS, the sign-off command on each, and the project's own checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo "=== $name: $((SECONDS - start)) s"
}

step backend-odm_port make LEVEL=odm_port backend
step signoff-odm_port signoff run signoff/odm_port.toml --out build/signoff/odm_port --record
step top-placement make top
step feed-points make LEVEL=athenry_odm feed-points-check
step xprop make xprop-test

step backend-athenry_odm make LEVEL=athenry_odm backend
step signoff-athenry_odm signoff run signoff/athenry_odm.toml --out build/signoff/athenry_odm --record

step scan make scan-test SCAN_STAGE=final
step flat-timing make flat-timing
step flat-timing-bad make flat-timing-bad
step clock-report make clock-report
step clock-report-bad make clock-report-bad
step power-windows make power-windows
step cell-mix make cell-mix
step floorplan-measures make floorplan-measures

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
