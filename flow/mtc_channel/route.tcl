# mtc_channel global and detailed routing on M2 to M6, repair on the routes, fillers (IN, OUT)

set design_db $::env(IN)/cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/read.tcl
read_constraints
source $platform/setRC.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# global route, judged before any detailed routing
global_route -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing
puts "global route\n[scene_slacks]"

repair_design
repair_timing -setup -skip_pin_swap
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
unset_dont_use {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
repair_timing -hold -skip_pin_swap -hold_margin 3
set_dont_use $kit_dont_use
unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
set stream [open $::env(OUT)/global.txt w]
puts $stream [scene_slacks]
close $stream

detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1

# The port budgets follow the mean clock arrival, so they are taken again on the routed wires,
# and the repair prices every net as the finish stage does. Without both, the link outputs
# looked some 16 ps better here than they were at the finish.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
puts "detailed route\n[scene_slacks]"

# repair on extracted wires, with the same SLVT hold cells
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
unset_dont_use {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
repair_routed_timing -rounds 3 -hold_margin 2 -extract_args "-ext_model_file $platform/rcx_patterns.rules -exact" \
  -repair_args -skip_pin_swap -hold_args -skip_pin_swap
set_dont_use $kit_dont_use
unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set stream [open $::env(OUT)/routed.txt w]
puts $stream [scene_slacks]
close $stream

# Fillers go in after routing: they hold only the rails, which the rows already carry. A
# filler takes the implant of its neighbours, so each threshold needs its own.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $::env(OUT)/drc_final.rpt
set stream [open $::env(OUT)/drc_final.rpt]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set stream [open $::env(OUT)/checks.txt w]
puts $stream "router violations $markers"
puts $stream "wiring faults [check_wiring]"
puts $stream "antenna violations [check_antennas -report_file $::env(OUT)/antenna.txt]"
close $stream

write_db $::env(OUT)/route.odb
write_def $::env(OUT)/route.def
