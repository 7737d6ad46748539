# Slack of the excision_loop path group at SS and FF, written as the loop timing report
source flow/load.tcl

set failed 0
set judged 0
proc judge {passed item detail} {
  puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  incr ::failed [expr {!$passed}]
  incr ::judged
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set report [setting LOOP_REPORT]
if {$report eq "" || ([setting CHECK_NETLIST] eq "" && [setting CHECK_DEF] eq "")} {
  error "LOOP_REPORT and CHECK_NETLIST or CHECK_DEF must be set"
}
if {([setting CHECK_SPEF_SS] eq "") != ([setting CHECK_SPEF_FF] eq "")} {
  error "CHECK_SPEF_SS and CHECK_SPEF_FF go together"
}

# design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
set corners {SS FF}
read_libraries $corners
if {[setting CHECK_NETLIST] ne ""} {
  read_verilog [setting CHECK_NETLIST]
  link_design $design
  set source [setting CHECK_NETLIST]
} else {
  read_def [setting CHECK_DEF]
  set source [setting CHECK_DEF]
}
set ::clock_tree_built 1
set constraints [expr {[setting CHECK_SDC] ne "" ? [setting CHECK_SDC] : $sdc_func}]
read_sdc $constraints
source $platform/setRC.tcl

# parasitics
if {[setting CHECK_SPEF_SS] ne "" && [setting CHECK_SPEF_FF] ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [setting CHECK_SPEF_$corner]
  }
  set parasitics "extracted: SS [setting CHECK_SPEF_SS], FF [setting CHECK_SPEF_FF]"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, not extracted"
}

# slack by corner
file mkdir [file dirname $report]
set file [open $report w]
puts $file "excision_loop timing"
puts $file "design: $source"
puts $file "constraints: $constraints"
puts $file "parasitics: $parasitics"
puts $file "clocks propagated through the tree, derates as the constraints set them"
puts $file ""
puts $file [format "%-6s %-6s %10s %10s" corner check slack_ps endpoints]
set summary {}
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_group excision_loop -path_delay $delay -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      judge 0 "excision_loop $check $corner" "the group matches no path"
      puts $file [format "%-6s %-6s %10s %10d" $corner $check none 0]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    judge [expr {$slack >= 0}] "excision_loop $check $corner" \
      [format "worst slack %.1f ps over %d endpoints" $slack [llength $paths]]
    puts $file [format "%-6s %-6s %10.1f %10d" $corner $check $slack [llength $paths]]
  }
}
close $file

# worst path of each check
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set file [open $report a]
    puts $file "\n$check at $corner"
    close $file
    report_checks -path_group excision_loop -path_delay $delay -corner $corner \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report
  }
}
puts "INFO  parasitics: $parasitics"
puts "INFO  report: $report"
puts [format "loop_timing %s (%d of %d items failed)" [expr {$failed ? "FAIL" : "PASS"}] $failed $judged]
exit [expr {$failed ? 1 : 0}]
