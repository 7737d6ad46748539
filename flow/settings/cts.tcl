# Clock tree settings
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 30
set cts_setup_margin 5
set sram_clock_buffer BUFx12_ASAP7_75t_L
# An SRAM clock more than this ahead of the mean register arrival (ps) is fed one leaf later.
set sram_clock_early_limit 25
