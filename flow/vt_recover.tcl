# Threshold-voltage recovery on a timed database (sourced by flow/recover.tcl)
# In passes with falling slack thresholds, every logic cell and register whose worst setup slack
# (the least over its pins, over every loaded scene) lies above the pass's threshold goes one
# flavour slower: SLVT to LVT, LVT to RVT. The flavours share size and pins, so nothing moves.
# After each pass, a swapped cell that now lies under the guard goes back, until none does. The
# clock tree, the clock gates, spares, ties, taps and dont_touch cells stay as they are.

proc cell_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc vt_recoverable {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} { return 0 }
  if {[string match {TAPCELL*} $master] || [string match {TIE*} $master] || [string match {FILLER*} $master]
      || [string match {ICG*} $master] || [string match {DECAP*} $master]} { return 0 }
  if {[string match {clkbuf*} $name] || [string match {sram_clock*} $name] || [string match {spare_*} $name]
      || [string match {scan_lockup*} $name]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  # cells that drive a clock net belong to the tree
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[vt_slower $master] ne ""}]
}

# thresholds in ps, falling; guard in ps; returns a dict of swap class -> count
proc vt_recover {thresholds guard} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped [dict create]
  foreach threshold $thresholds {
    set pass {}
    foreach inst [$block getInsts] {
      if {![vt_recoverable $inst]} continue
      set slack [cell_setup_slack $inst]
      if {$slack < $threshold} continue
      set master [[$inst getMaster] getName]
      set slower [vt_slower $master]
      if {[$db findMaster $slower] eq "NULL"} continue
      lappend pass $inst $master
    }
    foreach {inst master} $pass {
      replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [vt_slower $master]
    }
    set reverted 0
    for {set round 1} {$round <= 20} {incr round} {
      set back {}
      foreach {inst master} $pass {
        if {[[$inst getMaster] getName] eq $master} continue
        if {[cell_setup_slack $inst] < $guard} {
          lappend back $inst $master
        }
      }
      if {![llength $back]} break
      foreach {inst master} $back {
        replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $master
        incr reverted
      }
    }
    set kept 0
    foreach {inst master} $pass {
      if {[[$inst getMaster] getName] eq $master} continue
      incr kept
      regexp {_ASAP7_75t_(L|SL|R)$} $master -> from
      dict incr swapped [dict get {SL "SLVT to LVT" L "LVT to RVT"} $from]
    }
    puts [format "vt_recover: threshold %s ps, %d cells tried, %d kept, %d taken back, setup WNS %.2f ps" \
      $threshold [expr {[llength $pass] / 2}] $kept $reverted [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  return $swapped
}
