#!/bin/sh
# Proves one copy of the clock root against release 2.1's: prove.sh RTL WORK
# Prints the prover's status (PASS, FAIL, UNKNOWN, TIMEOUT, ERROR) and exits
# with its code, so only a proof exits 0.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$1
work=$2

rm -rf "$work"
mkdir -p "$work/in"
if ! { cp "$root/rtl/firn_pkg.sv" "$root/rtl/lib/firn_clock_gate.sv" "$root/tb/cells/ICGx2_ASAP7_75t_R.sv" \
    "$root/tests/cases/release_2_1/clk_root_2_1.sv" "$root/tests/equiv/clk_root/clk_root_miter.sv" "$work/in/" \
    && cp "$rtl" "$work/in/clk_root.sv" \
    && cp "$root/tests/equiv/clk_root/clk_root.sby" "$work/"; } 2> "$work/copy.log"; then
  echo "ERROR $(head -1 "$work/copy.log")"
  exit 16
fi

status=0
(cd "$work" && TMPDIR=${TMPDIR:-/tmp} sby -f clk_root.sby > sby.log 2>&1) || status=$?
result=ERROR
if [ -f "$work/clk_root/status" ]; then
  result=$(cut -d' ' -f1 "$work/clk_root/status")
fi
echo "$result"
[ "$status" -eq 0 ] && [ "$result" = PASS ] || exit $(( status == 0 ? 1 : status ))
