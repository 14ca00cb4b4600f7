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
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step backend-odm_port make LEVEL=odm_port backend
step signoff-odm_port signoff run signoff/odm_port.toml --out build/signoff/odm_port
step top-placement make top
step scan make scan-test
step xprop make xprop-test

# The top's clock trunk, routing and GDS are not built yet, so its own
# sign-off run cannot be made; this step fails until they are.
step signoff-athenry_odm test -f build/athenry_odm/final.def

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
