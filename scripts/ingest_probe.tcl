# Hold slack around the ingest pin registers of a routed layout at one corner (review row LP-3):
# the port hops into the pin registers, the hops out of them into their first downstream stage,
# and the hops out of that stage, with the ends that a shift of both stages to an earlier clock
# would take under the hold margin.
#   PROBE_DEF, PROBE_SPEF  the routed layout and its extraction
#   PROBE_CORNER           the corner (FF)
#   PROBE_MARGIN           the hold margin of the routed repair (ps)
source flow/load.tcl
foreach name {PROBE_DEF PROBE_SPEF PROBE_CORNER PROBE_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_libraries $::env(PROBE_CORNER)
read_def $::env(PROBE_DEF)
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $sdc_func
source $platform/setRC.tcl
read_spef $::env(PROBE_SPEF)
set margin $::env(PROBE_MARGIN)

proc end_slacks {args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min {*}$args -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  if {![llength $slacks]} {
    error "no hold path for $args"
  }
  return [lsort -real $slacks]
}

proc summary {label slacks} {
  puts [format "INFO  %s: %d ends, least %.1f ps, median %.1f ps" $label [llength $slacks] \
    [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
}

set pin_clocks [get_pins -hierarchical {u_ingest.pin_*/CLK}]
summary "ports into the pin registers" [end_slacks -from [get_ports {ing_tdata* ing_tuser* ing_tvalid}]]
summary "pin registers into the next stage" [end_slacks -from $pin_clocks]

# the first downstream stage: the registers at the ends of the pin registers' paths
set next {}
foreach path [find_timing_paths -path_delay min -from $pin_clocks -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set clock [get_pins -quiet [regsub {/[A-Z]+$} [get_full_name [$path pin]] {/CLK}]]
  if {[llength $clock]} {
    dict set next [get_full_name $clock] $clock
  }
}
puts "INFO  [llength $pin_clocks] pin registers, [dict size $next] registers in the next stage"
set after [end_slacks -from [dict values $next]]
summary "next stage onwards" $after
foreach shift {10 20 30} {
  set under 0
  foreach slack $after {
    if {$slack - $shift < $margin} {
      incr under
    }
  }
  puts "INFO  both stages $shift ps earlier: $under ends onward from the next stage under $margin ps"
}
