# Shared steps of the ECO stages on the routed database

# Extracted parasitics into every scene of the session.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach scene [sta::get_scenes] {
    read_spef -corner [get_name $scene] $::build/$name.spef
  }
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Only new and resized cells may move while they are legalized, then the nets of every new,
# resized or moved cell lose their wires and are routed again.
proc legalize_and_route {before name} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[dict exists $before $cell] && [lindex [dict get $before $cell] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed [dict create]
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[dict exists $before $cell]
        && [dict get $before $cell] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {net_name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$name: [llength [$block getInsts]] cells, [dict size $before] before, [dict size $changed] nets routed again"
  global_route -end_incremental -congestion_report_file $::build/$name.congestion.rpt

  lassign [split $::route_layers -] bottom top
  detailed_route -output_drc $::build/$name.drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -verbose 1
}

proc eco_layers {} {
  set_routing_layers -signal $::route_layers -clock $::clock_route_layers
  foreach {layers adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
