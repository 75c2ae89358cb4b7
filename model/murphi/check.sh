#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
limit=300
threads=2

# TOOLS
if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found, installing the Debian package"
  apt-get install -y rumur >/dev/null 2>&1 || { apt-get update >/dev/null 2>&1 && apt-get install -y rumur >/dev/null 2>&1; }
fi
if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed and could not be installed"
  exit 2
fi
mkdir -p "$out"

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here"/*.m)
fi

# MODELS
failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$out/$name.log"

  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$model" >"$log" 2>&1; then
    echo "$name: FAIL, rumur could not translate the model (see $log)"
    failed=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "$name: FAIL, the verifier did not compile (see $log)"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" >>"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, timed out after $limit s"
    failed=1
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: PASS, ${states:-?} states, $seconds s"
  else
    reason=$(grep -A2 "error trace for the error" "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m1 -i "error" "$log" | sed 's/^[[:space:]]*//')
    echo "$name: FAIL, ${reason:-verifier exit $status}, ${states:-?} states, $seconds s (trace in $log)"
    failed=1
  fi
done

exit "$failed"
