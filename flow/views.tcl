# Hand-off views at one corner (VIEW_CORNER), each corner in a session of its own, since
# with several loaded every view takes the slow clock-to-output
source flow/load.tcl
source flow/settings/route.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# constraints without port drivers
# A driving cell on the clock port would count into every arc of the model, so the views are
# timed from a run-time copy of the function-mode constraints without set_driving_cell.
set file [open $sdc_func]
set lines [split [read -nonewline $file] \n]
close $file
set view_sdc $views/${design}_undriven_$corner.sdc
set file [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $file $line
  }
}
close $file

read_libraries $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract, final netlist and constraints
if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $views/$design.v
  file copy -force $sdc_func $views/${design}_func.sdc
  file copy -force $sdc_shift $views/${design}_shift.sdc
}
