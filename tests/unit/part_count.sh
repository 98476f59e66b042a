#!/bin/sh
# Builds and runs the partition's counting testbench: part_count.sh [test] [plusargs]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/part_count}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module firn_part_count_tb -Mdir "$build" -o firn_part_count_tb \
  "$root/model/firn_fault_pkg.sv" "$root/rtl/firn_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/macros/*.sv \
  "$root/tests/unit/ICGx2_ASAP7_75t_R.sv" "$root"/rtl/part/*.sv "$root/rtl/firn_part.sv" \
  "$root/tests/unit/firn_part_count_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
test=${1:-hot}
[ $# -gt 0 ] && shift
"$build/firn_part_count_tb" +test="$test" "$@" | grep -v '^- '
