# prach function mode
set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 666.667 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so the macros get a wider derate than the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# scan enable
# Scan enable is held low in function mode. The layout flow sets scan_en_free so that
# repair also sees the shift paths through the scan inputs at the core clock.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports ing_tready]
set_load 20 [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# ingest, abutting neighbour
set ingest_inputs [get_ports {ing_tvalid ing_tdata[*] ing_tuser[*] ing_tlast}]
set_input_delay {*}$core -max 270 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 270 [get_ports ing_tready]
set_output_delay {*}$core -min 0 [get_ports ing_tready]

# reports
set report_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set_input_delay {*}$core -max 365 [get_ports rpt_tready]
set_input_delay {*}$core -min 0 [get_ports rpt_tready]
set_output_delay {*}$core -max 365 $report_outputs
set_output_delay {*}$core -min 0 $report_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# register port to core and back
# The four-phase handshake samples the request and acknowledge levels through three-stage
# synchronizers and the captured fields only after them, so one core period bounds the skew
# between data and level, and hold across the clocks has no meaning.
set_max_delay 666.667 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 666.667 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# Both resets assert asynchronously into their reset synchronizers, so they are bounded
# to one period of their clock and carry no hold check.
set_max_delay 666.667 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# scan chains
# The chains only shift with scan_en high, so in function mode the scan pins are bounded
# like asynchronous pins, at the shift-mode budget, without a hold check.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# excision loop
# The threshold recursion must close in one cycle, so its register-to-register paths are
# reported as a group of their own.
set excision_threshold [get_cells {u_excision.threshold*}]
group_path -name excision_loop -from $excision_threshold -to $excision_threshold
