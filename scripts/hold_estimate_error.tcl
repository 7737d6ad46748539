# Hold slack of every timing end of one routed layout on the flow's three views of its wires:
# the placement estimate (what the tree's repair sees), the global route estimate (what the
# global route's repair sees) and the extraction (what the ECO stages and the sign-off see).
# The netlist is the same in all three, so the differences are the estimates' own error.
#
#   ERROR_DB     the routed database (a detailed route stage, before any ECO)
#   ERROR_CORNER the corner (FF)
#   ERROR_SDC    the constraints (function or shift mode)
#   ERROR_OUT    the table: endpoint, then slack on placement, global route and extraction (ps)
#   ERROR_LIMIT  ends whose least slack of the three lies above this (ps) are left out (60)
#   ERROR_SIGNOFF_SPEF  optional: the sign-off's own parasitics of the same layout at the same
#                corner, for a fourth column (how far the flow's extraction lies from it)
source flow/load.tcl
source flow/settings/route.tcl

foreach name {ERROR_DB ERROR_CORNER ERROR_SDC ERROR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
}
foreach file [list $::env(ERROR_DB) $::env(ERROR_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set limit [expr {[info exists ::env(ERROR_LIMIT)] ? $::env(ERROR_LIMIT) : 60.0}]

read_libraries $::env(ERROR_CORNER)
read_db $::env(ERROR_DB)
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(ERROR_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_wire_rc -clock -layer $clock_wire_layer

# the timing ends: every input pin of a register or macro that has a hold check, and output ports
proc end_slacks {} {
  set slacks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
      set pin [sta::db_to_sta_pin $iterm]
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks [get_full_name $pin] $slack
      }
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}

estimate_parasitics -placement
set placement [end_slacks]
puts "INFO  [dict size $placement] timing ends on placement estimates"

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set routed_estimate [end_slacks]
puts "INFO  [dict size $routed_estimate] timing ends on global route estimates"

# Timing sees the extraction only once it is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ERROR_OUT).spef
read_spef $::env(ERROR_OUT).spef
set extracted [end_slacks]
file delete $::env(ERROR_OUT).spef
set signoff_spef [expr {[info exists ::env(ERROR_SIGNOFF_SPEF)] ? $::env(ERROR_SIGNOFF_SPEF) : ""}]
if {$signoff_spef ne ""} {
  if {![file readable $signoff_spef]} {
    error "cannot read $signoff_spef"
  }
  read_spef $signoff_spef
  set signoff [end_slacks]
  puts "INFO  [dict size $signoff] timing ends on the sign-off's parasitics"
}
puts "INFO  [dict size $extracted] timing ends on extracted wires"

set file [open $::env(ERROR_OUT) w]
puts $file "# hold slack (ps) of $::env(ERROR_DB) at $::env(ERROR_CORNER), $::env(ERROR_SDC); ends under $limit ps in any view"
puts $file "endpoint\tplacement\tglobal_route\textracted[expr {$signoff_spef ne {} ? "\tsignoff" : ""}]"
set kept 0
dict for {end slack} $extracted {
  if {![dict exists $placement $end] || ![dict exists $routed_estimate $end]} {
    error "$end has a slack on extracted wires but not on both estimates"
  }
  set p [dict get $placement $end]
  set g [dict get $routed_estimate $end]
  if {min($p, $g, $slack) > $limit} continue
  set line [format "%s\t%.2f\t%.2f\t%.2f" $end $p $g $slack]
  if {$signoff_spef ne ""} {
    if {![dict exists $signoff $end]} {
      error "$end has a slack on extracted wires but not on the sign-off's"
    }
    append line [format "\t%.2f" [dict get $signoff $end]]
  }
  puts $file $line
  incr kept
}
close $file
puts "INFO  $kept ends written to $::env(ERROR_OUT)"
