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
