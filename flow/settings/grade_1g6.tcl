# Settings of the 1.6 GHz grade over release 1.2's, read after each stage's own settings

# ECO on the routed database
# Release 1.2's 28 ps margin aimed its sign-off near +30 ps. The grade needs only the 5 ps by
# which the flow reads setup worse than the sign-off, and a small guard, since every ps of
# margin swaps more cells to SLVT and shortens more hold paths.
set eco_setup_margin 12
