# Detailed routing
source flow/load.tcl
source flow/settings/route.tcl
set ::clock_tree_built 1
load_stage global_route {SS FF}

lassign [split $route_layers -] bottom top
detailed_route -output_drc $build/detail_route.drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

save_stage detail_route
