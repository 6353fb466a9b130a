# mtc_channel clock trees, scan order by leaf, setup and hold repair in both modes (IN, OUT)

set design_db $::env(IN)/placed.odb
source [file dirname [info script]]/read.tcl
read_constraints
source $platform/setRC.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 with 19.
set_wire_rc -clock -layer M5

# SLVT tree cells put ch_clk at about 225 ps at SS, against 270 ps with LVT ones, and the top
# matches it with cap_clk. The builder spends skew on timing unless -max_skew bounds it.
clock_tree_synthesis -max_skew 30 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::clock_tree_built 1
estimate_parasitics -placement

# Shift mode times ring_clk against ch_clk, and the ring's shadow registers feed some 4,000
# live registers of ch_clk. The ring tree comes out about 55 ps earlier, and hold buffers on
# all of those paths would take some 4% of the cell area, so we put buffers at its root, each
# about 14 ps, as long as its mean arrival at the slow corner stays at or before ch_clk's.
proc ring_gap {} {
  expr {[mean_clock_arrival ch_clk func_SS] - [mean_clock_arrival ring_clk func_SS]}
}
set ring_pin [[ord::get_db_block] findBTerm ring_clk]
set pin_box [$ring_pin getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + 2}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
set ring_delays 0
while {[ring_gap] > 0 && $ring_delays < 10} {
  set root [get_full_name [get_nets -of_objects [get_ports ring_clk]]]
  set cell [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $root -location $pin_xy \
    -buffer_name ring_clk_delay -net_name ring_clk_delay]
  estimate_parasitics -placement
  # A buffer that would put ring_clk after ch_clk goes again, so the tree ends within one
  # buffer before ch_clk rather than after it. The top can't bring its own ring_clk registers
  # later than its 380 ps within the level, so every ps of this tree is skew of the domain:
  # r24's fourth buffer, 4.7 ps past ch_clk, left the domain 81 ps apart at the top.
  if {[ring_gap] < 0} {
    set inst [sta::sta_to_db_inst $cell]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    estimate_parasitics -placement
    break
  }
  set_dont_touch $cell
  incr ring_delays
}
set ring_arrival [mean_clock_arrival ring_clk func_SS]
puts [format "ring_clk: %d root buffers, mean arrival %.1f ps at SS, %.1f ps after ch_clk" \
  $ring_delays $ring_arrival [expr {-[ring_gap]}]]

# The top balances its own ring_clk registers to ours, and within its 380 ps that works only
# while our ring_clk tree stays within 250 ps at SS.
if {$ring_arrival > 250} {
  error [format "ring_clk mean arrival %.1f ps at SS, over 250 ps" $ring_arrival]
}

set scan_head_clock ch_clk
set scan_head_scenes {func_SS func_FF}
source [file dirname [info script]]/../common/scan_reorder.tcl

# constraints again, now with the port budgets against the tree's mean arrival
read_constraints
estimate_parasitics -placement
puts "after the tree\n[scene_slacks]"

repair_design
repair_timing -setup -skip_pin_swap

# Hold cells are SLVT: the window of the inputs from the top (-120 ps at FF, 150 ps at SS)
# leaves room only for cells whose delay grows least from FF to SS.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
unset_dont_use {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
repair_timing -hold -skip_pin_swap -hold_margin 3
set_dont_use $kit_dont_use
unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set stream [open $::env(OUT)/summary.txt w]
puts $stream [scene_slacks]
foreach clock {ch_clk ring_clk} {
  puts $stream [format "%-8s mean arrival SS %.1f ps, TT %.1f ps, FF %.1f ps" $clock \
    [mean_clock_arrival $clock func_SS] [mean_clock_arrival $clock func_TT] \
    [mean_clock_arrival $clock func_FF]]
}
puts $stream [format "ring_clk root buffers %d, utilization %.1f%%" $ring_delays [expr {100 * [rsz::utilization]}]]
close $stream
report_clock_skew > $::env(OUT)/clock_skew.txt
report_clock_skew -hold >> $::env(OUT)/clock_skew.txt
report_clock_latency >> $::env(OUT)/clock_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -scenes func_SS > $::env(OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes {func_FF shift_FF} > $::env(OUT)/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/limits.txt

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def

set report_file $::env(OUT)/cells.txt
source [file dirname [info script]]/../common/cell_report.tcl
