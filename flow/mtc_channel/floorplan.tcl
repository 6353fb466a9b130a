# mtc_channel floorplan, pins, taps, power grid and scan flops (NETLIST, SDC, OUT, NUM_THREADS)

set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/../common/kit.tcl
read_verilog $::env(NETLIST)
link_design mtc_channel
read_sdc $::env(SDC)

# The flow leaves the scan enable free, so that the shift paths get hold repair together with
# the functional ones.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl

# Core from the synthesized area with every flop counted at its scan twin's size, at 66%
# utilization, in the top plan's aspect of 176 um high to 106 um wide.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}_${suffix}]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / 0.66}]
set aspect [expr {176.0 / 106.0}]
set rows [expr {int(ceil(sqrt($core_area * $aspect) / 0.27))}]
set sites [expr {int(ceil($core_area / ($rows * 0.27) / 0.054))}]
puts [format "floorplan: cell area %.0f um2 with scan flops, core %.2f x %.2f um" \
  $area [expr {$sites * 0.054}] [expr {$rows * 0.27}]]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 1.08
source $platform/openRoad/make_tracks.tcl
align_tracks

# pins by side
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set_io_pin_constraint -region top:* -pin_names [port_names {lnk_* ts* trig_up* trig_down*}]
set_io_pin_constraint -region left:* -pin_names [port_names {ring_clk ring_rst_n ring_in_* scan_en}]
set_io_pin_constraint -region right:* -pin_names [port_names {ring_out_*}]

# The controller's pins run west to east as taps, cross-triggers, clock and reset. They keep
# 21 um clear of both south corners, because the top's readout pins reach up to 18 um over the
# inner edges of P1 and P2 and the controller's order puts them between the two partitions.
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set_io_pin_constraint -region bottom:21-[expr {$width - 29}] -pin_names [port_names tap_*]
set_io_pin_constraint -region bottom:[expr {$width - 28}]-[expr {$width - 26}] -pin_names [port_names xtrig_*]
set_io_pin_constraint -region bottom:[expr {$width - 25}]-[expr {$width - 24}] -pin_names [port_names ch_clk]
set_io_pin_constraint -region bottom:[expr {$width - 23}]-[expr {$width - 22}] -pin_names [port_names ch_rst_n]

# Scan pins sit one to a sixteenth of the height, bottom up, so that chain k runs in band k
# and meets the neighbouring partition's pin of the same chain straight across the channel.
set core [$block getCoreArea]
set band [expr {double([$core dy]) / $dbu / 16}]
for {set k 0} {$k < 16} {incr k} {
  set y [expr {double([$core yMin]) / $dbu + ($k + 0.5) * $band}]
  place_pin -pin_name "scan_in\[$k\]" -layer M4 -location [list [expr {double([$die xMin]) / $dbu}] $y] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] $y] \
    -force_to_die_boundary
}
# ring_clk enters at the foot of the west edge, where the top's tree reaches it from the
# south strip.
place_pin -pin_name ring_clk -layer M4 -location [list [expr {double([$die xMin]) / $dbu}] 2.0] \
  -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid, with the supply pins on M6 for the top's M7 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
pdngen

# scan flops
source [file dirname [info script]]/../common/scan_swap.tcl
global_connect

report_design_area
write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
