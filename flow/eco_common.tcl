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

# A master's name without its threshold voltage: the kit's flavours of a cell share their
# size and pin shapes, and differ only in their implant layers.
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}

# Only new and resized cells may move while they are legalized, then the nets of every new,
# resized or moved cell lose their wires and are routed again. With keep_vt_swaps, a cell that
# only changed its threshold voltage counts as unchanged: it stays, and so do its wires.
proc legalize_and_route {before name {keep_vt_swaps 0}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    set master [[$inst getMaster] getName]
    if {$keep_vt_swaps && [dict exists $before $cell]} {
      set same [expr {[vt_base [lindex [dict get $before $cell] 0]] eq [vt_base $master]}]
    } else {
      set same [expr {[dict exists $before $cell] && [lindex [dict get $before $cell] 0] eq $master}]
    }
    if {$same && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {$keep_vt_swaps && [dict exists $before $cell]
        && [vt_base [lindex [dict get $before $cell] 0]] eq [vt_base [[$inst getMaster] getName]]
        && [lindex [dict get $before $cell] 1] eq [$inst getLocation]} {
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
