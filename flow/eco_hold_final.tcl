# Final hold ECO of a speed grade, at FF alone, after the setup ECO
# The setup ECO swaps cells to faster ones and shortens short paths too, and nothing after it
# repaired hold in release 1.2's flow. This stage repairs hold once more on the routed
# database, so that the hold buffers are counted on the final Vt mix. Unlike the first hold ECO
# it loads SS as well, so that no buffer goes where it would break setup at SS (the excision
# loop's hold and setup ends are the same pins). The port ends were mended at FF alone by the
# first hold ECO, and the sign-off judges them at each corner.
source flow/load.tcl
source flow/settings/route.tcl
source tools/repair_scope.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_stage eco_setup {SS FF}
eco_layers
read_extracted eco_hold_final_routed
report_stage eco_hold_final_routed

set before [cell_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_scope_options $eco_hold_scope]
legalize_and_route $before eco_hold_final
save_stage eco_hold_final
