# mtc_channel extraction, timing of both modes at every corner, netlist, parasitics and constraints (IN, OUT, VIEWS)

set design_db $::env(IN)/route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/read.tcl
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The kit has one set of extraction rules, so the three files hold the same values.
foreach corner {ss tt ff} {
  write_spef $::env(VIEWS)/mtc_channel_$corner.spef
}

# The timer takes the extraction from the file, as the views and sign-off do.
read_spef $::env(VIEWS)/mtc_channel_ss.spef
read_constraints
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $::env(VIEWS)/mtc_channel.v
write_sdc -mode func $::env(VIEWS)/mtc_channel_func.sdc
write_sdc -mode shift $::env(VIEWS)/mtc_channel_shift.sdc

# reports
set stream [open $::env(OUT)/summary.txt w]
puts $stream [scene_slacks]
foreach clock {ch_clk ring_clk} {
  puts $stream [format "%-8s mean arrival SS %.1f ps, TT %.1f ps, FF %.1f ps" $clock \
    [mean_clock_arrival $clock func_SS] [mean_clock_arrival $clock func_TT] \
    [mean_clock_arrival $clock func_FF]]
}
close $stream
report_clock_skew > $::env(OUT)/clock_skew.txt
report_clock_skew -hold >> $::env(OUT)/clock_skew.txt
report_clock_latency >> $::env(OUT)/clock_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -scenes func_SS > $::env(OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes {func_FF shift_FF func_SS} > $::env(OUT)/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/limits.txt

write_def $::env(OUT)/mtc_channel.def

set report_file $::env(OUT)/cells.txt
source [file dirname [info script]]/../common/cell_report.tcl
