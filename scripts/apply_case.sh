#!/bin/sh
# Applies a sed case of tests/cases to a copy of a flow output; the edit must change it
set -eu
mkdir -p "$(dirname "$3")"
sed -f "$1" "$2" > "$3"
if cmp -s "$2" "$3"; then
  echo "FAIL  selftest: $1 changes nothing in $2"
  exit 1
fi
echo "INFO  selftest: $3 is $2 edited by $1"
