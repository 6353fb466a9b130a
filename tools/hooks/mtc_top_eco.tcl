# ECO rounds of the routed top by laypnr's repair_routed_timing, sourced by flow/mtc_top/eco.tcl
# Each round repairs on extracted wires, routes the changed nets and extracts again, and a round
# that loses slack or leaves the routing worse is taken back. Only ends that miss are worked on.
# Six rounds: on trial X1 of r18 the third round reached setup, and the sixth brought hold from
# -10.0 to +4.8 ps; three had left hold at -10.0 ps ("The rounds end short of the target").
# The rounds aim 5 ps past setup: on r18's trial Y2 they ended at 0.000, and sign-off read the
# timestamp copy g_ingress[2].u_ingress.ts[30] into u_ch2/ts[30] at -1.5 ps.

repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -repair_args {-skip_pin_swap -skip_gate_cloning} \
    -hold_args {-skip_pin_swap} \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
