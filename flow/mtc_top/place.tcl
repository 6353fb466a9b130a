# mtc_top placement: port buffers, regions, global placement, scan chains, repair and legal placement
# Environment: SDC, CHANNEL_VIEWS, IN, OUT, NUM_THREADS; HEAD_GROUP (required or optional)

set flow_dir [file dirname [info script]]
set design_db $::env(IN)/floorplan.odb
source $flow_dir/read.tcl
source $flow_dir/settings.tcl
source $flow_dir/stages.tcl
source $flow_dir/rows.tcl
source $flow_dir/reports.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# port buffers
# buffer_ports leaves out the inputs under case analysis (scan_in in func), so those get theirs
# by hand. Clock pins get none.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {cap_clk ring_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set buffer {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$buffer eq {} || $others} {
        if {[$bterm getIoType] ne "INPUT"} {
            error "output port $name has no buffer of its own"
        }
        insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name port_buffer
        set buffer {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq {} || [llength [[$bterm getNet] getITerms]] != 1} {
            error "input port $name got no buffer of its own"
        }
    }
    lappend port_buffers [list $bterm $buffer]
}

# Each port buffer stands in the rows nearest its pin, in the strip under the partitions, a
# side margin or the north edge of the band. It stays locked there, since repair fills the
# strip with repeaters that would push it away.
set map [row_map $block]
set die [$block getDieArea]
foreach item $port_buffers {
    lassign $item bterm buffer
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_near map $buffer $x $y
}
puts "port buffers beside their pins: [llength $port_buffers]"

foreach item $port_buffers {
    [lindex $item 1] setDoNotTouch 1
}

set head_group [expr {[info exists ::env(HEAD_GROUP)] ? $::env(HEAD_GROUP) : "required"}]
source $flow_dir/regions.tcl

# Soft blockages keep the logic out of the strip, the channels and the margins, which hold the
# port buffers and the repeaters that repair puts in. The readout stage's region is left open.
set partition_top [expr {[[[$block findInst u_ch0] getBBox] yMax] + round($partition_halo * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
foreach box [list [list [$core xMin] [$core yMin] $strip_x0 $partition_top] \
                  [list $strip_x1 [$core yMin] [$core xMax] $partition_top] \
                  [list $strip_x0 $strip_top $strip_x1 $partition_top]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
source $flow_dir/scan_stitch.tcl
global_connect
global_placement -incremental -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_limits
repair_timing -setup -skip_pin_swap -setup_margin $place_setup_margin

# A buffer that the placer or the repairs add joins its driver's region, and legal placement
# would pull a repeater meant for the channel back into the line buffer's region at the
# channel's mouth. Such a buffer that stands outside its region leaves it.
set freed 0
foreach group [$block getGroups] {
    set boxes [lmap box [[$group getRegion] getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach inst [$group getInsts] {
        if {[dict exists $region_members [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
        if {!$inside} {
            $group removeInst $inst
            incr freed
        }
    }
}
puts "buffers taken out of their regions: $freed"
detailed_placement
global_connect
check_placement

write_db $::env(OUT)/mtc_top.odb
write_def $::env(OUT)/mtc_top.def
write_verilog $::env(OUT)/mtc_top.v
