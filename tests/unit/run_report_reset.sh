#!/bin/sh
# Builds and runs the report path reset testbench in Verilator, and fails unless it prints PASS
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-build/unit/report}
case $build_dir in
  /*) build=$build_dir ;;
  *) build=$root/$build_dir ;;
esac
period_ps=${CORE_PERIOD_PS:-666}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -DCORE_PERIOD_PS="$period_ps" \
  --top-module report_reset_tb --Mdir "$build" -o report_reset_tb \
  "$root/rtl/clock_gate.sv" \
  "$root/tests/models/ICGx2_ASAP7_75t_L.sv" \
  "$root/rtl/window_tracker.sv" \
  "$root/rtl/report_fifo.sv" \
  "$root/rtl/report_output.sv" \
  "$root/rtl/detector.sv" \
  "$root/tests/unit/report_reset_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL report_reset_tb (build)"
  exit 1
}

status=0
"$build/report_reset_tb" "$@" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^PASS report_reset_tb" "$build/run.log"; then
  grep -q "^FAIL report_reset_tb" "$build/run.log" || echo "FAIL report_reset_tb (no verdict, exit status $status)"
  exit 1
fi
