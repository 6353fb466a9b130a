# mtc_top global routing, repair on the global routes, and detailed routing
# Environment: SDC, SDC_SHIFT, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set flow_dir [file dirname [info script]]
set design_db $::env(IN)/mtc_top.odb
set all_scenes 1
set ::clock_tree_built 1
source $flow_dir/read.tcl
source $flow_dir/settings.tcl
source $flow_dir/stages.tcl
source $flow_dir/reports.tcl
# the place-and-route tool's own settings, where the make include names a file of them
if {[info exists ::env(PNR_SETTINGS_TCL)]} {
    source $::env(PNR_SETTINGS_TCL)
}

# M1 carries only the cells' own pins and rails, and nothing may go above M7. The router too
# starts at M2: with M1 open to it, it laid its pin access on a cell's M1 over a V0, which the
# kit's rule V0.M1.AUX.3 forbids (one marker at sign-off on r15 and on r18); from M2 up, r18's
# tree routed with 0 violations and no such marker (trial Y2 in the record of r18).
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A via on the first M5 track beside a partition reaches into the partition's obstruction,
# so thin blockages on M5 and M6 keep the tracks along its side edges free.
set tech [[ord::get_db] getTech]
set strip [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtc_channel"} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        foreach x [list [expr {[$box xMin] - $strip}] [$box xMax]] {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                $x [$box yMin] [expr {$x + $strip}] [$box yMax]
        }
    }
}

# A route that ends with overflow goes on, as a detailed route with violations does below, so
# that the router's violations show where: in r17 a small change of the RTL moved the placement
# enough to overflow at the mouth of one SRAM pin channel (attempt p).
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion.rpt \
    -allow_congestion

estimate_parasitics -global_routing
read_constraints
report_slack_table $::env(OUT)/slack_groute_first.rpt

# Setup is repaired on the global routes, and the whole design is then routed globally again.
# Hold waits for extracted wires in the ECO stage: these estimates put cap_clk late at the
# partitions' edges, and in r15 the repair here left the link paths about 50 ps over-fixed (up
# to 12 buffers on one bit), which then cost setup.
# The repair runs with the place-and-route tool's defaults. Three r17 routes from the same tree
# (record of r16 and r17): with the defaults the setup repair resized cells and put in only 41
# hold buffers, the next global route had 12,062 tracks over 115% and the router came nearest to
# closing; with the tool's noise cures off it took 8,469 buffers out and put 3,629 in (38,693
# tracks over 115%, router stopped at 3,625 violations), and with the cures off and the buffers
# kept it put 549 in (16,626 tracks, stopped at 1,327).
# After the repair an incremental route rerouted only the nets around its overflow, and left
# m's tree stage with 31,330 tracks over 115% and -130.6 ps at func SS; the same repair followed
# by a whole new route gave 10,679 tracks and -20.2 ps (trial G2 in the record of r17), and n's
# 12,540 tracks (28,375 before) and -50.5 ps.
# The repair of slew, capacitance and length (repair_limits) runs at placement and after the
# tree only: on these routes the tool took it back each time for want of room in the rows,
# after 12 to 17 minutes (l, n).
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion_repair.rpt \
    -allow_congestion

estimate_parasitics -global_routing
report_slack_table $::env(OUT)/slack_groute.rpt

proc route_violations {} {
    detailed_route -check_only -output_drc $::env(OUT)/drc_final.rpt
    set stream [open $::env(OUT)/drc_final.rpt]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
detailed_route -output_drc $::env(OUT)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $route_end_iteration -verbose 1
set violations [route_violations]
puts "router violations after the first call: $violations"

# A layout with violations goes on, so that the later stages report on it as far as they can:
# the ECO stage leaves it alone, and the slack gate fails it unless the pending list carries
# the count.
proc write_layout {} {
    write_db $::env(OUT)/mtc_top.odb
    write_def $::env(OUT)/mtc_top.def
}
write_layout

# A call that stops with violations left is followed by one more from its wires: in r17 the
# first call stopped at 345 when the count no longer fell, and a second took it to 142. The
# second call's layout is kept only where it has fewer violations: in attempt q it ended with
# 3,996 after the first call's 2,262.
if {$violations != 0} {
    file copy -force $::env(OUT)/drc_final.rpt $::env(OUT)/drc_first.rpt
    detailed_route -output_drc $::env(OUT)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $route_end_iteration -verbose 1
    set second [route_violations]
    puts "router violations after the second call: $second"
    if {$second < $violations} {
        set violations $second
        write_layout
    } else {
        file copy -force $::env(OUT)/drc_first.rpt $::env(OUT)/drc_final.rpt
        puts "the first call's layout is kept"
    }
}
puts "router violations: $violations"
