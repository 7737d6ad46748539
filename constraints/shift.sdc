# prach scan shift mode
set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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
# Shift mode holds scan_en high, which opens every clock gate and selects the scan input
# of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# core clock ports
set core_inputs [get_ports {core_rst_n ing_tvalid ing_tdata[*] ing_tuser[*] ing_tlast rpt_tready scan_in[*]}]
set core_outputs [get_ports {ing_tready rpt_tvalid rpt_tdata[*] rpt_tlast scan_out[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register clock ports
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# register port to core and back
# The handshake moves the register fields through the same synchronizers as in function
# mode, so these paths are bounded like there and carry no hold check. Only the registers'
# D pins are named, because the scan path through each lockup latch also crosses between
# the clocks, and it must keep its hold check in this mode.
set fields_to_core [get_pins {u_reg_file.*/D}]
set fields_to_register [get_pins {u_reg_port.*/D}]
set_max_delay 666.667 -ignore_clock_latency -from [get_clocks reg_clk] -to $fields_to_core
set_max_delay 666.667 -ignore_clock_latency -from [get_clocks core_clk] -to $fields_to_register
set_false_path -hold -from [get_clocks reg_clk] -to $fields_to_core
set_false_path -hold -from [get_clocks core_clk] -to $fields_to_register

# resets
# Both resets assert asynchronously into their reset synchronizers. They keep the port
# budget above and are bounded by one shift period, without a removal check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
