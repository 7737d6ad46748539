# Routing settings
# Over the macros M6 is the only horizontal layer left and the straps already take a
# third of it, so it keeps more of its tracks for global routing.
set route_adjustments {M2-M5 0.25 M6-M7 0.10}
set route_setup_margin 5
# what the global route's setup repair may change: all cells, or only those of failing paths
# (tools/repair_scope.tcl); a configuration may narrow it
set route_setup_scope all
# which ends the global route's hold repair takes: every end near its margin, or only those under
# it (tools/repair_scope.tcl); a configuration may narrow it
set route_hold_scope all
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database
# The flow's extraction reads setup about 5 ps worse than the sign-off's (run R14: +18.6
# against +23.3 ps), so a margin of 28 ps keeps the sign-off's setup slack near +30 ps. Hold is
# repaired at FF alone, where the flow and the sign-off agree, to 5 ps.
set eco_setup_margin 28
set eco_hold_margin 5
# which ends the routed hold ECOs take, as the global route's: all near the margin, or only under it
set eco_hold_scope all
