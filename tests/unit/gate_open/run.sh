#!/bin/sh
# usage: tests/unit/gate_open/run.sh [four-state|verilator|both]
set -e
cd "$(dirname "$0")/../../.."

simulator=${1:-both}
build=${BUILD_DIR:-build/unit}/gate_open
mkdir -p "$build"

sources="rtl/odm_pkg.sv rtl/odm_sync.sv rtl/odm_reset_sync.sv rtl/odm_line_monitor.sv rtl/odm_clock_gate.sv
  rtl/odm_clock_control.sv tb/cells/ICGx1_ASAP7_75t_R.v tests/unit/gate_open/gate_open_tb.sv"
top=gate_open_tb

run_four_state() {
  ${FOUR_STATE_SIM:?set by tools/tools.mk} $sources --top $top | tee "$build/four_state.log"
  grep -q "^BENCH PASS" "$build/four_state.log"
}

run_verilator() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
    -Mdir "$build/verilator" -o $top $sources >"$build/verilator_build.log"
  "$build/verilator/$top" | tee "$build/verilator.log"
  grep -q "^BENCH PASS" "$build/verilator.log"
}

case $simulator in
  four-state) run_four_state ;;
  verilator) run_verilator ;;
  both) run_four_state; run_verilator ;;
  *) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac
