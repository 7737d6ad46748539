# deliberately bad flat timing: a BUFx4 drives both clock ports, as it would count into every
# arc of views written from the constraints as they stand
/^set_load 10 \[all_outputs\]$/i\
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk reg_clk}]
