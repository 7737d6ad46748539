# Metal-only change on release 1.1's routed database: spare cells wired by scripts/metal_patch.py
source flow/load.tcl
source flow/settings/route.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_libraries SS
read_db $::env(METAL_START)
read_constraints
eco_layers

set block [ord::get_db_block]
set before [cell_snapshot]
global_route -start_incremental

# connection edits
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_cell {name} {
  set cell [[ord::get_db_block] findInst $name]
  if {$cell eq "NULL"} {
    error "no cell $name"
  }
  return $cell
}

# A spare's input leaves its tie net only for a net of the patch.
proc rewire {cell pin net} {
  set iterm [[find_cell $cell] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc metal_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc metal_gate {cell inputs output_pin output} {
  foreach {pin net} $inputs {
    set old [[[find_cell $cell] findITerm $pin] getNet]
    if {$old eq "NULL" || ![string match spare_*_lo* [$old getName]]} {
      error "$cell/$pin is not a free spare input"
    }
    rewire $cell $pin [find_net $net]
  }
  set iterm [[find_cell $cell] findITerm $output_pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$cell/$output_pin already drives [[$iterm getNet] getName]"
  }
  $iterm connect [find_net $output]
  touch [find_net $output]
}

# A new register is a spare scan flop: its reset gate takes the data, its clock joins the
# leaf of the reference register, and it enters the scan chain after the predecessor.
proc metal_register {flop gate data output reference predecessor} {
  rewire $gate A [find_net $data]
  rewire $gate B [find_net $data]
  set register [find_cell $flop]
  [$register findITerm QN] connect [find_net $output]
  touch [find_net $output]
  rewire $flop CLK [[[find_cell $reference] findITerm CLK] getNet]

  set chain [[[find_cell $predecessor] findITerm QN] getNet]
  set next {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "$predecessor has [llength $next] scan successors"
  }
  set successor [[lindex $next 0] getInst]
  rewire $flop SE [[$successor findITerm SE] getNet]
  rewire [$successor getName] SI [find_net $output]
  rewire $flop SI $chain
  dict set ::chain_inserts $flop $predecessor
}

proc metal_hookup {cell pin net} {
  rewire $cell $pin [find_net $net]
}

set chain_inserts [dict create]
source $build/metal_changes.tcl

# Every touched net loses its wires and is routed again; no cell moves.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $build/metal_logic.nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
puts "metal_logic: [dict size $touched] nets touched, [dict size $chain_inserts] flops in scan chains"

global_route -end_incremental -congestion_report_file $build/metal_logic.congestion.rpt
lassign [split $route_layers -] bottom top
detailed_route -output_drc $build/metal_logic.drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

# The cells must be those of the start, in the same places.
set after [cell_snapshot]
if {$after ne $before} {
  set changed {}
  dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
      lappend changed $name
    }
  }
  error "cells changed: [llength $changed] [lrange $changed 0 9]"
}
save_stage metal_logic
