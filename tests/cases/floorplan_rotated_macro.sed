# deliberately bad layout: the mask memory turned to MX (DEF FS), which the floorplan forbids
/^    - u_excision\.u_mask_memory\.u_macro /s/ FN ;$/ FS ;/
