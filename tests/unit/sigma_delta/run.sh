#!/bin/sh
# usage: tests/unit/sigma_delta/run.sh [four-state|verilator|both] [case ...]
set -e
cd "$(dirname "$0")/../../.."

simulator=${1:-both}
[ $# -gt 0 ] && shift
cases=${*:-mix ts8}
build=${BUILD_DIR:-build/unit}/sigma_delta
mkdir -p "$build"

sources="rtl/odm_pkg.sv rtl/odm_sigma_delta.sv tests/unit/sigma_delta/tb_odm_sigma_delta.sv"
top=tb_odm_sigma_delta

run_four_state() {
  for name in $cases; do
    ${FOUR_STATE_SIM:?set by tools/tools.mk} $sources -y rtl --top $top +case=$name +cases=tests/cases
  done
}

run_verilator() {
  verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -y rtl --top-module $top \
    -Mdir "$build/verilator" -o $top $sources >"$build/verilator.log"
  for name in $cases; do
    "$build/verilator/$top" +case=$name +cases=tests/cases
  done
}

case $simulator in
  four-state) run_four_state ;;
  verilator) run_verilator ;;
  both) run_four_state; run_verilator ;;
  *) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac
