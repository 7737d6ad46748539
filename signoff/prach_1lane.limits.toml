# Barbertonite-PRACH limits from the specification: the one-lane derivative
# Every bar of the 1.5 GHz block holds with LANES = 1, in the derivative's own outline.
kind = "block"
kit = "asap7"
# twice the 51,000 cells estimated for one lane, as a ceiling
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at SS, 2 mW for every SRAM
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeram_256x64 = 2.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666667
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

# the derivative's purpose: an occasion of 16 beams against 64 roots on one lane within 176.51 us
# at 1.5 GHz (264,765 lane cycles at 0.666667 ns)
[[goal]]
figure = "occasion_time_ns"
value = "bench_occasion_cycles * period_ns"
max = 176511

# the derivative has exactly one lane, as the capability register reports it
[[goal]]
figure = "bench_lanes"
min = 1
max = 1

# the outline fixed at RTL freeze from 62% starting utilization at 3:2 (die 214.380 x 143.640 um)
[[goal]]
figure = "die_area_um2"
max = 30794
