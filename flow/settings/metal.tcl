# Settings of release 1.2's metal-only stages

# repair
# A net of the change whose pins see more than the library's 320 ps maximum transition at SS,
# the limit that the sign-off applies, gets a spare buffer next to its driver, which takes every
# load farther than the split distance.
set metal_slew_limit_ps 320
set metal_split_um 40
set metal_buffer_master BUFx2_ASAP7_75t_L
