#!/bin/sh
# Runs the spine with the real partitions: latency, close delay and totals
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/spine_system}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module spine_system_tb -Mdir "$build" -o spine_system_tb \
  -I"$root/rtl" \
  "$root/model/firn_fault_pkg.sv" "$root/rtl/firn_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/macros/*.sv \
  "$root/tests/unit/ICGx2_ASAP7_75t_R.sv" "$root"/rtl/part/*.sv "$root/rtl/firn_part.sv" \
  "$root"/rtl/spine/*.sv "$root/rtl/firn_top.sv" \
  "$root/tests/unit/spine_system_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/spine_system_tb"
