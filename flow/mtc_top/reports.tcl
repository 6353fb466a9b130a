# Slack by scene and clock figures, for the stage reports

# worst setup and hold slack and setup TNS of every scene, in ps
proc report_slack_table {file} {
    set stream [open $file w]
    puts $stream [format "%-10s %10s %12s %10s %12s" scene setup setup_tns hold hold_tns]
    foreach scene [sta::scenes] {
        set row [list [$scene name]]
        foreach side {max min} {
            lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $stream [format "%-10s %10.1f %12.1f %10.1f %12.1f" {*}$row]
    }
    close $stream
    puts [read [set stream [open $file]]][close $stream]
}

# latency and skew of every clock, macros' inner trees included
proc report_clock_figures {file} {
    report_clock_latency -include_internal_latency -digits 1 > $file
    report_clock_skew -include_internal_latency -digits 1 >> $file
    report_clock_skew -hold -include_internal_latency -digits 1 >> $file
    puts [read [set stream [open $file]]][close $stream]
}
