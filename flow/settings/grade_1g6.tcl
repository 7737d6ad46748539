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
