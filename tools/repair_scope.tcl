# The setup repair's scope in the layout tool's own terms, for the flow's stages (flow/*.tcl),
# which name it only as a setting: route_setup_scope "all" (the default) lets the repair size
# every cell for slack and area, "failing" limits it to the cells of failing paths, which the
# layout tool's repair_timing takes as its own option -few_cells (OpenROAD's command has none).
proc setup_repair_scope_options {scope} {
  switch -- $scope {
    all { return {} }
    failing { return {-few_cells} }
    default { error "setup repair scope $scope: all or failing" }
  }
}

# The hold repair's scope: "all" lets the repair pad every end near its margin, as the tool's
# repair_timing -hold does by default; "missed" repairs only the ends under the margin, which the
# tool takes as its own option -hold_missed_only (OpenROAD's command has none).
proc hold_repair_scope_options {scope} {
  switch -- $scope {
    all { return {} }
    missed { return {-hold_missed_only} }
    default { error "hold repair scope $scope: all or missed" }
  }
}
