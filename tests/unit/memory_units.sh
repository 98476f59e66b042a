#!/bin/sh
# Builds and runs the unit testbenches of the apply stage and the memory test: memory_units.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/memory}
seed=${1:-1}
mkdir -p "$build"

verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module total_apply_tb -Mdir "$build/total_apply" -o total_apply_tb \
  "$root/model/firn_fault_pkg.sv" "$root/rtl/firn_pkg.sv" "$root/rtl/macros/fakeram7_256x32.sv" "$root/rtl/macros/fakeregfile_128x64.sv" \
  "$root/rtl/lib/firn_sram_256x32.sv" "$root/rtl/lib/firn_regfile_128x64.sv" \
  "$root/rtl/part/sram_collar.sv" "$root/rtl/part/part_bist.sv" "$root/rtl/part/total_apply.sv" \
  "$root/rtl/part/reg_read.sv" "$root/tests/unit/total_apply_tb.sv" > "$build/total_apply.log" 2>&1 \
  || { tail -40 "$build/total_apply.log"; exit 1; }

verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module part_bist_tb -Mdir "$build/part_bist" -o part_bist_tb \
  "$root/model/firn_fault_pkg.sv" "$root/rtl/firn_pkg.sv" "$root/rtl/macros/fakeram7_256x32.sv" "$root/rtl/macros/fakeregfile_128x64.sv" \
  "$root/tests/unit/fault_sram_256x32.sv" "$root/tests/unit/fault_regfile_128x64.sv" \
  "$root/rtl/part/sram_collar.sv" "$root/rtl/part/part_bist.sv" "$root/tests/unit/part_bist_tb.sv" > "$build/part_bist.log" 2>&1 \
  || { tail -40 "$build/part_bist.log"; exit 1; }

"$build/total_apply/total_apply_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" | grep -v '^- '
"$build/part_bist/part_bist_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" | grep -v '^- '
