#!/bin/sh
# Builds and runs the configuration write window testbench in Verilator at two lanes and at one
# lane, and exits non-zero unless both runs print PASS.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit-write_window}
threads=${THREADS:-3}
period_ps=${CORE_PERIOD_PS:-666}

sources="$rtl/prach_pkg.sv $(ls "$rtl"/*.sv | grep -v '/prach_pkg.sv$') $(ls "$rtl"/models/*.sv)"

verdict=0
for lanes in 2 1; do
  folder="$build/lanes$lanes"
  mkdir -p "$folder"

  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ps/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DCORE_PERIOD_PS="$period_ps" -DPRACH_LANES="$lanes" \
    --top-module write_window_tb --Mdir "$folder" -o write_window_tb \
    $sources \
    "$root/tests/models/ICGx2_ASAP7_75t_L.sv" \
    "$root/model/prach_model_pkg.sv" \
    "$root/tests/unit/write_window_tb.sv" > "$folder/build.log" 2>&1 || {
    tail -n 40 "$folder/build.log"
    echo "FAIL write_window_tb (build, $lanes lanes)"
    exit 1
  }

  "$folder/write_window_tb" "$@" | tee "$folder/run.log"
  if ! grep -q "^PASS write_window_tb" "$folder/run.log"; then
    grep -q "^FAIL write_window_tb" "$folder/run.log" || echo "FAIL write_window_tb ($lanes lanes: no PASS line)"
    verdict=1
  fi
done
exit $verdict
