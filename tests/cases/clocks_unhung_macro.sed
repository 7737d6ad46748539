# deliberately bad clock tree: the mask memory's clock pin taken off its net
/^NETS/,/^END NETS/s/ ( u_excision\.u_mask_memory\.u_macro clk )//
