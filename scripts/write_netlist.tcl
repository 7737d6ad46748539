# Verilog netlist of a DEF (CHECK_DEF) for simulation, without taps, fillers and decaps
source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
