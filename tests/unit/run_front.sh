#!/bin/sh
# Builds and runs the front unit testbench in Verilator.
# Usage: tests/unit/run_front.sh [seed]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FRONT_BUILD:-$root/build/front/unit}
seed=${1:-1}
mkdir -p "$build"

# Behavioural model of the clock gate cell, for simulation only.
cat > "$build/ICGx2_ASAP7_75t_L.sv" <<'MODEL'
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_tb -Mdir "$build/obj" -I"$root/rtl" \
  "$root/rtl/ingest.sv" "$root/rtl/combiner.sv" "$root/rtl/excision.sv" \
  "$root/rtl/coherent_buffer.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/sram_64x28.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/models/fakeram_256x128.sv" \
  "$root/rtl/models/fakeram7_64x28.sv" "$build/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/front_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL: testbench build"
  exit 1
}

"$build/obj/Vfront_tb" +seed="$seed" | tee "$build/run.log"
if ! grep -q '^PASS$' "$build/run.log"; then
  exit 1
fi

# The same run with one expected kept count off by one must fail, or the checks are not working.
"$build/obj/Vfront_tb" +seed="$seed" +broken > "$build/broken.log" || true
if ! grep -q '^FAIL' "$build/broken.log"; then
  echo "FAIL: a broken expectation was not detected"
  exit 1
fi
echo "broken expectation detected: $(grep '^ERROR' "$build/broken.log" | head -1)"
