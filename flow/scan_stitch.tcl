# Scan chains by location after global placement
source flow/load.tcl
source flow/settings/place.tcl
load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

# The port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port reaches [[$iterm getInst] getName]"
}

proc unescaped {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# chain items
# A synchronizer's three stages stay together and in order, so that no chain ends on or
# leaves from a first or second stage. Each item is {x y domain flops}.
set synchronizers {}
set items {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set domain [clock_port [$inst findITerm CLK]]
  if {[regexp {^(.*)\.stage([123])\$} [unescaped $inst] -> owner stage]} {
    dict set synchronizers $owner $stage [list $x $y $domain $inst]
    continue
  }
  lappend items [list $x $y $domain [list $inst]]
}
dict for {owner stages} $synchronizers {
  if {[dict size $stages] != 3} {
    error "synchronizer $owner has stages [dict keys $stages]"
  }
  lassign [dict get $stages 1] x y domain
  set flops [lmap stage {1 2 3} {lindex [dict get $stages $stage] 3}]
  lappend items [list $x $y $domain $flops]
}
set flop_count 0
foreach item $items {
  incr flop_count [llength [lindex $item 3]]
}

# Slices of equal flop count from west to east, one a chain. Each chain runs north up the
# west half of its slice and back south down the east half, so that it starts and ends
# near its pins on the south edge. Register-clock flops go first, ahead of a lockup latch.
set items [lsort -real -index 0 $items]
set chains {}
set chain {}
set count 0
foreach item $items {
  lappend chain $item
  incr count [llength [lindex $item 3]]
  if {$count >= ($flop_count * ([llength $chains] + 1)) / $scan_chains} {
    lappend chains $chain
    set chain {}
  }
}
if {[llength $chain]} {
  lappend chains $chain
}

proc ordered {chain} {
  set half [expr {[llength $chain] / 2}]
  set west [lsort -real -index 1 [lrange $chain 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $chain $half end]]
  set register {}
  set core {}
  foreach item [concat $west $east] {
    if {[lindex $item 2] eq "reg_clk"} {
      lappend register $item
    } else {
      lappend core $item
    }
  }
  return [list $register $core]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Their tie cells and buffers go once nothing else
# reads them.
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} break
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set lockup_master [$db findMaster $lockup_latch]
set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign [ordered $chain] register core
  set previous [port_net scan_in\[$index\]]
  set length 0
  set lockup [expr {[llength $register] && [llength $core]}]
  puts $report "chain $index scan_in\[$index\]"
  foreach item [concat $register $core] {
    if {$lockup && [lindex $item 2] ne "reg_clk"} {
      set last [lindex $register end 3 end]
      # The latch and its output net get different names, since netlist readers keep
      # cells and nets in one name space.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$index]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm Q] connect $previous
      puts $report "  lockup [$latch getName]"
      set lockup 0
    }
    foreach flop [lindex $item 3] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $report "  [lindex $item 2] [unescaped $flop]"
      incr length
    }
  }
  free_output scan_out\[$index\]
  [$block findBTerm scan_out\[$index\]] connect $previous
  puts $report "  scan_out\[$index\] length $length"
  puts "chain $index: $length flops, [llength $register] register clock items"
  incr index
}
close $report
global_connect

save_stage scan_stitch
