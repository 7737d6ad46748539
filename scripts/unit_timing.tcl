# Timing of a synthesized netlist by unit, before layout: ideal clocks, no wires, SS.
# Environment: NETLIST, SDC, OUT (report file). Each failing endpoint belongs to the unit of its
# register's name (g_lane[0], u_excision, ...; "ports" for outputs), and the cells on its worst
# path are counted for that unit, so that each unit's SLVT need can be bounded before layout.
source flow/settings/common.tcl
foreach vt {L SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                 OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_lane\[\d+\])} $name -> unit]} { return $unit }
  if {[regexp {^(u_[a-z_]+)\.(u_[a-z_]+)} $name -> unit sub]} { return $unit.$sub }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
  return top
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}] -sort_by_slack]
set failing [dict create]
set worst [dict create]
set cells [dict create]
set slvt [dict create]
foreach end $ends {
  set pin [get_property $end endpoint]
  set inst [get_property $pin full_name]
  set unit [expr {[get_property $pin is_port] ? "ports" : [unit_of $inst]}]
  set slack [get_property $end slack]
  dict incr failing $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  foreach point [get_property $end points] {
    set p [get_property $point pin]
    if {[get_property $p is_port]} continue
    set cell [get_property $p instance]
    set cname [get_full_name $cell]
    if {[dict exists $cells $unit $cname]} continue
    dict set cells $unit $cname 1
    if {[string match *_SL [get_property [get_property $cell liberty_cell] name]]} {
      dict incr slvt $unit
    }
  }
}
set out [open $::env(OUT) w]
set total [llength [get_cells *]]
puts $out "netlist $::env(NETLIST), constraints $::env(SDC), SS, ideal clocks, no wires"
puts $out "cells $total, endpoints below [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}] ps: [llength $ends]"
puts $out [format "%-28s %9s %10s %12s %10s" unit endpoints worst_ps path_cells of_them_SL]
foreach unit [lsort [dict keys $failing]] {
  set n [dict size [dict get $cells $unit]]
  set s [expr {[dict exists $slvt $unit] ? [dict get $slvt $unit] : 0}]
  puts $out [format "%-28s %9d %10.1f %12d %10d" $unit [dict get $failing $unit] \
    [dict get $worst $unit] $n $s]
}
close $out
