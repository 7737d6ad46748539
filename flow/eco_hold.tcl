# Hold ECO on the routed database, at FF alone, ahead of the setup ECO
# The port budgets count from the mean clock arrival, which a session with the slow corner
# loaded as well takes at SS. The sign-off takes it at each corner, and there the input ports
# come up to 8 ps earlier at FF (run R14), so hold is repaired in a session of FF alone. That
# session cannot see setup at SS, so the setup ECO follows and mends what the hold buffers took
# (run S4: two hold buffers on the rpt_tready path left setup at +22.3 ps).
source flow/load.tcl
source flow/settings/route.tcl
source tools/repair_scope.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FLOW_HOLD_INPUT)] ? $::env(FLOW_HOLD_INPUT) : "detail_route"}] FF
eco_layers
read_extracted eco_hold_routed
report_stage eco_hold_routed
foreach scene [sta::get_scenes] {
  report_checks -path_delay min -from [all_inputs -no_clocks] -scenes [get_name $scene] -format end \
    >> $build/eco_hold_routed.timing.txt
}

# The sign-off times each port from the mean clock arrival of the corner that it judges, and
# at FF the ingest ports can come out well under this session's figure. Where a configuration
# sets eco_port_hold_margin (ps), the core clock's input ports take it as a lower minimum input
# delay for this repair alone.
if {[info exists eco_port_hold_margin]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$eco_port_hold_margin}] \
    [get_ports {ing_tvalid ing_tdata[*] ing_tuser[*] ing_tlast rpt_tready}]
}

# Where a configuration sets eco_sram_hold_uncertainty (ps), the SRAMs' clock pins take it as
# their hold uncertainty for this repair alone, so that their input pins are held further clear.
if {[info exists eco_sram_hold_uncertainty]} {
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend sram_clock_pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set_clock_uncertainty -hold $eco_sram_hold_uncertainty $sram_clock_pins
}

set before [cell_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_scope_options $eco_hold_scope]
legalize_and_route $before eco_hold
save_stage eco_hold
