#!/bin/sh
# usage: tests/unit/compactor/run.sh [four-state|verilator|both] [case ...]
set -e
cd "$(dirname "$0")/../../.."

simulator=${1:-both}
[ $# -gt 0 ] && shift
cases=${*:-pair}
build=${BUILD_DIR:-build/unit}/compactor
mkdir -p "$build"

sources="rtl/odm_pkg.sv rtl/odm_compactor.sv tests/unit/compactor/tb_odm_compactor.sv"
top=tb_odm_compactor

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
