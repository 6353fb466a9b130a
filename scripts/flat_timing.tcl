# Flat timing of the top with the four routed partitions, one corner a session (CORNER, MODE, OUT)

set corner $::env(CORNER)
set mode $::env(MODE)
set skip_lef 1
source [file dirname [info script]]/../flow/common/kit.tcl
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both levels' routed netlists, linked as one design
read_verilog build/mtc_channel/views/mtc_channel.v
read_verilog build/mtc_top/final/mtc_top.v
link_design mtc_top

set ::clock_tree_built 1
read_sdc constraints/mtc_top_$mode.sdc
set_propagated_clock [all_clocks]

# parasitics of each level, the partitions' under their instance paths
set spef_corner [string tolower $corner]
read_spef build/mtc_top/final/mtc_top_$spef_corner.spef
foreach inst {u_ch0 u_ch1 u_ch2 u_ch3} {
  read_spef -path $inst build/mtc_channel/views/mtc_channel_$spef_corner.spef
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set stream [open $::env(OUT) w]
puts $stream [format "%s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
close $stream
report_checks -path_delay max -group_path_count 3 >> $::env(OUT)
report_checks -path_delay min -group_path_count 3 >> $::env(OUT)

# a miss or an unset slack fails the run
if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup < 0 || $hold < 0} {
  puts [format "FLAT FAIL %s %s setup %s hold %s" $mode $corner $setup $hold]
  exit 1
}
puts [format "FLAT PASS %s %s" $mode $corner]
