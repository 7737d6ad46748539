# Antenna check, fill, the final database, then extraction and sign-off style reports
source flow/load.tcl
source flow/settings/route.tcl
set ::clock_tree_built 1
load_stage detail_route {SS FF}

check_antennas -report_file $build/final.antenna.rpt

# Plain fillers only: decaps beside routed wires can break spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_stage final
report_figures final
