# Hand-off views at one corner (VIEW_CORNER), each corner in a session of its own, since
# with several loaded every view takes the slow clock-to-output
source flow/load.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_libraries $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $build/final.spef

# A driving cell on the ports would count into every arc of the model.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $sdc_func $views/$design.sdc
}
