# Power grid settings: width, spacing and pitch of each layer's straps
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096 5.4}
# over macros: at least two pairs on the narrowest one
set macro_strap {0.12 0.072 2.7}
set m7_strap {0.544 0.544}
set mesh_strap {1.6 1.6 24.0}
set pin_edge_clearance 3.24

# The top routes its own buses on M7 over a third of the block, in north-south bands that
# start east of the lane heads and the buffer reader (whose cells reach x 144 um).
set m7_band_start 0.58
set m7_band_width_max 21.0
set m7_band_count_min 4
