#!/bin/sh
# Fails on any warning or error that the tool printed while reading the SDC
log=$1
test -f "$log" || { echo "check_sdc_log: no log $log"; exit 1; }
grep -q "CHECK SDC END" "$log" || { echo "check_sdc_log: $log has no end of the SDC"; exit 1; }
found=$(sed -n '/CHECK SDC BEGIN/,/CHECK SDC END/p' "$log" | grep -i -E "warning|error")
if [ -n "$found" ]; then
  echo "check_sdc_log: the SDC read with warnings in $log:"
  echo "$found"
  exit 1
fi
echo "check_sdc_log: $(grep -c 'CHECK SDC BEGIN' "$log") SDC files read clean in $log"
