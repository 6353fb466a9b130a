# Settings of the stages from placement on, by stage

# port buffers
set port_buffer BUFx4_ASAP7_75t_SL
set band_driver BUFx12f_ASAP7_75t_SL

# clock trees
set clock_skew_target 40
set clock_root_buffer BUFx24_ASAP7_75t_L
# The ring_clk trunk to the partitions' pins: SLVT cells, since its three stages of cells gave
# 124 of its 205 ps at SS (r19's tree, estimated wires); in SLVT the pins come 24 ps sooner.
set ring_trunk_buffer BUFx24_ASAP7_75t_SL
set ring_branch_buffer BUFx16f_ASAP7_75t_SL
# buffers in front of the top's own ring_clk tree, sizes tried at each step, and the gap at SS
# to the partitions' arrival (or the target below) that needs no further step
set ring_delay_buffers {BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set ring_balance_tolerance 2
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# SRAM clock pins: sizes tried for the buffer in front of each macro
set sram_clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The top's own ring_clk registers: their mean insertion at SS, as this stage estimates it, no
# later than this, so that the latest of them, on the falling edge, stays under the 380 ps limit
# within the level once routed: a tree balanced to 370 here (r25, on the placement of r24) came
# out at 381.0 ps.
set ring_top_target 367
# The top's ring_clk registers more than this far before the median of the top's group, on
# either edge, get a buffer of their own in front of the clock pin: in r19's tree the lockup
# latches at P2's scan inputs came 4 to 19 ps before the rest, the earliest of the whole domain.
set ring_sink_tolerance 4
set ring_sink_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# channel clock feeds: buffers tried, and the gap at SS that needs none
set balance_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set balance_tolerance 10
set balance_stages 3

# Placement repairs to this margin, since its wires are estimates and the classes across
# the band must show a positive slack there before routing.
set place_setup_margin 20

# hold repair
set hold_margin 5
# The ECO's last step gives the ends still under the margin plus this much a delay cell each:
# on trial X1 sign-off read the worst hold end 6.8 ps below the ECO's own figure (rd_ready to
# u_rdout.ready at FF, -16.5 against -9.7 ps), and one scan hop 5.8 ps below it.
set hold_mend_extra 10
set hold_mend_cell HB1xp67_ASAP7_75t_R

# global routing: capacity held back by layer
set route_adjustments {}

# Detailed routing stops after this many iterations, the router's own default. r15's routing
# needed 46 passes to reach no violations (204 left after 23 passes, 13 after 29), and r17's
# followed the same course as far as it ran (190 after 24), so a bound of 30 stopped a layout
# that was closing.
set route_end_iteration 64

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
