# mtc_top placement: global placement, scan chains, repair and legal placement
# Environment: SDC, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set flow_dir [file dirname [info script]]
set design_db $::env(IN)/floorplan.odb
source $flow_dir/read.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

source $flow_dir/straight.tcl
set straight [straight_nets $block]
set_dont_touch [get_nets $straight]
buffer_ports -inputs -outputs
unset_dont_touch [get_nets $straight]

# Readout pins over the inner edges of P1 and P2 can leave the edge only upward on M7, so
# their port buffers stand in the band straight above them, staggered over four rows, and
# stay there with their pin nets untouched.
set dbu [$block getDbUnitsPerMicron]
set channel_lo [[[$block findInst u_ch1] getBBox] xMax]
set channel_hi [[[$block findInst u_ch2] getBBox] xMin]
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $channel_lo - 20 * $dbu && [$box xMax] >= $channel_hi + 20 * $dbu} {
        lappend band_rows [list [$box yMin] $row]
    }
}
set band_rows [lrange [lsort -integer -index 0 $band_rows] 0 3]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $channel_lo - 30 * $dbu && [$box xMin] < $channel_hi + 30 * $dbu} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set raised 0
foreach bterm [$block getBTerms] {
    if {![string match rd_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $channel_lo && $x < $channel_hi} continue
    set net [$bterm getNet]
    set buffer {}
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq {}} { error "readout port [$bterm getName] has no buffer" }
    lassign [lindex $band_rows [expr {$raised % 4}]] y row
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width [[$buffer getMaster] getWidth]
    set left [expr {$origin + ($x - $width / 2 - $origin) / $site * $site}]
    # step right past taps and buffers already there, one site apart
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $span lo hi
            if {$left < $hi + $site && $left + $width + $site > $lo} {
                set left [expr {$hi + $site}]
                set moved 1
            }
        }
    }
    dict lappend taken $y [list $left [expr {$left + $width}]]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left $y
    $buffer setPlacementStatus LOCKED
    # Repairs would split the long wire with a repeater, which can only stand in the channel.
    $net setDoNotTouch 1
    incr raised
}
puts "readout port buffers above P1 and P2: $raised"

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
source $flow_dir/scan_stitch.tcl
global_connect
global_placement -incremental -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement

write_db $::env(OUT)/mtc_top.odb
write_def $::env(OUT)/mtc_top.def
write_verilog $::env(OUT)/mtc_top.v
