# deliberately bad abstract: an M7 obstruction across the whole block, and so across every band
/^    LAYER M7 ;$/a\
     RECT  0 80 247 81 ;
