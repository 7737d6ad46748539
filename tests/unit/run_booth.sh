#!/bin/sh
# Builds and runs the Booth coder and power stage unit testbench: run_booth.sh [seed]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# The build folder is taken relative to the project root, so a copied tree builds in its own.
build=${BUILD_DIR:-build/unit/booth}
case $build in
  /*)
    echo "FAIL booth_tb: BUILD_DIR must be relative to the project root, not $build"
    exit 1
    ;;
esac
seed=${1:-1}
mkdir -p "$build"

verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module booth_tb --Mdir "$build/obj" -o booth_tb \
  rtl/booth_encode.sv \
  rtl/carry_save_reduce.sv \
  rtl/product_sum.sv \
  rtl/power_stage.sv \
  tests/unit/booth_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL booth_tb (build)"
  exit 1
}

status=0
"$build/obj/booth_tb" +seed="$seed" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS booth_tb$' "$build/run.log"; then
  echo "FAIL booth_tb: no PASS line in $build/run.log (exit status $status)"
  exit 1
fi
