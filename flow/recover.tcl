# Power recovery on the routed database, after the last hold ECO
# Once setup and hold are closed, cells on paths with slack go to a slower threshold voltage
# (SLVT to LVT, LVT to RVT) in passes of falling slack thresholds (recover_thresholds), as long
# as setup keeps the guard recover_setup_guard in every loaded scene (flow/vt_recover.tcl). A
# threshold swap keeps the cell's size and pin shapes, so it keeps its place and wires. Hold is
# judged at FF afterwards, and an end that the recovery took under the hold margin is repaired.
source flow/load.tcl
source flow/settings/route.tcl
source flow/eco_common.tcl
source flow/vt_recover.tcl
source tools/repair_scope.tcl
set ::clock_tree_built 1
load_stage eco_hold_final {SS FF}
foreach name {recover_thresholds recover_setup_guard} {
  if {![info exists $name]} {
    error "the recovery stage needs $name in the configuration's settings"
  }
}
eco_layers
read_extracted recover_routed
report_stage recover_routed

set before [cell_snapshot]
global_route -start_incremental
vt_recover $recover_thresholds $recover_setup_guard
puts "recover: setup WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_scope_options missed]
legalize_and_route $before recover 1

# each changed cell by class
set classes [dict create]
set file [open $build/recover.changes.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set cell [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $cell]} {
    dict incr classes "added"
    puts $file "added $cell $master"
    continue
  }
  set old [lindex [dict get $before $cell] 0]
  if {$old eq $master} continue
  regexp {_ASAP7_75t_(L|SL|R)$} $old -> old_vt
  regexp {_ASAP7_75t_(L|SL|R)$} $master -> new_vt
  set vt_name {L LVT SL SLVT R RVT}
  if {[vt_base $old] eq [vt_base $master]} {
    set class "[dict get $vt_name $old_vt] to [dict get $vt_name $new_vt]"
  } else {
    set old_width [[[ord::get_db] findMaster $old] getWidth]
    set new_width [[[ord::get_db] findMaster $master] getWidth]
    set size [expr {$new_width < $old_width ? "smaller" : ($new_width > $old_width ? "larger" : "same width")}]
    set class "resized, $size, [dict get $vt_name $old_vt] to [dict get $vt_name $new_vt]"
  }
  dict incr classes $class
  puts $file "$class: $cell $old $master"
}
close $file
set file [open $build/recover.classes.txt w]
dict for {class count} $classes {
  puts $file "$class $count"
  puts "recover: $class $count"
}
close $file

save_stage recover
