# Setup ECO on the routed database, at SS and FF in both modes, after the hold ECO
source flow/load.tcl
source flow/settings/route.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_stage eco_hold {SS FF}
eco_layers
read_extracted eco_setup_routed
report_stage eco_setup_routed

set before [cell_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
legalize_and_route $before eco_setup
save_stage eco_setup
