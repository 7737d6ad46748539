# deliberately bad RTL: the register port's request is no longer cleared when reg_rst_n falls
s/^    \.clear            (reg_reset_root),$/    .clear            (1'b0),/
