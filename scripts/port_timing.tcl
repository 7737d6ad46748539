# Flat port timing of the routed block at one corner, in the terms of the Liberty view's arcs
source flow/load.tcl

foreach name {CHECK_CORNER CHECK_DB CHECK_SPEF CHECK_SDC PORT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
}
set corner $::env(CHECK_CORNER)
set report $::env(PORT_REPORT)

# design, constraints and parasitics
read_libraries $corner
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Each port is timed against its clock at the block's clock pin with no external delay and
# no uncertainty, as the model's arcs are. The constraints count port delays from a register
# clock pin, so those delays are replaced. Derates stay as the constraints set them.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
# Every port's clock is looked up before the first change, because each change sends the
# next lookup through a full timing update.
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  lappend ports [list $name [get_property $port direction] [get_property $port clock_domains]]
}
foreach entry $ports {
  lassign $entry name direction clock
  if {[llength $clock] != 1} continue
  if {$direction eq "input"} {
    unset_input_delay -clock $clock [get_ports $name]
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    unset_output_delay -clock $clock [get_ports $name]
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}
set_clock_uncertainty 0 [all_clocks]

proc worst {direction name delay} {
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  return [lindex [find_timing_paths $from [get_ports $name] -path_delay $delay -group_path_count 1] 0]
}

# Setup is the period less the slack and hold the negated slack, since data leaves the port
# at the clock edge. Outputs give the arrival of the late and the early path.
file mkdir [file dirname $report]
set file [open $report w]
puts $file "# port timing, corner $corner, design $::env(CHECK_DB), parasitics $::env(CHECK_SPEF)"
puts $file "# constraints $::env(CHECK_SDC), port delays and uncertainty zero, times in ps"
puts $file [format "%-16s %-6s %-8s %-6s %10s %s" port dir clock check value register]
set lines 0
foreach entry $ports {
  lassign $entry name direction clock
  if {[llength $clock] != 1} {
    puts $file [format "%-16s %-6s %-8s %-6s %10s %s" $name $direction - none - -]
    incr lines
    continue
  }
  set period [get_property $clock period]
  foreach delay {max min} {
    set path [worst $direction $name $delay]
    if {$path eq ""} {
      set check [expr {$delay eq "max" ? "late" : "early"}]
      puts $file [format "%-16s %-6s %-8s %-6s %10s %s" $name $direction [get_name $clock] $check - -]
      incr lines
      continue
    }
    set slack [get_property $path slack]
    if {$direction eq "input"} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
      set register_clock [get_property $path endpoint_clock]
      set register [get_property $path endpoint]
    } else {
      set check [expr {$delay eq "max" ? "late" : "early"}]
      set value [get_property $path arrival]
      set register_clock [get_property $path startpoint_clock]
      set register [get_property $path startpoint]
    }
    puts $file [format "%-16s %-6s %-8s %-6s %10.3f %s" $name $direction [get_name $register_clock] \
      $check $value [get_full_name $register]]
    incr lines
  }
}
puts $file "# end, $lines lines"
close $file
puts "INFO  port timing $corner: [llength $ports] ports, $lines lines in $report"
