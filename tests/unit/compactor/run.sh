#!/bin/sh
# usage: tests/unit/compactor/run.sh [poppy|verilator|both] [case ...]
set -e
cd "$(dirname "$0")/../../.."

simulator=${1:-both}
[ $# -gt 0 ] && shift
cases=${*:-pair}
build=${BUILD_DIR:-build/unit}/compactor
mkdir -p "$build"

sources="rtl/odm_pkg.sv rtl/odm_compactor.sv tests/unit/compactor/tb_odm_compactor.sv"
top=tb_odm_compactor

run_poppy() {
  for name in $cases; do
    poppy sim $sources -y rtl --top $top +case=$name +cases=tests/cases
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
  poppy) run_poppy ;;
  verilator) run_verilator ;;
  both) run_poppy; run_verilator ;;
  *) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac
