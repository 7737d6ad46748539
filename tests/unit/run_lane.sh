#!/usr/bin/env bash
# Build and run the lane unit testbench: run_lane.sh [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_TB_WORK:-$root/build/lane/unit}
seed=${1:-1}

mkdir -p "$work"
verilator --binary --timing -j 3 -Wno-fatal --top-module lane_tb -Mdir "$work" -o lane_tb \
  "$root/rtl/prach_pkg.sv" \
  "$root/rtl/lane.sv" \
  "$root/rtl/zc_generator.sv" \
  "$root/rtl/zc_rom.sv" \
  "$root/rtl/zc_multiply.sv" \
  "$root/rtl/complex_multiply.sv" \
  "$root/rtl/product_sum.sv" \
  "$root/rtl/booth_encode.sv" \
  "$root/rtl/carry_save_reduce.sv" \
  "$root/rtl/ifft256.sv" \
  "$root/rtl/sdf_stage.sv" \
  "$root/rtl/twiddle_multiply.sv" \
  "$root/rtl/twiddle_rom.sv" \
  "$root/rtl/power_stage.sv" \
  "$root/rtl/profile_accumulator.sv" \
  "$root/rtl/sram_rf_128x64.sv" \
  "$root/rtl/sram_rf_64x64.sv" \
  "$root/rtl/sram_rf_32x46.sv" \
  "$root/rtl/sram_256x64.sv" \
  "$root/rtl/models/fakeregfile_128x64.sv" \
  "$root/rtl/models/fakeregfile_64x64.sv" \
  "$root/rtl/models/fakeregfile_32x46.sv" \
  "$root/rtl/models/fakeram_256x64.sv" \
  "$root/tests/unit/lane_tb.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  echo "FAIL lane_tb (build)"
  exit 1
}

"$work/lane_tb" "+seed=$seed" | tee "$work/lane_tb_$seed.log"
grep -q "^PASS lane_tb" "$work/lane_tb_$seed.log"
