# Settings of the 1.6 GHz grade over release 1.2's, read after each stage's own settings

# ECO on the routed database
# Release 1.2's 28 ps margin aimed its sign-off near +30 ps. The grade needs only the 5 ps by
# which the flow reads setup worse than the sign-off, and a small guard, since every ps of
# margin swaps more cells to SLVT and shortens more hold paths.
set eco_setup_margin 12

# clock tree
# Scan chains are ordered by clock leaf once the tree stands, so that fewer scan hops need hold
# buffers for the skew between leaves (run G2: 4,343 of the scan hold buffers sat on hops between
# leaves, 12 on hops within one).
set scan_order_by_leaf 1

# power grid
# With the chip's bump array shifted by half a pitch, the lowest VDD bumps are 37.5 um above
# the south edge, and lane 1's delay line and its clock buffer there dropped 2.99% on VDD
# (run G2). M7 pairs every 2.7 um west of the bands, twice release 1.2's, carry the current
# down that strip: 2.77% in the same layout otherwise (run G3).
set m7_strap {0.544 0.544 2.7}
# The pairs keep release 1.2's places and add one between each two of them, so that the
# abstract's M8 obstructions, which start at the first VDD strap, stay release 1.2's. At the
# band the last pair then stands 0.1 um west of release 1.2's extra pair, which is left out
# (run G4 lost that pair's VSS strap where both were drawn).
set m7_offset_pitch 5.4
