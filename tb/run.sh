#!/usr/bin/env bash
# Usage: tb/run.sh [RUN ...], where a run is its plusargs ("+test=random +seed=3"); default: every run
set -u
cd "$(dirname "$0")/.."

OUT=${ROP_BENCH_OUT:-build/bench}
SRAM_MODEL=${ROP_SRAM_MODEL:-tb/fakeram7_128x64.v}
RTL=${ROP_RTL:-rtl}
JOBS=${ROP_JOBS:-4}
mkdir -p "$OUT"
if [ -z "${OBJCACHE:-}" ] && command -v ccache > /dev/null; then
  export OBJCACHE=ccache
fi

SOURCES=(
  model/rop_model.sv
  tb/rop_bench_pkg.sv
  tb/rop_scoreboard_pkg.sv
  "$RTL"/common/*.v
  "$RTL"/top/*.v
  "$RTL"/slice/*.v
  "$SRAM_MODEL"
  tb/models/ICGx1_ASAP7_75t_R.v
  tb/rop_frag_driver.sv
  tb/rop_axi_slave.sv
  tb/rop_ring_host.sv
  tb/rop_tb.sv
  tb/rop_link_monitor.sv
)

echo "building the bench in $OUT"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
      --x-initial unique --x-assign unique -j "$JOBS" --top-module rop_tb \
      --Mdir "$OUT/obj" -o rop_tb "${SOURCES[@]}" > "$OUT/build.log" 2>&1; then
  tail -40 "$OUT/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

RUNS=(
  "+test=blend"
  "+test=same_pixel"
  "+test=formats"
  "+test=one_slice"
  "+test=ring"
  "+test=axi"
  "+test=reset_core"
  "+test=reset_ring"
  "+test=reset_both"
  "+test=latency"
  "+test=workload"
  "+test=random +seed=1"
)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

passed=0
failed=0
seed=1
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$OUT/$name.log"
  start=$(date +%s.%N)
  # The start state of every register and memory is random, as at power-up. The link monitor
  # must be bound into all eight slices.
  # shellcheck disable=SC2086
  "$OUT/obj/rop_tb" $run +verilator+rand+reset+2 +verilator+seed+$seed +link_monitors=8 +period_ns=0.943 \
    > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seed=$((seed + 1))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-5s %6.2f s  %s\n' "$name" "$verdict" "$(awk "BEGIN{print $end - $start}")" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
