# mtc_top fill, final timing and the hand-off views
# Environment: SDC, SDC_SHIFT, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set flow_dir [file dirname [info script]]
set design_db $::env(IN)/mtc_top.odb
set all_scenes 1
set ::clock_tree_built 1
source $flow_dir/read.tcl
source $flow_dir/settings.tcl
source $flow_dir/stages.tcl
source $flow_dir/reports.tcl

# Plain fillers only: decap cells put in after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(OUT)/mtc_top.odb
write_def $::env(OUT)/mtc_top.def
write_verilog $::env(OUT)/mtc_top.v
write_abstract_lef -bloat_occupied_layers $::env(OUT)/mtc_top.lef

# ASAP7 has one set of extraction rules, so every corner's SPEF holds the same values.
# Shorts that the router left, which the slack gate reports, would stop the extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner {ss tt ff} {
    write_spef $::env(OUT)/mtc_top_$corner.spef
}
read_spef $::env(OUT)/mtc_top_ss.spef
read_constraints
foreach mode {func shift} {
    write_sdc -mode $mode $::env(OUT)/mtc_top_$mode.sdc
}

report_clock_figures $::env(OUT)/clocks.rpt
report_slack_table $::env(OUT)/slack.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(OUT)/limits.rpt
