# deliberately bad netlist: one chain flop of the excision threshold with its scan enable tied
# low, so it captures its function input in shift
/^ SDFH[^ ]* \\u_excision\.threshold\[0\]\$/,/;$/s/\.SE([^)]*)/.SE(1'b0)/
