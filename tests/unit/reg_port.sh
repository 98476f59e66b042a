#!/bin/sh
# Builds the register port bench and runs it at each core edge offset
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/reg_port}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module reg_port_tb -Mdir "$build" -o reg_port_tb \
  "$root/rtl/firn_pkg.sv" "$root/rtl/lib/firn_sync.sv" \
  "$root/rtl/spine/reg_if.sv" "$root/rtl/spine/reg_core.sv" \
  "$root/tests/unit/reg_port_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
for run in "100 1" "300 1" "300 0"; do
  set -- $run
  "$build/reg_port_tb" +core_offset=$1 +skew=$2
done
