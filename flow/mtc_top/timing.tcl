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

# worst setup slack of each class of path across the band
proc class_slack {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} { return {} }
    sta::time_sta_ui [[lindex $ends 0] slack]
}
set classes [list \
    "link word, timestamp, valid, idle, online" [list -through [get_pins {u_ch*/lnk_valid u_ch*/lnk_word* u_ch*/lnk_ts* u_ch*/lnk_idle u_ch*/lnk_online}]] \
    "top copies into the partitions" [list -through [get_pins {u_ch*/ts* u_ch*/lnk_ready u_ch*/lnk_credit u_ch*/trig_down*}]] \
    "receive and queue to heads and keys" [list -from [get_cells {g_ingress*u_ingress.*}] -to [get_cells {g_ingress*u_head.*}]] \
    "pick and pop" [list -from [get_cells {g_ingress*u_head.* u_merge.*}] -to [get_cells {u_merge.*}]] \
    "pop to queues and credits" [list -from [get_cells {u_merge.*}] -to [get_cells {g_ingress*u_ingress.*}]] \
    "held copies" [list -from [get_cells {g_ingress*u_head.held*}]] \
    "write bus" [list -from [get_cells {u_merge.*}] -to [get_cells {u_ring.*}]] \
    "line buffer to readout stage" [list -from [get_cells {u_rdout.g_col* u_rdout.half* u_rdout.beat_ready*}] -to [get_cells {u_rdout.rd_data* u_rdout.spare* u_rdout.rd_valid* u_rdout.out_high*}]] \
    "readout stage to line buffer" [list -from [get_cells {u_rdout.ready* u_rdout.spare_pending* u_rdout.high_offered*}] -to [get_cells {u_rdout.g_col* u_rdout.half* u_rdout.beat_ready* u_rdout.line_valid* u_ring.*}]] \
    "rd_ready" [list -from [get_ports rd_ready]] \
    "readout outputs" [list -to [get_ports {rd_valid rd_data*}]] \
    "cross-trigger outputs" [list -to [get_ports xtrig*_out]] \
    "cross-triggers up from the partitions" [list -through [get_pins u_ch*/trig_up*]]]
set stream [open $::env(OUT)/classes_ss.rpt w]
puts $stream [format "%-42s %10s" class "setup (ps)"]
foreach {label options} $classes {
    set slack [class_slack {*}$options]
    if {$slack eq {}} {
        close $stream
        error "no path in the class $label"
    }
    puts $stream [format "%-42s %10.1f" $label $slack]
}
close $stream
puts [read [set stream [open $::env(OUT)/classes_ss.rpt]]][close $stream]
