# Hand-off views at one corner (VIEW_CORNER), each corner in a session of its own, since
# with several loaded every view takes the slow clock-to-output
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
# a grade's or derivative's settings over the block's (release 1.5 names the RVT fillers there)
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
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

# abstract, final netlist and constraints
# These go out before extraction, which drops the router's patches from the open database.
# The abstract still blocks M7 over the bands and is cut open by flow/abstract_bands.py.
if {$corner eq "SS"} {
  write_abstract_lef $build/${design}_abstract.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design.v
  file copy -force $sdc_func $views/${design}_func.sdc
  file copy -force $sdc_shift $views/${design}_shift.sdc
}

# parasitics
# The kit has one set of extraction rules, with no corner models, so every corner's SPEF is
# the same extraction written under the corner's name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
