#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=${BENCH:-$root/tests/unit/blender/rop_blender_tb.sv}
blender=${BLENDER:-$root/rtl/slice/rop_blender.v}
work=${WORK:-$root/build/blender/unit}
mkdir -p "$work"

verilator --binary --timing -Wall -Wno-LATCH -j 2 \
  --top-module rop_blender_tb -Mdir "$work/obj" \
  "$bench" \
  "$blender" \
  "$root/rtl/common/rop_clock_gate.v" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

set +e
"$work/obj/Vrop_blender_tb" +verilator+quiet > "$work/run.log" 2>&1
status=$?
set -e

grep -v 'Verilog \$finish$' "$work/run.log" > "$work/summary.log" || true
summary=$(tail -n 1 "$work/summary.log")
cat "$work/summary.log"
if [ "$status" -ne 0 ] || ! echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  echo "$summary" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$' || echo "0 passed, 1 failed"
  exit 1
fi
