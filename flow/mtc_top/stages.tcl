# Settings of the stages behind placement, by stage

# clock trees
set clock_skew_target 40
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# hold repair
set hold_margin 5

# global routing: capacity held back by layer
set route_adjustments {}

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
