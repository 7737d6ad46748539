# Global routing and repair on the routed estimates
source flow/load.tcl
source flow/settings/route.tcl
source tools/repair_scope.tcl
set ::clock_tree_built 1
load_stage cts {SS FF}

set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer

global_route -congestion_iterations 100 -congestion_report_file $build/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_unrepaired

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}[setup_repair_scope_options $route_setup_scope]
repair_timing -hold -hold_margin $route_hold_margin {*}[hold_repair_scope_options $route_hold_scope]
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route.incremental.rpt

estimate_parasitics -global_routing
report_stage global_route
report_figures global_route
save_stage global_route
