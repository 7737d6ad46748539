# Hold buffers of a routed layout, each chain with the hold paths through it and their clock ends
source flow/load.tcl

foreach name {HOLD_DEF HOLD_SPEF HOLD_CORNER HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
}
set corner $::env(HOLD_CORNER)
set constraints [expr {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne "" ? $::env(HOLD_SDC) : $sdc_func}]
# HOLD_SPEF=placement times an unrouted stage on the flow's placement estimates.
set estimated [expr {$::env(HOLD_SPEF) eq "placement"}]
set inputs [list $::env(HOLD_DEF) $constraints]
if {!$estimated} {
  lappend inputs $::env(HOLD_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# design, constraints and parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_libraries $corner
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
# The flow repairs hold with scan_en free, so the shift paths into the scan inputs are timed
# here as the repair saw them.
set ::scan_en_free 1
read_sdc $constraints
source $platform/setRC.tcl
if {$estimated} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $::env(HOLD_SPEF)
}

puts "INFO  crpr enabled [sta::crpr_enabled], mode $::sta_crpr_mode"

# hold buffer chains
# A chain starts at a hold buffer whose input is not driven by another one and takes every
# hold buffer that it feeds. Its sinks are the other pins and ports on those nets.
set block [ord::get_db_block]
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold [$inst getName] $inst
  }
}
if {![dict size $hold]} {
  error "$::env(HOLD_DEF) has no cell named hold<N>"
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return {}
  }
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

set chains {}
dict for {name inst} $hold {
  set net [[$inst findITerm A] getNet]
  set source [driver_of $net]
  if {![llength $source]} {
    error "$name: no driver on [$net getName]"
  }
  if {[dict exists $hold [lindex $source 0]]} continue

  set members {}
  set sinks {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set frontier [lassign $frontier member]
    lappend members [$member getName]
    foreach iterm [[[$member findITerm Y] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other eq $member} continue
      if {[dict exists $hold [$other getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend frontier $other
      } else {
        lappend sinks [list [$other getName] [[$iterm getMTerm] getName] [[$other getMaster] isBlock]]
      }
    }
    foreach bterm [[[$member findITerm Y] getNet] getBTerms] {
      lappend sinks [list port [$bterm getName] 0]
    }
  }
  if {![llength $sinks]} {
    error "$name: the chain feeds nothing"
  }

  # cause, in the order that scripts/hold_buffers.py takes
  set cause others
  if {[lsearch -index 2 $sinks 1] >= 0} {
    set cause sram
  } elseif {[lindex $source 0] eq "port" || [lsearch -index 0 $sinks port] >= 0} {
    set cause ports
  } elseif {[llength [lsearch -all -index 1 -not $sinks SI]] == 0} {
    set cause scan
  }
  dict set chains $name [list $members $source $sinks $cause]
}
set chained 0
dict for {name chain} $chains {
  incr chained [llength [lindex $chain 0]]
}
if {$chained != [dict size $hold]} {
  error "chains hold $chained of [dict size $hold] hold buffers"
}
puts "INFO  [dict size $hold] hold buffers in [dict size $chains] chains"

# Path pins run from the clock source to the endpoint. The clock pins of the launch are those
# before the first data point; a port start has none.
proc clock_pins {path first} {
  set pins {}
  foreach pin [lreverse [$path pins]] {
    if {$pin eq $first} break
    lappend pins $pin
  }
  return $pins
}

set clock_gate {}
proc gates_on {pins} {
  set gates {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {![dict exists $::clock_gate $master]} {
      dict set ::clock_gate $master [get_property [get_property $cell liberty_cell] is_clock_gate]
    }
    if {[dict get $::clock_gate $master]} {
      lappend gates [get_full_name $cell]
    }
  }
  return [join [lsort -unique $gates] ,]
}

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_full_name [get_property $pin instance]]
}

set kinds {}
proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  if {![dict exists $::kinds $master]} {
    set library_cell [get_property $cell liberty_cell]
    set kind register
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      set kind memory
    } elseif {[get_property $library_cell is_clock_gate]} {
      set kind clock_gate
    }
    dict set ::kinds $master $kind
  }
  return [dict get $::kinds $master]
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Delay of the hold buffer stages on a path: the buffers' cell arcs and the wires into them.
proc buffer_stages {points} {
  set previous ""
  set buffers {}
  set delay 0.0
  set stages 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [instance_of $pin]
    set output [expr {$cell ne "port" && [get_property $pin direction] eq "output"}]
    if {[dict exists $::hold $cell]} {
      if {$previous ne ""} {
        set delay [expr {$delay + $arrival - $previous}]
      }
      if {$output} {
        lappend buffers $cell
      }
    } elseif {$previous ne ""} {
      incr stages $output
    }
    set previous $arrival
  }
  return [list $buffers [format %.3f $delay] $stages]
}

# hold paths through each chain
# One path to each endpoint through the chain's first buffer.
set paths_limit 2000
set rows {}
set objects {}
set empty {}
dict for {name chain} $chains {
  lassign $chain members source sinks cause
  set ends [find_timing_paths -path_delay min -through [get_pins $name/A] \
    -endpoint_path_count 1 -group_path_count $paths_limit]
  if {![llength $ends]} {
    lappend empty $name
    continue
  }
  if {[llength $ends] >= $paths_limit} {
    error "$name: $paths_limit or more paths, raise the limit"
  }
  foreach end $ends {
    set points [get_property $end points]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set launch_pins [clock_pins [$end path] [get_property [lindex $points 0] pin]]
    set capture_pins [lreverse [[$end target_clk_path] pins]]
    lassign [buffer_stages $points] buffers buffer_delay stages

    set launch_clock "-"
    set launch_leaf "-"
    set launch_early [get_property [lindex $points 0] arrival]
    set launch_late $launch_early
    set from $start_pin
    if {[llength $launch_pins]} {
      set from [lindex $launch_pins end]
      set launch_clock [get_full_name $from]
      set launch_early [get_property $from arrival_min_rise]
      set launch_late [get_property $from arrival_max_rise]
      set launch_leaf [instance_of [lindex $launch_pins end-1]]
    }
    set capture_pin [lindex $capture_pins end]
    set capture_leaf "-"
    set capture_early [ps [$end target_clk_arrival]]
    if {[llength $capture_pins] > 1} {
      set capture_leaf [instance_of [lindex $capture_pins end-1]]
      set capture_early [get_property $capture_pin arrival_min_rise]
    }

    # deepest pin on both clock paths
    set common "-"
    set common_depth 0
    foreach a $launch_pins b $capture_pins {
      if {$a ne $b} break
      set common [get_full_name $a]
      incr common_depth
    }

    set endpoint [get_full_name $end_pin]
    dict set objects [list $name $endpoint] [list $from $end_pin]
    dict set rows [list $name $endpoint] [list \
      chain $name buffers_in_chain [llength $members] cause $cause \
      start [get_full_name $start_pin] endpoint $endpoint \
      launch [instance_of $start_pin] capture [instance_of $end_pin] \
      launch_kind [kind_of $start_pin] capture_kind [kind_of $end_pin] \
      launch_clock $launch_clock capture_clock [get_full_name $capture_pin] \
      launch_leaf $launch_leaf capture_leaf $capture_leaf \
      launch_gates [gates_on $launch_pins] capture_gates [gates_on $capture_pins] \
      common $common common_depth $common_depth \
      launch_depth [llength $launch_pins] capture_depth [llength $capture_pins] \
      launch_early [format %.3f $launch_early] launch_late [format %.3f $launch_late] \
      capture_early [format %.3f $capture_early] capture_late [ps [$end target_clk_arrival]] \
      crpr [ps [$end check_crpr]] hold_time [ps [$end margin]] \
      uncertainty [format %.3f [expr {[get_property $end required] - [ps [$end target_clk_arrival]] \
        - [ps [$end margin]] - [ps [$end check_crpr]]}]] \
      arrival [format %.3f [get_property $end arrival]] required [format %.3f [get_property $end required]] \
      slack [format %.3f [get_property $end slack]] \
      buffers_on_path [llength $buffers] buffer_delay $buffer_delay logic_stages $stages \
      path_buffers [join $buffers ,]]
  }
}
if {![dict size $rows]} {
  error "no hold path passes any hold buffer"
}

# full reports of chosen chains, to read beside the table
if {[info exists ::env(HOLD_REPORT_CHAINS)] && $::env(HOLD_REPORT_CHAINS) ne ""} {
  set report [file rootname $::env(HOLD_OUT)].paths
  file delete $report
  foreach name $::env(HOLD_REPORT_CHAINS) {
    if {![dict exists $chains $name]} {
      error "HOLD_REPORT_CHAINS: $name heads no chain"
    }
    report_checks -path_delay min -through [get_pins $name/A] -format full_clock_expanded \
      -fields {input_pin} -digits 2 >> $report
  }
  puts "INFO  reports of [llength $::env(HOLD_REPORT_CHAINS)] chains in $report"
}

# The same paths without the derates, for the share of on-chip variation. A path that is
# not found again fails the script.
unset_timing_derate
dict for {key row} $rows {
  lassign [dict get $objects $key] from to
  set end [lindex [find_timing_paths -path_delay min -from $from \
    -through [get_pins [dict get $row chain]/A] -to $to] 0]
  if {$end eq ""} {
    error "[dict get $row chain]: no path to [dict get $row endpoint] without the derates"
  }
  set points [get_property $end points]
  set launch_early [get_property [lindex $points 0] arrival]
  set launch_late $launch_early
  if {[dict get $row launch_clock] ne "-"} {
    set launch_early [get_property $from arrival_min_rise]
    set launch_late [get_property $from arrival_max_rise]
  }
  dict set rows $key [concat $row [list \
    plain_launch_early [format %.3f $launch_early] plain_launch_late [format %.3f $launch_late] \
    plain_capture_late [ps [$end target_clk_arrival]] plain_crpr [ps [$end check_crpr]] \
    plain_arrival [format %.3f [get_property $end arrival]] \
    plain_slack [format %.3f [get_property $end slack]] \
    plain_buffer_delay [lindex [buffer_stages $points] 1]]]
}

# table
file mkdir [file dirname $::env(HOLD_OUT)]
set file [open $::env(HOLD_OUT) w]
puts $file "# hold paths through hold buffers, corner $corner, constraints $constraints, design $::env(HOLD_DEF)"
puts $file "# parasitics $::env(HOLD_SPEF), scan_en free, times in ps"
puts $file "# crpr_enabled [sta::crpr_enabled] crpr_mode $::sta_crpr_mode"
puts $file "# hold_buffers [dict size $hold] chains [dict size $chains] paths [dict size $rows]"
foreach name $empty {
  lassign [dict get $chains $name] members source sinks cause
  puts $file "# no_path $name [llength $members] $cause"
}
set columns [dict keys [lindex [dict values $rows] 0]]
puts $file [join $columns \t]
dict for {key row} $rows {
  puts $file [join [dict values $row] \t]
}
close $file

# chain members, for the count of buffers
set file [open [file rootname $::env(HOLD_OUT)].chains w]
dict for {name chain} $chains {
  lassign $chain members source sinks cause
  set pins {}
  foreach sink $sinks {
    lassign $sink cell pin block
    lappend pins [expr {$block ? "memory:$cell/$pin" : "$cell/$pin"}]
  }
  puts $file [join [list $name $cause [join $source /] [join $members ,] [join $pins ,]] \t]
}
close $file
puts "INFO  [dict size $rows] paths through [expr {[dict size $chains] - [llength $empty]}] chains,\
  [llength $empty] chains on no hold path, in $::env(HOLD_OUT)"
