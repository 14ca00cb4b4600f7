#!/bin/sh
# usage: tests/unit/cdc_fifo/run.sh [four-state|verilator|both]
set -e
cd "$(dirname "$0")/../../.."

simulator=${1:-both}
build=${BUILD_DIR:-build/unit}/cdc_fifo
mkdir -p "$build"

sources="rtl/odm_pkg.sv rtl/odm_sync.sv rtl/odm_cdc_fifo.sv tests/unit/cdc_fifo/cdc_fifo_tb.sv"
top=cdc_fifo_tb

run_four_state() {
  for ppm in 20 -20; do
    ${FOUR_STATE_SIM:?set by tools/tools.mk} $sources --top $top +ppm=$ppm | tee "$build/four_state$ppm.log"
    grep -q "^BENCH PASS" "$build/four_state$ppm.log"
  done
}

run_verilator() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
    -Mdir "$build/verilator" -o $top $sources >"$build/verilator_build.log"
  for ppm in 20 -20; do
    "$build/verilator/$top" +ppm=$ppm | tee "$build/verilator$ppm.log"
    grep -q "^BENCH PASS" "$build/verilator$ppm.log"
  done
}

case $simulator in
  four-state) run_four_state ;;
  verilator) run_verilator ;;
  both) run_four_state; run_verilator ;;
  *) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac
