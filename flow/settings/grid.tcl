# Power grid settings: width, spacing and pitch of each layer's straps
# The widths and pitches follow from the drop budget in the specification (Power grid). Widths
# are odd multiples of each layer's minimum width, since the layout rules bar even ones.
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.544 0.096 5.4}
# over macros: a strap pair every 1.08 um, so that every few microns of each M4 rail have a
# strap above them
set macro_strap {0.216 0.072 1.08}
# M7 pairs every 5.4 um west of the bands, one pair in each gap between bands
set m7_strap {0.544 0.544 5.4}
set m7_band_clearance 1.0
# widest M8 and M9 that the layout rules allow, at the spacing that they need for that width
set mesh_strap {2.0 1.2 6.4}
set pin_edge_clearance 3.24

# The top routes its own buses on M7 over a third of the block, in north-south bands that
# start east of the lane heads and the buffer reader (whose cells reach x 144 um).
set m7_band_start 0.58
set m7_band_width_max 21.0
set m7_band_count_min 4
