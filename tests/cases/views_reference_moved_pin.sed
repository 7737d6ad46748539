# deliberately bad reference abstract: one ingest pin 0.432 um further from the west edge
/^  PIN ing_tdata\[0\]$/,/^  END ing_tdata\[0\]$/s/RECT  0 /RECT  0.432 /
