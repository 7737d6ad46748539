# Placement and scan settings
set place_density 0.62
set place_setup_margin 10
set lockup_latch DLLx1_ASAP7_75t_L
