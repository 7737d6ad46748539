# Wiring-only repair of release 1.2: a spare buffer on each net of the change that breaks the
# slew limit, taking the loads far from the driver
source flow/load.tcl
source flow/settings/route.tcl
source flow/settings/metal.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_libraries SS
read_db $build/metal_logic.odb
read_constraints
read_extracted metal_logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [cell_snapshot]

# slew violators on the nets that the change touched
set change_nets {}
set file [open $build/metal_logic.nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  lappend change_nets $name
}
close $file
report_check_types -max_slew -violators > $build/metal_repair.slew_before.rpt
set violating [dict create]
foreach net_name $change_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    foreach property {actual_rise_transition_max actual_fall_transition_max} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $metal_slew_limit_ps} {
        dict set violating $net_name $net
      }
    }
  }
}
puts "metal_repair: [dict size $violating] nets of the change over $metal_slew_limit_ps ps"

global_route -start_incremental
set touched [dict create]
set edits [open $build/metal_repair_changes.tcl w]
puts $edits "# written by flow/metal_repair.tcl"

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare buffer is free while its input is on its cluster's tie net and its output is open.
proc free_buffer {point} {
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::metal_buffer_master} continue
    if {![string match spare_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![string match spare_*_lo* [$input getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    set gap [distance [centre $inst] $point]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no free spare $::metal_buffer_master"
  }
  return $best
}

dict for {net_name net} $violating {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "$net_name has no driving cell"
  }
  set source [centre [$driver getInst]]
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {[distance [centre [$iterm getInst]] $source] > $metal_split_um * $dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    error "$net_name breaks the slew limit with no load beyond $metal_split_um um"
  }
  set buffer [free_buffer $source]
  set tie [[$buffer findITerm A] getNet]
  dict set touched [$tie getName] $tie
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set far_net [odb::dbNet_create $block ${net_name}_far]
  [$buffer findITerm Y] connect $far_net
  set moved {}
  foreach iterm $far {
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $far_net
  }
  dict set touched $net_name $net
  dict set touched [$far_net getName] $far_net
  puts $edits "metal_gate [list [$buffer getName]] {A [list $net_name]} Y [list [$far_net getName]]"
  puts $edits "# [$far_net getName] takes [join $moved { }]"
  puts "metal_repair: [$buffer getName] on $net_name takes [join $moved { }]"
}
close $edits

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $build/metal_repair.nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file

global_route -end_incremental -congestion_report_file $build/metal_repair.congestion.rpt
lassign [split $route_layers -] bottom top
detailed_route -output_drc $build/metal_repair.drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

set after [cell_snapshot]
if {$after ne $before} {
  error "cells changed in the repair"
}
save_stage metal_repair
