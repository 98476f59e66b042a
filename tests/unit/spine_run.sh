#!/bin/sh
# Builds and runs the spine's unit testbench: run.sh [test] [plusargs]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/spine}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module spine_tb -Mdir "$build" -o spine_tb \
  -I"$root/rtl" \
  "$root/rtl/firn_pkg.sv" "$root/rtl/lib/firn_clock_gate.sv" "$root/rtl/lib/firn_sync.sv" \
  "$root/rtl/lib/firn_reset_sync.sv" "$root/tests/unit/ICGx2_ASAP7_75t_R.sv" \
  "$root"/rtl/spine/*.sv "$root/rtl/firn_top.sv" \
  "$root/tests/unit/spine_part_model.sv" "$root/tests/unit/spine_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
test=${1:-all}
[ $# -gt 0 ] && shift
"$build/spine_tb" +test="$test" "$@"
