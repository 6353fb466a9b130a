# Flavours of the two buffers in front of the top's own ring_clk tree in the layout of r27's tree
# (flow of commit 89077aa), applied by the ECO stage before its repairs
#
# The tree stage balances the rising edge by estimate, in steps of about 14 ps, and its last
# step came out late: on r27's routed layout the top's latest ring_clk register stood 382.9 ps
# from the pin at SS (falling edge), over the 380 ps limit within the level, while the skew
# across the domain was 28.7 ps. The same layout timed with these flavours, which share each
# cell's layout, puts the latest top register at 368.3 ps and the skew at 40.8 ps at SS (38.8 ps
# at FF). Each listed instance must be of the first cell named, or the stage stops, since the
# list belongs to that tree.

# instance, cell it must be, cell it becomes
set clock_trims {
    clkbuf_ring_delay_0 BUFx4_ASAP7_75t_R  BUFx4_ASAP7_75t_L
    clkbuf_ring_delay_1 BUFx2_ASAP7_75t_L  BUFx2_ASAP7_75t_SL
}
