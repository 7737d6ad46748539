# Floorplan settings

# outline
# The core holds the synthesized cells and the macros at the starting utilization, in a
# 3:2 outline. The outline is frozen at RTL freeze: core_size holds the width and height
# derived from the netlist of run R9 (12,260.9 um2 of cells and 12,557.9 um2 of macros at
# 62%), so that later netlists no longer move it.
set utilization 0.62
set aspect 1.5
set core_size {245.430 163.620}
set core_margin 1.08

# macros
# register files whose rails the run-time views pull back from the pin edge
set rail_pullback {}
# macros whose pins the router enters on M4 alone
set m4_pin_entry {fakeregfile_128x64}
set macro_channel 8.64
set buffer_channel 12.96
set west_column 0.13
set detector_column 0.09
# IFFT delay lines along each lane, as shares of the lane's length from its head
set delay_lines {fakeregfile_128x64 0.18 fakeregfile_64x64 0.40 fakeregfile_32x46 0.58}
set macro_halo 1.08
# Keep-out in front of SRAM pins, held at this density in global placement for the hold
# buffers that the repair after the clock tree puts there
set pin_reserve_depth 4.32
set pin_reserve_density 40

# pins
set register_pin_zone {0.70 0.99}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
