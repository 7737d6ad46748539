# deliberately bad layout: every LVT cell swapped for its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /
