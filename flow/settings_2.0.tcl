# Layout settings of release 2.0

# Clock trees
# SLVT buffers shorten the core_clk tree by about 13%, from 351 to 303 ps at
# the tree stage of 1.0's placement, and its skew from 76 to 71 ps. Routed,
# the release's tree has 265 ps and 64 ps against its targets of 319.1 and
# 70 ps, where 1.2's LVT tree has 319.1 and 76.5 ps.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_insertion_limit 319.1
set clock_skew_limit 70.0

# Hold repair
# The delay cells give a hold end its delay in fewer cells than buffers:
# 1,424 cells at the tree stage of 1.0's placement against 3,471.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
