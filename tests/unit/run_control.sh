#!/bin/sh
# Builds and runs the control unit testbench in Verilator; exits non-zero unless it prints PASS.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/control/unit}
threads=${THREADS:-3}
period_ps=${CORE_PERIOD_PS:-666}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -DCORE_PERIOD_PS="$period_ps" \
  --top-module control_tb --Mdir "$build" -o control_tb \
  "$rtl/prach_pkg.sv" \
  "$rtl/clock_gate.sv" \
  "$root/tests/models/ICGx2_ASAP7_75t_L.sv" \
  "$rtl/sync_bit.sv" \
  "$rtl/reg_port.sv" \
  "$rtl/reg_file.sv" \
  "$rtl/sequencer.sv" \
  "$rtl/buffer_reader.sv" \
  "$rtl/window_tracker.sv" \
  "$rtl/report_fifo.sv" \
  "$rtl/report_output.sv" \
  "$rtl/detector.sv" \
  "$root/tests/unit/control_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL control_tb (build)"
  exit 1
}

"$build/control_tb" "$@" | tee "$build/run.log"
grep -q "^PASS control_tb" "$build/run.log"
