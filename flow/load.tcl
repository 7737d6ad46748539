# Reading and writing stage databases
source flow/settings/common.tcl

proc corner_libs {corner} {
  set libs {}
  foreach vt $::vts {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      lappend libs $::lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach macro $::macro_masters {
    lappend libs $::lib_dir/$macro.lib
  }
  return $libs
}

# One corner is read plain; several go in as timing corners for repair.
proc read_libraries {corners} {
  set ::corners $corners
  if {[llength $corners] == 1} {
    foreach lib [corner_libs $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The flow times function mode with scan_en free, so that shift paths get hold repair too.
# With several corners, shift mode is timed beside it at each corner, since its port
# delays and clocks differ and hold repair and the reports must cover both modes.
proc read_constraints {} {
  set ::scan_en_free 1
  if {[llength $::corners] == 1} {
    read_sdc $::sdc_func
  } else {
    read_sdc -mode func $::sdc_func
    read_sdc -mode shift $::sdc_shift
    if {![info exists ::shift_scenes]} {
      foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [corner_libs $corner]
        lappend ::shift_scenes shift_$corner
      }
    }
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

# A speed grade's settings come after the stage's own, which every stage sources first.
proc load_stage {previous {corners SS}} {
  if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    uplevel #0 [list source $::env(FLOW_GRADE_SETTINGS)]
  }
  read_libraries $corners
  read_db $::build/$previous.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc report_stage {name} {
  set file $::build/$name.timing.txt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  # worst setup and hold end of each path group, for each mode and corner
  foreach scene [sta::get_scenes] {
    set scene [get_name $scene]
    set header [open $file a]
    puts $header "\nscene $scene, mode [sta::scene_mode_name [sta::find_scene $scene]]"
    close $header
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end >> $file
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay max -path_group excision_loop >> $file
  report_design_area >> $file
}

# Cell count, SLVT share and utilization (cells, taps and macros over the core)
proc report_figures {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  set file [open $::build/$name.figures.txt w]
  foreach {figure value} [list \
      cells $cells \
      slvt_share_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
      cell_area_um2 [format %.1f $cell_area] \
      macro_area_um2 [format %.1f $macro_area] \
      core_area_um2 [format %.1f $core_area] \
      utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
      setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
      hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
      hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]] {
    puts $file "$figure $value"
    puts "$name: $figure $value"
  }
  close $file
}
