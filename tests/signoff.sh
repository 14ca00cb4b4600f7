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

# a step that ran in the background: name, process, start time, log
joined() {
  local name=$1
  echo "=== $name"
  if wait "$2"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  cat "$4"
  echo "=== $name: $((SECONDS - $3)) s"
}

# The release configuration and the 1.1 GHz grade's judge the same layout on
# a pinned number of cores each, side by side for the partition. The top's
# two runs go one after the other, since side by side they outgrow the
# machine's memory (run R34).
both_grades() {
  local level=$1
  local cores=$2
  local order=$3
  local pids=()
  local status=0
  local name
  for name in "$level" "${level}_1100"; do
    signoff run "signoff/$name.toml" --out "build/signoff/$name" --record -j "$cores" > "build/signoff_$name.log" 2>&1 &
    if [ "$order" = sequential ]; then
      wait $! || status=1
    else
      pids+=($!)
    fi
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  cat "build/signoff_$level.log" "build/signoff_${level}_1100.log"
  return $status
}

step backend-odm_port make LEVEL=odm_port backend

# The partition's sign-off runs on four cores a grade while the top is laid
# out on six.
both_grades odm_port 4 parallel > build/signoff_odm_port_both.log 2>&1 &
partition_pid=$!
partition_start=$SECONDS

step top-placement make top
step feed-points make LEVEL=athenry_odm feed-points-check
step xprop make xprop-test
step backend-athenry_odm make LEVEL=athenry_odm backend

joined signoff-odm_port $partition_pid $partition_start build/signoff_odm_port_both.log

step signoff-athenry_odm both_grades athenry_odm 14 sequential

step scan make scan-test SCAN_STAGE=final
step flat-timing make flat-timing

# The power windows build a gate-level bench for each grade, on four cores
# each, beside the checks that follow.
make power-windows > build/power_windows.log 2>&1 &
power_pid=$!
power_start=$SECONDS

step flat-timing-bad make flat-timing-bad
step clock-report make clock-report
step clock-report-bad make clock-report-bad
step cell-mix make cell-mix
step floorplan-measures make floorplan-measures
step spare-check make spare-check

joined power-windows $power_pid $power_start build/power_windows.log

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
