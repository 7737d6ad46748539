#!/bin/sh
# Runs a check on a bad input and passes only if the check fails on the expected item
set -u
expected=$1
shift
log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q -F -- "$expected" "$log"; then
  echo "PASS  selftest: fails as expected, $(grep -m1 -F -- "$expected" "$log")"
  rm -f "$log"
  exit 0
fi
tail -n 15 "$log"
echo "FAIL  selftest: exit status $status, no line '$expected' from: $*"
rm -f "$log"
exit 1
