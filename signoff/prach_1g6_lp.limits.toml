# Barbertonite-PRACH limits from the specification: power and area recovery at 1.6 GHz
# Every bar of the 1.6 GHz grade holds, in release 1.3's outline and pins, with less cell area and power.
kind = "block"
kit = "asap7"
# twice the planned 80,000 cells, as a ceiling
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at SS; 2 mW for every SRAM at 1.5 GHz, scaled with the clock to 1.6 GHz
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.14
macro_mw.fakeram7_64x28 = 2.14
macro_mw.fakeregfile_128x64 = 2.14
macro_mw.fakeregfile_64x64 = 2.14
macro_mw.fakeregfile_32x46 = 2.14
macro_mw.fakeram_256x64 = 2.14

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# ingest, abutting neighbor
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
load_ff = 5

# reports, packer across the die
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
load_ff = 20

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained throughput: 262,144 lane cycles an occasion, plus 1% for fill and drain
[[goal]]
figure = "lane_cycles_per_occasion"
value = "bench_occasion_cycles * bench_lanes"
max = 264765

# outline fixed at RTL freeze: 3:2, 62% starting utilization, die 247.590 x 165.780 um
[[goal]]
figure = "die_area_um2"
max = 41046

# the grade's purpose: an occasion of 16 beams against 64 roots within 82.74 us at 1.6 GHz
# (264,765 lane cycles over two lanes at 0.625 ns)
[[goal]]
figure = "occasion_time_ns"
value = "bench_occasion_cycles * period_ns"
max = 82740

# two lanes, as the capability register reports them
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# standard-cell area below release 1.3's 14,597.7 um2 (run S8)
[[goal]]
figure = "cell_area_um2"
max = 14430

# workload power at SS below release 1.3's 170.35 mW on the same testbench (runs S8 and S13)
[[goal]]
figure = "power_mw"
max = 167.4
