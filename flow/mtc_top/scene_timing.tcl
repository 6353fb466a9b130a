# mtc_top final timing of one mode and corner, read as sign-off reads it
# Environment: MODE, CORNER, SDC, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(NUM_THREADS)

# One corner's libraries alone. With several corners loaded, a cell that is in each of them
# takes its delays from the last one read outside the scene that names it.
set skip_lef 1
source [file dirname [info script]]/../common/kit.tcl
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CHANNEL_VIEWS)/mtc_channel_[string tolower $corner].lib
read_db $::env(IN)/mtc_top.odb

read_spef $::env(IN)/mtc_top_[string tolower $corner].spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set row [list ${mode}_$corner]
foreach side {max min} {
    lappend row [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    lappend row [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
set stream [open $::env(OUT) w]
puts $stream [format "%-10s %10.1f %12.1f %10.1f %12.1f" {*}$row]
close $stream
report_checks -path_delay max -group_path_count 5 -format end > [file rootname $::env(OUT)]_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end >> [file rootname $::env(OUT)]_ends.rpt
