#!/bin/sh
# Build and run the reference model self-test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model"
mkdir -p "$build"

if ! verilator --binary --timing -j 2 -Wall -Wno-UNUSEDSIGNAL --top-module model_tb --Mdir "$build/obj" -o model_tb \
  "$root/model/prach_model_pkg.sv" "$root/tests/unit/model_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "FAIL: the self-test did not build"
  exit 1
fi

"$build/obj/model_tb" | tee "$build/model_tb.log"
grep -q '^PASS' "$build/model_tb.log"

# The check must also be seen to fail, on an expectation broken on purpose.
if "$build/obj/model_tb" +broken_expectation > "$build/model_tb_broken.log" 2>&1; then
  echo "FAIL: the self-test passed an expectation broken on purpose"
  exit 1
fi
grep -q '^FAIL' "$build/model_tb_broken.log"
grep '^MISMATCH\|^FAIL' "$build/model_tb_broken.log"
echo "broken expectation detected"
