# mtc_top timing at the slow corner after placement, with ideal clocks and scan_en low
# Environment: SDC, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set design_db $::env(IN)/mtc_top.odb
set scan_en_held 1
source [file dirname [info script]]/read.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report $::env(OUT)/timing_ss.rpt

# summary, then the paths
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach {label from to} [list \
        "register to register" [all_registers] [all_registers] \
        "from inputs" [all_inputs] {} \
        "to outputs" {} [all_outputs]] {
    set stream [open $report a]
    puts $stream "\n$label"
    close $stream
    set options [list -format end -group_path_count 3]
    if {$from ne {}} { lappend options -from $from }
    if {$to ne {}} { lappend options -to $to }
    report_checks {*}$options >> $report
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
