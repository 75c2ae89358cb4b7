#!/bin/sh
# Times a top flat and on its block's timing view, SS for setup and FF for hold, with the top's
# derates and without. Exits non-zero unless the derates move the slack at every block pin by the
# same amount in both, within 1 ps. "run.sh old" writes the view as write_timing_model leaves it.
set -e

case_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$case_dir/../../.." && pwd)
way=${1:-new}
work=${WORK:-$root/build/views_ocv}/$way
export CASE_WAY=$way CASE_WORK=$work
export CASE_PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"

# The view is written in openroad, as the flow writes it
session() {
  tool=sta
  if [ "$1" = views ]; then
    tool=openroad
  fi
  log=$work/$1.$2.$3.log
  if ! CASE_STEP=$1 CASE_DERATES=$2 CASE_CORNER=$3 "$tool" -no_splash -exit "$case_dir/session.tcl" \
      > "$log" 2>&1 || grep -q '^Error\|^\[ERROR' "$log"; then
    echo "VIEWS OCV FAIL: $1 session at $3, see $log"
    exit 1
  fi
}

# SESSIONS, one corner each
for corner in ss ff; do
  session views 1 $corner
  for derates in 1 0; do
    session flat $derates $corner
    session model $derates $corner
  done
done

# COMPARISON
for corner in ss ff; do
  paste -d' ' "$work/flat.1.$corner.txt" "$work/model.1.$corner.txt" \
    "$work/flat.0.$corner.txt" "$work/model.0.$corner.txt"
done > "$work/compare.txt"

status=0
awk '
  function number(text) { return text ~ /^-?[0-9]+\.[0-9]+$/ }
  NF != 12 || $1 != $4 || $1 != $7 || $1 != $10 || $2 != $5 || $2 != $8 || $2 != $11 \
      || !number($3) || !number($6) || !number($9) || !number($12) {
    print "VIEWS OCV FAIL: unparsed line: " $0
    failed = 1
    next
  }
  {
    difference = $6 - $3
    nominal = $12 - $9
    error = difference - nominal
    verdict = (error <= 1.0 && error >= -1.0) ? "ok" : "MISMATCH"
    if (verdict != "ok") failed = 1
    printf "%-5s %-11s flat %8.2f  view %8.2f  difference %+7.2f  without derates %+7.2f  OCV %+7.2f ps  %s\n",
      $1, $2, $3, $6, difference, nominal, error, verdict
    count++
  }
  END {
    if (count != 8) {
      print "VIEWS OCV FAIL: " count " block pins timed, expected 8"
      failed = 1
    }
    exit failed
  }
' "$work/compare.txt" || status=1

if [ $status -eq 0 ]; then
  echo "VIEWS OCV PASS ($way view)"
else
  echo "VIEWS OCV FAIL ($way view)"
fi
exit $status
