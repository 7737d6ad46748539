# Clock trees, the constraints on the built tree, and repair at SS and FF
source flow/load.tcl
source flow/settings/cts.tcl
load_stage detail_place {SS FF}

set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder gives macros a tree of their own, which reaches them well before the
# registers. Each SRAM clock pin comes off its net until the register tree stands, and is
# then hung on the leaf net of the nearest register that shared that net.
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set registers {}
    foreach other [[$iterm getNet] getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && [[$other getMTerm] getName] eq "CLK"} {
        lappend registers [$other getInst]
      }
    }
    if {[llength $registers]} {
      dict set hung $iterm $registers
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Each SRAM takes the leaf net of its nearest register.
set leaf_of {}
foreach {iterm registers} $hung {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach register $registers {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  dict lappend leaf_of [[$nearest findITerm CLK] getNet] $iterm
}

# SRAM leaf buffers
# An SRAM clock pin loads 25 fF, so two of them on a register leaf net double its load and
# the register clock slew goes past the limit. Each SRAM gets a buffer of its own beside
# that leaf buffer, fed from the same net, so that it keeps the latency of its registers.
set sram_buffers 0
set sram_feeds {}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {leaf iterms} $leaf_of {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "SRAM clock leaf [$leaf getName] has no tree buffer as its driver"
  }
  set feed [[[$driver getInst] findITerm A] getNet]

  set macros {}
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  dict for {macro pins} $macros {
    set name sram_clock_[incr sram_buffers]
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    lappend sram_feeds $buffer $leaf
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_buffer]
  }
}
puts "SRAM clock pins hung on the register tree: [dict size $hung], behind $sram_buffers SRAM leaf buffers"

if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source flow/scan_leaf_order.tcl
}

# port delays against the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clocks that come early
# Where the nearest register's leaf hangs higher in the tree than most, the buffer off that
# leaf's input reaches its SRAM well ahead of the registers. Such a buffer is fed from the
# leaf net itself, one leaf buffer later.
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set pin [sta::db_to_sta_pin $clock]
  set arrival [get_property $pin arrival_max_rise]
  if {[get_name [get_property $pin clocks]] eq "core_clk" && [string is double -strict $arrival]
      && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set later 0
foreach {buffer leaf} $sram_feeds {
  set latest {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend latest [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
  set early [expr {$mean - [tcl::mathfunc::max {*}$latest]}]
  if {$early > $sram_clock_early_limit} {
    set cell [get_cells [string map {\\ {}} [$buffer getName]]]
    unset_dont_touch $cell
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $leaf
    set_dont_touch $cell
    puts [format "SRAM clock buffer %s %.1f ps ahead of the mean register arrival %.1f ps: fed from %s" \
      [$buffer getName] $early $mean [$leaf getName]]
    incr later
  }
}
if {$later} {
  estimate_parasitics -placement
}

# SRAM clocks no later than the registers that write them
# A memory holds its inputs for a flat 50 ps behind a register and one gate, so an SRAM clock
# that comes after its write registers' clocks asks for hold buffers on every write bit. Where a
# configuration sets sram_clock_lead (ps), each SRAM buffer whose clock pins arrive later than
# the earliest write register less that lead is fed one tree level higher, up to
# sram_clock_levels levels, until it does not. A move that would bring the SRAM more than
# sram_clock_early_limit ahead of the mean register arrival is taken back, since the skew over
# every sink must stay within its bound. Arrivals are the tree's at SS on estimated wires.
if {[info exists sram_clock_lead]} {
  proc sram_buffer_feed {buffer net} {
    set cell [get_cells [string map {\\ {}} [$buffer getName]]]
    unset_dont_touch $cell
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set_dont_touch $cell
  }
  proc latest_arrival {iterms} {
    set latest {}
    foreach iterm $iterms {
      lappend latest [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
    return [tcl::mathfunc::max {*}$latest]
  }
  # the earliest clock arrival of the registers that feed an SRAM's inputs
  set write_arrival {}
  foreach {buffer leaf} $sram_feeds {
    set earliest {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $buffer} continue
      foreach input [$inst getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"
            || [[$input getMTerm] getName] in {clk rclk wclk}} continue
        foreach start [get_fanin -to [sta::db_to_sta_pin $input] -startpoints_only -flat] {
          if {[get_property $start is_port]} continue
          set arrival [get_property $start arrival_max_rise]
          if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend earliest $arrival
          }
        }
      }
    }
    if {[llength $earliest]} {
      dict set write_arrival $buffer [tcl::mathfunc::min {*}$earliest]
    }
  }
  set moved 0
  set kept_back {}
  for {set level 1} {$level <= $sram_clock_levels} {incr level} {
    set late {}
    dict for {buffer earliest} $write_arrival {
      if {$buffer in $kept_back} continue
      set sinks {}
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
          lappend sinks $iterm
        }
      }
      set arrival [latest_arrival $sinks]
      if {$level == 1} {
        dict set sram_before $buffer $arrival
      }
      if {$arrival > $earliest - $sram_clock_lead} {
        lappend late $buffer $arrival $earliest
      }
    }
    set this_level {}
    foreach {buffer arrival earliest} $late {
      set feed [[$buffer findITerm A] getNet]
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
          || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
        puts [format "SRAM clock buffer %s %.1f ps after its earliest write register: no tree level above %s" \
          [$buffer getName] [expr {$arrival - $earliest}] [$feed getName]]
        lappend kept_back $buffer
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      sram_buffer_feed $buffer $upper
      lappend this_level $buffer $feed
      puts [format "SRAM clock buffer %s %.1f ps at %.1f ps, earliest write register %.1f ps: fed from %s" \
        [$buffer getName] [expr {$arrival - $earliest}] $arrival $earliest [$upper getName]]
      incr moved
    }
    if {![llength $this_level]} break
    estimate_parasitics -placement

    # moves that take an SRAM too far ahead of the registers go back
    set back 0
    foreach {buffer feed} $this_level {
      set sinks {}
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
          lappend sinks $iterm
        }
      }
      set arrival [latest_arrival $sinks]
      if {$arrival < $mean - $sram_clock_early_limit} {
        sram_buffer_feed $buffer $feed
        lappend kept_back $buffer
        incr moved -1
        incr back
        puts [format "SRAM clock buffer %s would be %.1f ps ahead of the mean register arrival %.1f ps: fed from %s again" \
          [$buffer getName] [expr {$mean - $arrival}] $mean [$feed getName]]
      }
    }
    if {$back} {
      estimate_parasitics -placement
    }
  }
  # A whole level is 35 to 50 ps, more than the window between the earliest write register and
  # the early limit. An SRAM buffer still late after the levels above is fed from the next level
  # up through one step buffer, of the first of sram_clock_step_cells that brings its clock pins
  # within the window, and stays where it was if none does.
  if {[info exists sram_clock_step_cells]} {
    set steps 0
    dict for {buffer earliest} $write_arrival {
      set sinks {}
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
          lappend sinks $iterm
        }
      }
      set arrival [latest_arrival $sinks]
      if {$arrival <= $earliest - $sram_clock_lead} continue
      set feed [[$buffer findITerm A] getNet]
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
          || [[[$driver getInst] findITerm A] getNet] eq "NULL"} continue
      set upper [[[$driver getInst] findITerm A] getNet]

      set name [string map {_buffer _step} [$buffer getName]]
      set step [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_step_cells 0]] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$step findITerm A] connect $upper
      [$step findITerm Y] connect $net
      lassign [$buffer getLocation] x y
      $step setLocation $x $y
      $step setPlacementStatus PLACED
      sram_buffer_feed $buffer $net
      set chosen {}
      foreach master $sram_clock_step_cells {
        $step swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set stepped [latest_arrival $sinks]
        if {$stepped <= $earliest - $sram_clock_lead && $stepped >= $mean - $sram_clock_early_limit} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} {
        sram_buffer_feed $buffer $feed
        odb::dbInst_destroy $step
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        puts [format "SRAM clock buffer %s %.1f ps after its earliest write register: no step within the window" \
          [$buffer getName] [expr {$arrival - $earliest}]]
        continue
      }
      set_dont_touch [get_cells $name]
      incr steps
      puts [format "SRAM clock buffer %s from %.1f to %.1f ps, earliest write register %.1f ps: fed from %s through %s" \
        [$buffer getName] $arrival $stepped $earliest [$upper getName] $chosen]
    }
    puts "SRAM clock buffers fed through a step buffer: $steps"
  }

  # the table of the SRAM clocks against their write registers
  set file [open $build/cts.sram_clocks.txt w]
  puts $file "# SRAM clock buffer, clock pin arrival before and after, earliest write register (ps, SS, estimated wires)"
  dict for {buffer earliest} $write_arrival {
    set sinks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend sinks $iterm
      }
    }
    puts $file [format "%s %.1f %.1f %.1f %s" [$buffer getName] [dict get $sram_before $buffer] \
      [latest_arrival $sinks] $earliest [[[$buffer findITerm A] getNet] getName]]
  }
  close $file
  puts "SRAM clock buffers fed higher in the tree: $moved moves for [dict size $write_arrival] buffers"
}
report_stage cts_built

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_figures cts
report_clock_skew > $build/cts.skew.txt
save_stage cts
