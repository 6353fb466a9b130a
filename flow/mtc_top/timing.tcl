# mtc_top timing at the slow corner after placement, with ideal clocks and scan_en low, and a
# global route of the placement
# Environment: SDC, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set design_db $::env(IN)/mtc_top.odb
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
set stage_cells {u_rdout.rd_data* u_rdout.rd_valid* u_rdout.spare* u_rdout.ready* u_rdout.high_offered* u_rdout.out_high*}
set classes [list \
    "link word, timestamp, valid, idle, online" [list -through [get_pins {u_ch*/lnk_valid u_ch*/lnk_word* u_ch*/lnk_ts* u_ch*/lnk_idle u_ch*/lnk_online}]] \
    "top copies into the partitions" [list -through [get_pins {u_ch*/ts* u_ch*/lnk_ready u_ch*/lnk_credit u_ch*/trig_down*}]] \
    "receive and queue to heads and keys" [list -from [get_cells {g_ingress*u_ingress.*}] -to [get_cells {g_ingress*u_head.*}]] \
    "pick and pop" [list -from [get_cells {g_ingress*u_head.* u_merge.*}] -to [get_cells {u_merge.*}]] \
    "pop to queues and credits" [list -from [get_cells {u_merge.*}] -to [get_cells {g_ingress*u_ingress.*}]] \
    "held copies" [list -from [get_cells {g_ingress*u_head.held*}]] \
    "write bus" [list -from [get_cells {u_merge.*}] -to [get_cells {u_ring.*}]] \
    "line buffer to readout stage" [list -from [get_cells {u_rdout.g_col* u_rdout.half* u_rdout.beat_ready*}] -to [get_cells {u_rdout.rd_data* u_rdout.spare* u_rdout.rd_valid* u_rdout.out_high*}]] \
    "readout stage to itself" [list -from [get_cells $stage_cells] -to [get_cells $stage_cells]] \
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

# A global route of the placement, with the layers, adjustments and partition edge blockages of
# the route stage, shows whether the channel between P1 and P2 takes the beat before the top is
# routed. Overflow stops this stage as it stops the route stage. The routes are not kept.
source [file dirname [info script]]/stages.tcl
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set tech [[ord::get_db] getTech]
set edge [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtc_channel"} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        foreach x [list [expr {[$box xMin] - $edge}] [$box xMax]] {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                $x [$box yMin] [expr {$x + $edge}] [$box yMax]
        }
    }
}
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing

# wire in the channel by layer, over its height between the partitions
set p1 [[$block findInst u_ch1] getBBox]
set p2 [[$block findInst u_ch2] getBBox]
set nets 0
set lengths {}
foreach net [$block getNets] {
    set crossing 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set y0 [expr {max([$box yMin], [$p1 yMin])}]
        set y1 [expr {min([$box yMax], [$p1 yMax])}]
        if {[$box xMax] <= [$p1 xMax] || [$box xMin] >= [$p2 xMin] || $y1 <= $y0} continue
        dict incr lengths [[$guide getLayer] getName] [expr {$y1 - $y0}]
        set crossing 1
    }
    incr nets $crossing
}
set stream [open $::env(OUT)/global_route.rpt w]
puts $stream "global route of the placement: no overflow"
puts $stream [format "channel between P1 and P2, %.3f um wide: %d nets, each stretch between repeaters counted" \
    [ord::dbu_to_microns [expr {[$p2 xMin] - [$p1 xMax]}]] $nets]
puts $stream [format "%-6s %12s" layer "wire (um)"]
foreach layer [lsort [dict keys $lengths]] {
    puts $stream [format "%-6s %12.0f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
}
puts $stream [format "line buffer to readout stage on global routes: %.1f ps" \
    [class_slack -from [get_cells {u_rdout.g_col* u_rdout.half* u_rdout.beat_ready*}] \
        -to [get_cells {u_rdout.rd_data* u_rdout.spare* u_rdout.rd_valid* u_rdout.out_high*}]]]
close $stream
puts [read [set stream [open $::env(OUT)/global_route.rpt]]][close $stream]
