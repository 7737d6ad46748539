# deliberately bad abstract: the block's M8 mesh left without obstructions
/^    LAYER M8 ;$/,/^    LAYER M9 ;$/{/RECT/d}
