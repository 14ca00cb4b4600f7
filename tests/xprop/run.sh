#!/bin/sh
# usage: tests/xprop/run.sh [four-state|verilator] [RTL folder] [run name]
set -e
cd "$(dirname "$0")/../.."

simulator=${1:-four-state}
rtl=${2:-rtl}
name=${3:-$simulator}
build=${XPROP_DIR:-build/xprop}
mkdir -p "$build"

# the top's files as the design list names them, taken from the given folder
files=$(${PYTHON:-python3} -c 'import json, sys
print(" ".join(sys.argv[1] + name[len("rtl"):] for name in json.load(open("design.json"))["files"]))' "$rtl")
sources="$files models/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v tests/xprop/xprop_tb.sv"
log=$build/$name.log

case $simulator in
  four-state)
    ${FOUR_STATE_SIM:?set by tools/tools.mk} $sources --top xprop_tb >"$log" 2>&1 || true ;;
  verilator)
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module xprop_tb \
      -Mdir "$build/verilator" -o xprop_tb $sources >"$build/verilator_build.log" 2>&1
    "$build/verilator/xprop_tb" >"$log" 2>&1 || true ;;
  *) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac

grep -E 'XPROP|is unknown' "$log"
grep -q '^XPROP PASS' "$log"
