#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/ring/unit}
seed=${SEED:-1}
mkdir -p "$work"

rtl="$root/rtl/top/rop_register_ring.v
$root/rtl/top/rop_ring_node.v
$root/rtl/top/rop_ring_register.v
$root/rtl/top/rop_async_fifo.v
$root/rtl/top/rop_core_registers.v
$root/rtl/top/rop_status_sync.v
$root/rtl/common/rop_sync.v
$root/rtl/common/rop_clock_gate.v"

# shellcheck disable=SC2086
verilator --lint-only -Wall --top-module rop_register_ring \
  "$root/tests/unit/ring/waivers.vlt" $rtl \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" > "$work/lint.log" 2>&1 || {
  cat "$work/lint.log"
  echo "0 passed, 1 failed"
  exit 1
}

# shellcheck disable=SC2086
verilator --binary --timing --no-sched-zero-delay --x-assign unique --x-initial unique -Wall -j 2 \
  --top-module rop_register_ring_tb -Mdir "$work/obj" \
  "$root/tests/unit/ring/waivers.vlt" \
  "$root/tests/unit/ring/rop_register_ring_tb.sv" $rtl \
  "$root/rtl/common/rop_reset_sync.v" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

set +e
"$work/obj/Vrop_register_ring_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" "$@" > "$work/run.log" 2>&1
status=$?
set -e

grep -v 'Verilog \$finish$' "$work/run.log" > "$work/summary.log" || true
summary=$(tail -n 1 "$work/summary.log")
grep -v '^PASS ' "$work/summary.log" || true
if [ "$status" -ne 0 ] || ! echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  echo "$summary" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$' || echo "0 passed, 1 failed"
  exit 1
fi
