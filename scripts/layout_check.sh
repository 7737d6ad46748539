#!/bin/sh
# Runs a layout check script, keeps its whole log and shows its result lines
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO)  |^[a-z_]+ (PASS|FAIL) ' "$log"
if [ "$status" -ne 0 ]; then
  grep -q -E '^[a-z_]+ (PASS|FAIL) ' "$log" || tail -n 5 "$log"
  echo "exit status $status, log $log"
fi
exit "$status"
