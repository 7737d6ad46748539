# Routing settings
# Over the macros M6 is the only horizontal layer left and the straps already take a
# third of it, so it keeps more of its tracks for global routing.
set route_adjustments {M2-M5 0.25 M6-M7 0.10}
set route_setup_margin 5
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
