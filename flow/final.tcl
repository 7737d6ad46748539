# Antenna check, fill, the final database, then extraction and sign-off style reports
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
set ::clock_tree_built 1
# A metal-only change starts from its own stage and keeps the fill that it started with.
set metal_only [info exists ::env(FINAL_FROM)]
# Otherwise it starts from the last ECO stage that the make file names (a grade's final hold stage).
set from [expr {[info exists ::env(FLOW_FINAL_INPUT)] ? $::env(FLOW_FINAL_INPUT) : "eco_setup"}]
load_stage [expr {$metal_only ? $::env(FINAL_FROM) : $from}] {SS FF}

check_antennas -report_file $build/final.antenna.rpt

# Plain fillers only: decaps beside routed wires can break spacing.
if {!$metal_only} {
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose

# An instance named like a net stops netlist readers, which keep both in one name space.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes]} {
  error "instances named like nets: [lrange $clashes 0 9]"
}

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final
set physical_cells [concat $fill_cells $tap_cell]
write_verilog -remove_cells $physical_cells $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Timing sees the extracted wires only once they are read back, into each corner of
# both modes.
foreach scene [sta::get_scenes] {
  read_spef -corner [get_name $scene] $build/final.spef
}
report_stage final
report_figures final

# netlist for the equivalence check
# The RTL ties the scan outputs low and the chains drive them here, so this copy goes
# without them. It is written last because the ports are taken off the open database.
foreach port [get_ports scan_out*] {
  odb::dbBTerm_destroy [[ord::get_db_block] findBTerm [get_full_name $port]]
}
write_verilog -remove_cells $physical_cells $build/final_functional.v
