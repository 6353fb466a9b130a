# mtc_top placement: global placement, scan chains, repair and legal placement
# Environment: SDC, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set flow_dir [file dirname [info script]]
set design_db $::env(IN)/floorplan.odb
source $flow_dir/read.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Ports wired straight to one partition pin get no buffer: the two pins meet at the edge
# and the partition registers the signal next to its pin.
set straight {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getType] eq "BLOCK"} {
        lappend straight [$net getName]
    }
}
set_dont_touch [get_nets $straight]
buffer_ports -inputs -outputs
unset_dont_touch [get_nets $straight]

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
source $flow_dir/scan_stitch.tcl
global_connect
global_placement -incremental -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement

write_db $::env(OUT)/mtc_top.odb
write_def $::env(OUT)/mtc_top.def
write_verilog $::env(OUT)/mtc_top.v
