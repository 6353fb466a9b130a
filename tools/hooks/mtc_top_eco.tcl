# ECO rounds of the routed top by laypnr's repair_routed_timing, sourced by flow/mtc_top/eco.tcl
# Each round repairs on extracted wires, routes the changed nets and extracts again, and a round
# that loses slack or leaves the routing worse is taken back. Only ends that miss are worked on.

repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -repair_args {-skip_pin_swap -skip_gate_cloning} \
    -hold_args {-skip_pin_swap} \
    -route_args {-bottom_routing_layer M1 -top_routing_layer M7}
