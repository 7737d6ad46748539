# deliberately bad RTL: the report output stage's valid flag loses its reset
s/^      head_valid <= 1'b0;$//
