# Global placement, timing driven
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
load_stage scan_insert

set_routing_layers -signal $route_layers -clock $clock_route_layers

# A first pass without the pins lets them go where their logic lies.
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -density $place_density

save_stage global_place
