# Spare-cell clusters on the routed database, for later metal-only changes
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
# release 1.1 placed them after its logic change; a grade places them on its routed design
load_stage [expr {[info exists ::env(FLOW_SPARES_INPUT)] ? $::env(FLOW_SPARES_INPUT) : "eco_logic"}] SS
eco_layers
set start_time [clock milliseconds]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The spares are found by name in the sign-off's lists, so no start name may share the prefix.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match spare_* [$object getName]]} {
    error "start database already holds [$object getName]"
  }
}

# keep-out: macro halos and the pin reserves in front of the SRAM pin edges
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($pin_reserve_depth * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$inst getOrient] eq "MY"} {
    lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    lappend zones [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
}

# rows and the cells on them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Free runs of sites in the row at y, between x0 and x1
proc free_runs {y x0 x1} {
  if {![dict exists $::segments $y]} {
    return {}
  }
  set blocked {}
  if {[dict exists $::taken $y]} {
    foreach interval [dict get $::taken $y] {
      lassign $interval bx0 bx1
      if {$bx1 > $x0 && $bx0 < $x1} {
        lappend blocked $interval
      }
    }
  }
  foreach zone $::zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$zy0 < $y + $::row_height && $zy1 > $y} {
      lappend blocked [list $zx0 $zx1]
    }
  }
  set runs {}
  foreach segment [dict get $::segments $y] {
    lassign $segment origin to orient
    set pieces [list [list [expr {max($origin, $x0)}] [expr {min($to, $x1)}]]]
    foreach interval $blocked {
      lassign $interval bx0 bx1
      set next {}
      foreach piece $pieces {
        lassign $piece start end
        if {$bx1 <= $start || $bx0 >= $end} {
          lappend next $piece
          continue
        }
        if {$bx0 > $start} {
          lappend next [list $start $bx0]
        }
        if {$bx1 < $end} {
          lappend next [list $bx1 $end]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece start end
      set start [expr {$origin + ($start - $origin + $::site_width - 1) / $::site_width * $::site_width}]
      set end [expr {$origin + ($end - $origin) / $::site_width * $::site_width}]
      if {$end > $start} {
        lappend runs [list $y $start $end $orient $origin]
      }
    }
  }
  return $runs
}

# Places for the cells of one cluster, nearest to its grid point first, widest cell first.
# Each place taken splits its run, so the cells of a cluster never overlap.
proc gather {gx gy names} {
  set reach [expr {round($::spare_reach * $::dbu)}]
  set runs {}
  set y_low [expr {$::core_y0 + ($gy - $reach - $::core_y0) / $::row_height * $::row_height}]
  for {set y [expr {max($y_low, $::core_y0)}]} {$y < $gy + $reach} {incr y $::row_height} {
    lappend runs {*}[free_runs $y [expr {$gx - $reach}] [expr {$gx + $reach}]]
  }
  set cells {}
  foreach name $names {
    lappend cells [list $name [[$::db findMaster [dict get $::spare_masters $name]] getWidth]]
  }
  set places {}
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    lassign $cell name width
    set best {}
    set best_distance {}
    set index 0
    foreach run $runs {
      lassign $run y start end orient origin
      if {$end - $start >= $width} {
        set x [expr {$gx - $width / 2}]
        set x [expr {$origin + round(double($x - $origin) / $::site_width) * $::site_width}]
        set x [expr {min(max($x, $start), $end - $width)}]
        set distance [expr {abs($x + $width / 2 - $gx) + abs($y + $::row_height / 2 - $gy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best [list $index $x]
          set best_distance $distance
        }
      }
      incr index
    }
    if {![llength $best]} {
      return {}
    }
    lassign $best index x
    lassign [lindex $runs $index] y start end orient origin
    lappend places [list $name $x $y $orient]
    set split {}
    if {$x > $start} {
      lappend split [list $y $start $x $orient $origin]
    }
    if {$x + $width < $end} {
      lappend split [list $y [expr {$x + $width}] $end $orient $origin]
    }
    set runs [lreplace $runs $index $index {*}$split]
  }
  return $places
}

set spare_masters [dict create]
set spare_ties [dict create]
foreach {name master tie} $spare_cells {
  dict set spare_masters $name $master
  dict set spare_ties $name $tie
}
set tie_count [expr {[tcl::mathfunc::max {*}[dict values $spare_ties]] + 1}]
for {set tie 0} {$tie < $tie_count} {incr tie} {
  dict set spare_masters tie$tie $spare_tie
}

# grid over the core
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch))}]
set rows [expr {int(ceil([microns [$core dy]] / $spare_pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
puts [format "spare grid: %d columns of %.3f um, %d rows of %.3f um" \
  $columns [microns $pitch_x] $rows [microns $pitch_y]]

# A grid point on a macro, its halo or a pin reserve moves to the nearest point within half a
# pitch where the cluster fits, so that the logic along the macro edges keeps its reach.
set step [expr {round($spare_reach * $dbu)}]
set offsets {}
for {set dx [expr {-int($pitch_x / 2 / $step) * $step}]} {$dx <= $pitch_x / 2} {incr dx $step} {
  for {set dy [expr {-int($pitch_y / 2 / $step) * $step}]} {$dy <= $pitch_y / 2} {incr dy $step} {
    lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}]]
  }
}
set offsets [lsort -integer -index 2 $offsets]

set before [cell_snapshot]
global_route -start_incremental

# clusters
set clusters {}
set left_out {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {$core_x0 + round(($column + 0.5) * $pitch_x)}]
    set gy [expr {$core_y0 + round(($row + 0.5) * $pitch_y)}]
    set prefix spare_r${row}c${column}
    set places {}
    foreach offset $offsets {
      lassign $offset dx dy
      set places [gather [expr {$gx + $dx}] [expr {$gy + $dy}] [dict keys $spare_masters]]
      if {[llength $places]} break
    }
    if {![llength $places]} {
      lappend left_out [format "%s (%.2f %.2f)" $prefix [microns $gx] [microns $gy]]
      continue
    }

    set ties {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
      lappend ties [odb::dbNet_create $block ${prefix}_lo$tie]
    }
    foreach place $places {
      lassign $place name x y orient
      set master [$db findMaster [dict get $spare_masters $name]]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    }
    # each flop takes D from the AND2 in front of it, its synchronous reset gate
    set fed {}
    foreach {flop gate} $spare_flops {
      set net [odb::dbNet_create $block ${prefix}_${flop}_d]
      [[$block findInst ${prefix}_$flop] findITerm D] connect $net
      [[$block findInst ${prefix}_$gate] findITerm Y] connect $net
      lappend fed $flop
    }
    foreach {name master tie} $spare_cells {
      foreach iterm [[$block findInst ${prefix}_$name] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$name in $fed && [[$iterm getMTerm] getName] eq "D"} continue
        $iterm connect [lindex $ties $tie]
      }
    }
    for {set tie 0} {$tie < $tie_count} {incr tie} {
      foreach iterm [[$block findInst ${prefix}_tie$tie] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          $iterm connect [lindex $ties $tie]
        }
      }
    }
    lappend clusters [list $prefix $gx $gy $places]
  }
}
global_connect

# figures before routing: count, area, extent and centre of each cluster
set centres [dict create]
set cells 0
set area 0.0
set widest 0
foreach cluster $clusters {
  lassign $cluster prefix gx gy places
  set x0 {}
  foreach place $places {
    lassign $place name x y
    set master [$db findMaster [dict get $spare_masters $name]]
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    if {$x0 eq ""} {
      lassign [list $x $y $x1 $y1] x0 y0 xmax ymax
    }
    lassign [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($xmax, $x1)}] \
               [expr {max($ymax, $y1)}]] x0 y0 xmax ymax
  }
  set widest [expr {max($widest, $xmax - $x0, $ymax - $y0)}]
  set column [expr {int(($gx - $core_x0) / $pitch_x)}]
  set row [expr {int(($gy - $core_y0) / $pitch_y)}]
  dict set centres $column,$row [list [expr {($x0 + $xmax) / 2}] [expr {($y0 + $ymax) / 2}]]
}

legalize_and_route $before eco_spares

# No start cell may have moved, and every spare must still sit where it was put.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $name
    }
  }
}
set shifted 0
foreach cluster $clusters {
  lassign $cluster prefix gx gy places
  foreach place $places {
    lassign $place name x y
    if {[[$block findInst ${prefix}_$name] getLocation] ne [list $x $y]} {
      incr shifted
    }
  }
}
if {[llength $moved]} {
  error "start cells moved: [llength $moved], [lrange $moved 0 9]"
}
check_placement -verbose

# Manhattan distance from every logic cell to the nearest cluster centre
set farthest 0
set farthest_cell {}
set beyond 0
set limit [expr {round($spare_route * $dbu)}]
dict for {name entry} $before {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![$master isCore] || [$master getName] eq $tap_cell} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {int(($cx - $core_x0) / $pitch_x)}]
  set row [expr {int(($cy - $core_y0) / $pitch_y)}]
  set nearest {}
  for {set c [expr {$column - 2}]} {$c <= $column + 2} {incr c} {
    for {set r [expr {$row - 2}]} {$r <= $row + 2} {incr r} {
      if {![dict exists $centres $c,$r]} continue
      lassign [dict get $centres $c,$r] gx gy
      set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq ""} {
    set nearest 1e12
  }
  if {$nearest > $limit} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $name
  }
}

# area and leakage of each kind of spare, every input low as tied
report_power -instances [get_cells spare_*] -digits 9 > $build/eco_spares.power.txt
set scene [lindex [sta::get_scenes] 0]
set kinds [dict create]
set leakages [dict create]
set leakage 0.0
foreach cluster $clusters {
  lassign $cluster prefix gx gy places
  foreach place $places {
    set name [lindex $place 0]
    set master [dict get $spare_masters $name]
    set power [lindex [sta::instance_power [sta::find_instance ${prefix}_$name] $scene] 2]
    set leakage [expr {$leakage + $power}]
    dict incr kinds $master
    dict set leakages $master $power
  }
}
set file [open $build/eco_spares.cells.txt w]
puts $file [format "%-22s %6s %10s %12s" cell count area_um2 leakage_nw]
dict for {master count} $kinds {
  set cell [$db findMaster $master]
  puts $file [format "%-22s %6d %10.5f %12.3f" $master $count \
    [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}] \
    [expr {[dict get $leakages $master] * 1e9}]]
}
close $file

set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
set file [open $build/eco_spares.figures.txt w]
foreach {figure value} [list \
    grid "$columns x $rows" \
    pitch_um [format "%.3f x %.3f" [microns $pitch_x] [microns $pitch_y]] \
    clusters [llength $clusters] \
    clusters_left_out [llength $left_out] \
    spare_cells $cells \
    spare_area_um2 [format %.3f $area] \
    spare_leakage_uw [format %.3f [expr {$leakage * 1e6}]] \
    widest_cluster_um [format %.3f [microns $widest]] \
    spares_moved_by_legalizer $shifted \
    farthest_cell_um [format %.2f [microns $farthest]] \
    farthest_cell $farthest_cell \
    cells_beyond_route $beyond \
    stage_seconds [format %.0f $seconds]] {
  puts $file "$figure $value"
  puts "eco_spares: $figure $value"
}
foreach cluster $left_out {
  puts $file "left_out $cluster"
}
close $file

if {$beyond} {
  error "$beyond cells lie farther than $spare_route um from a spare cluster"
}
save_stage eco_spares
