# Port buffers, electrical repair, detailed placement and setup repair
source flow/load.tcl
source flow/settings/place.tcl
load_stage scan_stitch

set_routing_layers -signal $route_layers -clock $clock_route_layers
estimate_parasitics -placement

# The pin reserves only held global placement back. Legalization and the hold buffers
# after the clock tree may use the room.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

buffer_ports
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

estimate_parasitics -placement
report_stage detail_place_legal
report_figures detail_place_legal

repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
report_figures detail_place
save_stage detail_place
