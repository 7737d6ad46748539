# deliberately bad layout: ing_tvalid moved from the west edge to the south edge
/^    - ing_tvalid + NET/,/;$/s/+ \(PLACED\|FIXED\) ( [0-9]* [0-9]* ) N ;/+ \1 ( 100000 12 ) N ;/
