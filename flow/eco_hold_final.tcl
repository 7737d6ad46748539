# Final hold ECO of a speed grade, at FF alone, after the setup ECO
# The setup ECO swaps cells to faster ones and shortens short paths too, and nothing after it
# repaired hold in release 1.2's flow. This stage repairs hold once more on the routed
# database, in a session of FF alone as the first hold ECO does, so that the hold buffers are
# counted on the final Vt mix.
source flow/load.tcl
source flow/settings/route.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_stage eco_setup FF
eco_layers
read_extracted eco_hold_final_routed
report_stage eco_hold_final_routed

set before [cell_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
legalize_and_route $before eco_hold_final
save_stage eco_hold_final
