# Layout picture of a stage (openroad, with STAGE set)
source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $build/lef/$macro.lef
}
read_def $build/$::env(STAGE).def

# Cells and macros only: the grid would hide them. Display settings go with save_image,
# since the controls of the window do not reach an image drawn without it.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build/$::env(STAGE).png]
