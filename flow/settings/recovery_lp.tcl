# Settings of the 1.5 GHz recovery (release 1.5, prach_lp) over the block's, read after each
# stage's own settings. Release 1.2's netlist, outline, pins, floorplan and constraints stand;
# what changes is how the clock tree, the hold repair and the last stage spend cells.

# clock tree
# Scan chains are ordered by clock leaf once the tree stands, as in the 1.6 GHz grade (run G3:
# scan hold buffers from 4,396 to 660).
set scan_order_by_leaf 1

# Each SRAM clock buffer is fed high enough in the tree that its clock pins come no later than
# the earliest register that writes the memory (the memory views hold their inputs for 50 ps
# behind a register and one gate, run L0), but no more than the block's 25 ps ahead of the mean
# register arrival: in run L1c a profile memory 53 ps ahead took the skew over every sink to
# 63.5 ps.
set sram_clock_lead 0
set sram_clock_levels 3
# A level is too coarse for the 25 ps window, and in run L3 five SRAMs stayed 17 to 26 ps late
# and took 902 hold buffers at their pins. Those are fed from the level above through one step
# buffer, the slowest first.
set sram_clock_step_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}

# power grid
# The 1.6 GHz grade's M7 pairs every 2.7 um west of the bands, which keep release 1.2's places
# and add one between each two (runs G3 and G4).
set m7_strap {0.544 0.544 2.7}
set m7_offset_pitch 5.4

# global route
# The tree's repair has sized every cell for slack and area; the global route's setup repair
# then changes the cells of failing paths alone. Run L1's second layout, with two failing ends
# there, resized 11,355 cells instead (3,459 larger, 7,759 in flavour), which took the SLVT share
# from 8.4% to 12.7% and added 106 um2.
set route_setup_scope failing

# hold margins
# The estimates of the tree's and the global route's repairs lie within -1.9 and +3.1 ps of the
# extraction at FF for 98% of the ends near hold (run L1 on the 1.6 GHz grade's and the
# derivative's routed layouts, scripts/hold_estimate_error.*), and the flow's extraction within
# -1.0 ps of the sign-off's. The routed repairs at FF aim at 2 ps, twice that 1%; the repairs
# before routing aim at that less the estimate's 99% overshoot, so that they add no buffer that
# the extraction would not ask for: 2 - 2.1 = 0 ps on placement, 2 - 3.1 = -1 ps on global routes.
# (specification, "Hold margins of the 1.5 GHz recovery")
set eco_hold_margin 2
set cts_hold_margin 0
set route_hold_margin -1

# Once any end falls under its margin on the global routes, the repair pads every end near it:
# on release 1.5.1's netlist 20 ends under -1 ps brought 622 buffers there (run L3a). The global
# route's repair therefore takes only the ends under the margin, and the routed hold ECOs pad
# the rest on extracted wires.
set route_hold_scope missed
# The routed hold ECOs likewise take only the ends under their margin: with 41 ends under 2 ps
# after routing, padding every end near it added 978 buffers in run L3 (826 at SRAM write pins).
set eco_hold_scope missed
# That padding had also covered five ingest ports that the sign-off reads 12 ps under this
# flow's FF figure (run L3d: -12.3 ps at ing_tuser[0], where the flow saw them above 2 ps), so
# the first routed hold ECO holds the core clock's input ports to 20 ps more.
set eco_port_hold_margin 20
# The sign-off read five SRAM write pins up to 5 ps under this flow's FF figure too (run L3e:
# -3.0 ps at a coherent buffer bank), so those pins are held to the SDC's 8 ps hold uncertainty
# plus 6 ps in the same repair.
set eco_sram_hold_uncertainty 14

# ECO on the routed database
# As in the 1.6 GHz grade: the flow reads setup about 5 ps worse than the sign-off, and a larger
# margin only swaps more cells to SLVT and shortens more hold paths.
set eco_setup_margin 12

# power recovery on the routed database
# Cells whose worst setup slack lies above each threshold in turn go one flavour slower, and
# those that take a path under the guard go back. The guard is the setup ECO's margin, so that
# the recovery leaves setup where the setup ECO left it. The thresholds fall in steps of about a
# fifth, since a step that swaps every cell of a long path at once takes most of them back
# (run L1: at 35 ps, 15,716 of 15,919).
set recover_thresholds {150 100 80 70 60 50 45 40 35 30 25 20}
set recover_setup_guard $eco_setup_margin

# fill: the fillers of all three flavours, since the placer fills each gap with the flavour of
# its neighbours' implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
