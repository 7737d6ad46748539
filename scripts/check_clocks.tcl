# Insertion delay and skew of each clock over every sink, macro clock pins included
source flow/load.tcl

set failed 0
set judged 0
proc judge {passed item detail} {
  puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  incr ::failed [expr {!$passed}]
  incr ::judged
}

# design and parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_libraries SS
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
# The flow's estimates stand in until the database has extracted parasitics.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "INFO  design: $::env(CHECK_DEF), SS, parasitics $parasitics"

# The figures are of the tree itself, so the derates of the constraints come off.
unset_timing_derate

# sinks: clock pins of flip-flops, latches and macros, not of clock gates
set block [ord::get_db_block]
set gates {}
set latencies {}
set unclocked {}
set macro_pins 0
# Spare flops, named by CHECK_UNCLOCKED, have their clock pins tied until a fix uses them; one
# that a fix took is judged like any other sink.
set spare_prefix ""
if {[info exists ::env(CHECK_UNCLOCKED)]} {
  set spare_prefix $::env(CHECK_UNCLOCKED)
}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [string match ${spare_prefix}*_lo* [$clock_net getName]]} {
      incr spares
      continue
    }
  }
  set name [$master getName]
  if {![dict exists $gates $name]} {
    dict set gates $name [get_property [lindex [get_lib_cells */$name] 0] is_clock_gate]
  }
  if {[dict get $gates $name]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} continue
    incr macro_pins [$master isBlock]
    set pin [sta::db_to_sta_pin $iterm]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    dict lappend latencies [get_name $clocks] [list $arrival [get_full_name $pin] $kind]
  }
}
if {$spare_prefix ne ""} {
  puts "INFO  sinks left out by name: $spares cells named ${spare_prefix}*"
}
set sinks [expr {[llength $unclocked] + [llength [concat {*}[dict values $latencies]]]}]
judge [expr {$sinks > 0 && [llength $unclocked] == 0}] "every sink has a propagated clock" \
  "$sinks sinks, [llength $unclocked] without a clock [lrange $unclocked 0 3]"

foreach clock [all_clocks] {
  judge [get_property $clock is_propagated] "[get_name $clock] propagated" \
    "[expr {[get_property $clock is_propagated] ? "through the built tree" : "ideal"}]"
}

# figures per clock
# The bound is the window that sign-off holds port registers to (30 ps either side of the
# mean arrival), applied to every sink of core_clk, so 60 ps from the earliest to the latest.
set skew_bound 60.0
foreach clock [lsort [dict keys $latencies]] {
  set sorted [lsort -real -index 0 [dict get $latencies $clock]]
  set total 0.0
  set macros 0
  foreach sink $sorted {
    set total [expr {$total + [lindex $sink 0]}]
    incr macros [expr {[lindex $sink 2] eq "macro"}]
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set mean [expr {$total / [llength $sorted]}]
  set skew [expr {$latest - $earliest}]
  puts [format "INFO  %s: %d sinks (%d macro pins), latency min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
    $clock [llength $sorted] $macros $earliest $latest $mean $skew]
  puts "INFO  $clock earliest $earliest_pin, latest $latest_pin"
  if {$clock eq "core_clk"} {
    judge [expr {$skew <= $skew_bound}] "core_clk skew" \
      [format "%.1f ps over every sink (at most %.0f ps)" $skew $skew_bound]
    set registers [lsearch -all -inline -index 2 $sorted register]
    judge [expr {$macros == $macro_pins}] "core_clk macro clock pins" "$macros of $macro_pins reached"
    puts [format "INFO  core_clk registers alone: skew %.1f ps" \
      [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]]
  }
}
judge [dict exists $latencies core_clk] "core_clk sinks" \
  "[expr {[dict exists $latencies core_clk] ? [llength [dict get $latencies core_clk]] : 0}] found"

puts [format "check_clocks %s (%d of %d items failed)" [expr {$failed ? "FAIL" : "PASS"}] $failed $judged]
exit [expr {$failed ? 1 : 0}]
