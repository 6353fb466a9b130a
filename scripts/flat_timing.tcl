# Flat timing of the top with the four routed partitions, one corner and mode a session
# (CORNER, MODE, OUT; CHANNEL, TOP and CHANNEL_VIEWS name other build folders)

set corner $::env(CORNER)
set mode $::env(MODE)
set skip_lef 1
source [file dirname [info script]]/../flow/common/kit.tcl
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set channel_dir build/mtc_channel/views
if {[info exists ::env(CHANNEL)]} { set channel_dir $::env(CHANNEL) }
set top_dir build/mtc_top/final
if {[info exists ::env(TOP)]} { set top_dir $::env(TOP) }
set instances {u_ch0 u_ch1 u_ch2 u_ch3}

# both levels' routed netlists, linked as one design
read_verilog $channel_dir/mtc_channel.v
read_verilog $top_dir/mtc_top.v
link_design mtc_top

set ::clock_tree_built 1
read_sdc constraints/mtc_top_$mode.sdc
set_propagated_clock [all_clocks]

# parasitics of each level, the partitions' under their instance paths
set spef_corner [string tolower $corner]
read_spef $top_dir/mtc_top_$spef_corner.spef
foreach inst $instances {
  read_spef -path $inst $channel_dir/mtc_channel_$spef_corner.spef
}

# the partition's own constraints, on each instance
# Its crossing bounds name the same clocks and numbers as the top's, so they hold flat as they
# are. In func it also holds its scan inputs, and the hops from the neighbouring partition or
# the top end on them here.
if {$mode eq "func"} {
  foreach inst $instances {
    foreach net [get_nets $inst/scan_in*] {
      set_case_analysis 0 [get_pins -of_objects $net -filter "direction == input"]
    }
  }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set stream [open $::env(OUT) w]
puts $stream [format "%s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
close $stream
report_checks -path_delay max -group_path_count 3 >> $::env(OUT)
report_checks -path_delay min -group_path_count 3 >> $::env(OUT)

# top's share of the reset bound
# A reset pin of the partition is no endpoint flat, so its share is checked last: making the
# first cells inside endpoints cuts the paths that the total bound covers above.
set share "none"
if {$mode eq "func"} {
  set reset_ports [get_ports {cap_rst_n ring_rst_n ch_rst_n0 ch_rst_n1 ch_rst_n2 ch_rst_n3}]
  set entries {}
  foreach inst $instances {
    foreach name {ch_rst_n ring_rst_n} {
      lappend entries {*}[get_pins -of_objects [get_nets $inst/$name] -filter "direction == input"]
    }
  }
  set_max_delay 714 -ignore_clock_latency -from $reset_ports -to $entries
  set share [tcl::mathfunc::min {*}[lmap pin $entries { get_property $pin slack_max }]]
  set stream [open $::env(OUT) a]
  puts $stream [format "reset share to the partitions' pins: worst slack %.1f against 714" $share]
  close $stream
  report_checks -to $entries -format end >> $::env(OUT)
}

# a miss or an unset slack fails the run
set numbers [list $setup $hold]
if {$share ne "none"} { lappend numbers $share }
foreach value $numbers {
  if {![string is double -strict $value] || $value < 0} {
    puts [format "FLAT FAIL %s %s setup %s hold %s reset share %s" $mode $corner $setup $hold $share]
    exit 1
  }
}
puts [format "FLAT PASS %s %s" $mode $corner]
