# mtc_top clock trees, the SRAMs' clock pins on the cap_clk register tree, scan order by
# leaf, and repair
# Environment: SDC, SDC_SHIFT, CHANNEL_VIEWS, IN, OUT, NUM_THREADS

set flow_dir [file dirname [info script]]
set design_db $::env(IN)/mtc_top.odb
set all_scenes 1
source $flow_dir/read.tcl
source $flow_dir/settings.tcl
source $flow_dir/stages.tcl
source $flow_dir/straight.tcl
source $flow_dir/reports.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The channel clocks, taps and resets run straight into the partitions, which hold their
# own trees and port registers.
set straight [straight_nets $block]
set_dont_touch [get_nets $straight]
set_cts_config -skip_nets [lsearch -all -inline $straight ch_clk*]

set dbu [$block getDbUnitsPerMicron]
set part_h [ord::dbu_to_microns [[[$block findInst u_ch0] getBBox] yMax]]

# A buffer of the master given, fed from parent, that drives the pin alone from near at.
proc hang_on_tree {block iterm parent master name at} {
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[lmap value $at { expr {round($value)} }]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The partitions' ring_clk pins lie at the foot of channels without rows, where the tree
# builder finds no place for a leaf. They are taken off the tree and get buffers of their own.
set partition_clocks {}
foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
    set iterm [[$block findInst $name] findITerm ring_clk]
    $iterm disconnect
    lappend partition_clocks $name
}

# SRAM clock pins off the tree. The tree builder would put them on a macro tree of their
# own, clocked well before the registers that feed them.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set srams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {[$net getName] ne "cap_clk"} {
        error "[$inst getName] is clocked by [$net getName], not cap_clk"
    }
    $pin disconnect
    lappend srams $inst
}

clock_tree_synthesis -max_skew $clock_skew_target \
    -root_buf $clock_root_buffer -buf_list $clock_buffers

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer that clocks its bank's
# falling-edge input registers, fed from the same net as that leaf buffer, so the macro sees
# the leaf's insertion. The new buffer drives the wire to the macro's pin alone. Placed at the
# pin, the parent net grew long (r15: 135 ps of slew), and hung on the leaf net itself the macro
# came 36 to 87 ps after its registers. The buffer's size is chosen once the tree is timed.
set sram_buffers {}
set hung 0
foreach sram $srams {
    if {![regexp {^(.*g_bank\\?\[\d+\\?\]\.)u_sram\.u_mem$} [$sram getName] -> bank]} {
        error "no bank in the name [$sram getName]"
    }
    set leaves {}
    set bank_clock_pins {}
    foreach inst [$block getInsts] {
        if {[string first $bank [$inst getName]] != 0} continue
        if {![string match SDFL* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict incr leaves [[$clock_pin getNet] getName]
        lappend bank_clock_pins "[$inst getName]/CLK"
    }
    if {![dict size $leaves]} {
        error "no falling-edge register found under ${bank}"
    }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    set driver [[$leaf getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "the leaf [$leaf getName] of [$sram getName] is driven by [[$driver getMaster] getName]"
    }
    set master [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]]
    set buffer [hang_on_tree $block [$sram findITerm clk] [[$driver findITerm A] getNet] $master \
        clkbuf_sram_$hung [$driver getLocation]]
    lappend sram_buffers [list $buffer "[$sram getName]/clk" $bank_clock_pins]
    incr hung
}

# ring_clk tree to the partitions, along the south strip under them
# A buffer beside the west pin drives the root, which stands midway between the outer two
# partition pins; a branch buffer midway between each pair drives the legs to their pins. The
# partitions sit at an even pitch, so every path from the root has the same wire and the same
# cells, which keeps the branches together at FF, where only the cells speed up.
set ring_net [$block findNet ring_clk]
set part_y [[[$block findInst u_ch0] getBBox] yMin]
set strip_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $part_y && ($strip_row eq {} || [$box yMin] > $strip_row)} {
        set strip_row [$box yMin]
    }
}
if {$strip_row eq {}} {
    error "no row in the south strip"
}
set strip_y [expr {$strip_row - 2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
set strip_y [expr {max($strip_y, [[$block getCoreArea] yMin])}]
set pin_x {}
foreach name $partition_clocks {
    lappend pin_x [[[$block findInst $name] findITerm ring_clk] getBBox]
}
set pin_x [lmap box $pin_x { $box xMin }]
set west [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
set root_x [expr {($west + $east) / 2}]
set core_x [[$block findBTerm ring_clk] getBBox]
set core_x [expr {max([[$block getCoreArea] xMin], [$core_x xMax])}]

proc ring_buffer {block master name input at} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[lmap value $at { expr {round($value)} }]
    $buffer setPlacementStatus PLACED
    return $net
}
set trunk [ring_buffer $block $ring_trunk_buffer clkbuf_ring_pin $ring_net [list $core_x $strip_y]]
set root [ring_buffer $block $ring_trunk_buffer clkbuf_ring_root $trunk [list $root_x $strip_y]]
set branch_w [ring_buffer $block $ring_branch_buffer clkbuf_ring_west $root [list $west $strip_y]]
set branch_e [ring_buffer $block $ring_branch_buffer clkbuf_ring_east $root [list $east $strip_y]]
foreach name $partition_clocks branch [list $branch_w $branch_w $branch_e $branch_e] {
    [[$block findInst $name] findITerm ring_clk] connect $branch
}

# The constraints drive every input port from a cell, so each um of wire on the ring_clk port
# net delays the top's registers and the partitions' alike, and the top's limit of insertion
# within the level can't take that back from the partitions. The tree builder's root goes
# beside the pin, next to the trunk's first buffer. Where the builder left it in r24, 40 um in,
# the port net had 7.0 fF of wire against 0.7 fF in release 1.1, and both groups came 11 ps
# later at SS.
set pin_buffer [$block findInst clkbuf_ring_pin]
set beside [expr {$core_x + [[$pin_buffer getMaster] getWidth]}]
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pin_buffer} continue
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "ring_clk drives [$inst getName] ([[$inst getMaster] getName]) at its port, not a buffer"
    }
    $inst setLocation [expr {round($beside)}] [expr {round($strip_y)}]
    set beside [expr {$beside + [[$inst getMaster] getWidth]}]
    puts "ring_clk tree root [$inst getName] beside the pin"
}
puts [format "ring_clk tree: root at %.1f um, branches at %.1f and %.1f um, strip row at %.2f um" \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] \
    [ord::dbu_to_microns $strip_y]]

global_connect
detailed_placement
puts "SRAM clock pins on the register tree: $hung, partition ring_clk pins on their own buffers: [llength $partition_clocks]"

# scan chains in clock-leaf order, between P1's scan outputs and P2's scan inputs
set p1 [$block findInst u_ch1]
set scan_chain_entries {}
for {set k 0} {[set iterm [$p1 findITerm "scan_out\[$k\]"]] ne "NULL"} {incr k} {
    lappend scan_chain_entries [$iterm getNet]
}
set scan_join_nearest 1
source $flow_dir/../common/scan_reorder.tcl
detailed_placement

# timing behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_figures $::env(OUT)/clocks_cts.rpt
report_clock_balance $::env(OUT)/balance_tree.rpt $block

# SRAM clock buffers: each macro keeps the size whose clock arrival at SS lies nearest the mean
# arrival at its bank's falling-edge input registers.
proc mean_pin_arrival {pins scene} {
    set times {}
    foreach pin $pins {
        set at [pin_arrival $pin $scene]
        if {$at ne {}} { lappend times $at }
    }
    if {![llength $times]} { error "no clock arrival at [lindex $pins 0] and the rest" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set sram_gaps {}
foreach master_name $sram_clock_buffers {
    set master [[ord::get_db] findMaster $master_name]
    foreach item $sram_buffers { [lindex $item 0] swapMaster $master }
    estimate_parasitics -placement
    foreach item $sram_buffers {
        lassign $item buffer pin bank_pins
        set at [pin_arrival $pin func_SS]
        if {$at eq {}} { error "no clock arrival at $pin" }
        dict lappend sram_gaps [$buffer getName] [list $master_name [expr {$at - [mean_pin_arrival $bank_pins func_SS]}]]
    }
}
foreach item $sram_buffers {
    set buffer [lindex $item 0]
    lassign [lindex [lsort -real -index 1 [lmap choice [dict get $sram_gaps [$buffer getName]] {
        list [lindex $choice 0] [expr {abs([lindex $choice 1])}]
    }]] 0] master_name gap
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    puts [format "%s: %s, %.1f ps from its bank's input registers at SS" [lindex $item 1] $master_name $gap]
}
estimate_parasitics -placement

# The top's registers that talk to a partition see cap_clk later than the partition's own
# registers see ch_clkN, so each channel clock pin gets a buffer in the strip whose delay
# takes up the gap at the slow corner. The faster corners follow, since both sides are cells.
set dbu [$block getDbUnitsPerMicron]
foreach n {0 1 2 3} {
    set pin [[$block findInst u_ch$n] findITerm ch_clk]
    set net [$pin getNet]
    set box [$pin getBBox]
    set gap [report_clock_balance $::env(OUT)/balance_$n.rpt $block $n]
    set chosen {}
    $net setDoNotTouch 0
    # One buffer may not take up the whole gap, so up to balance_stages go in series.
    for {set stage 0} {$stage < $balance_stages && $gap >= $balance_tolerance} {incr stage} {
        set from [$pin getNet]
        set name clkbuf_balance_${n}_$stage
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $balance_buffers 0]] $name]
        set feed [odb::dbNet_create $block ${name}_net]
        $feed setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $feed
        $pin connect $feed
        $buffer setLocation [expr {[$box xMin] + round($stage * 1.5 * $dbu)}] [expr {[$box yMin] - round(2.0 * $dbu)}]
        $buffer setPlacementStatus PLACED
        # The strip under P1 and P2 holds the readout stage, so the buffer is made legal before
        # it is timed: r17's first tree had two of P1's pushed 51 um away, 57 ps too late.
        detailed_placement
        set best [list none $gap]
        foreach master $balance_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [report_clock_balance $::env(OUT)/balance_$n.rpt $block $n]
            if {abs($trial) < abs([lindex $best 1])} { set best [list $master $trial] }
        }
        if {[lindex $best 0] eq "none"} {
            $pin disconnect
            $pin connect $from
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $feed
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        lappend chosen [lindex $best 0]
        set gap [lindex $best 1]
    }
    $net setDoNotTouch 1
    puts "ch_clk$n behind [expr {[llength $chosen] ? [join $chosen { and }] : {no buffer}}], gap [format %.1f $gap] ps at SS"
}
detailed_placement
estimate_parasitics -placement
report_clock_balance $::env(OUT)/balance.rpt $block

# The top's own ring_clk registers come out earlier than the partitions', which sit behind the
# trunk and their own tree. Buffers in front of the top's ring_clk tree take up the gap at SS.
proc ring_balance {block} {
    set inside [view_insertion $::env(CHANNEL_VIEWS)/mtc_channel_ss.lib ring_clk]
    set part {}
    foreach n {0 1 2 3} {
        lappend part [expr {[pin_arrival u_ch$n/ring_clk func_SS] + $inside}]
    }
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock ring_clk -clock_pins]] {
        set name [get_full_name $pin]
        if {[string match u_ch* $name]} continue
        set at [pin_arrival $name func_SS]
        if {$at ne {}} { lappend times $at }
    }
    if {![llength $times]} {
        error "no top register on ring_clk"
    }
    set part [expr {[tcl::mathop::+ {*}$part] / 4.0}]
    set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "ring_clk at SS: partitions' registers %.1f ps, top's %d registers %.1f ps" \
        $part [llength $times] $top]
    expr {min($part, $::ring_top_target) - $top}
}
# The top's registers are brought up to the partitions' arrival, but no later than their own
# target within the level. Each step puts one buffer in front of the top's tree and keeps the
# size that leaves the smallest gap without passing the target by more than the tolerance, or
# none where none does.
proc ring_fit {trial best} {
    expr {$trial >= -$::ring_balance_tolerance && abs($trial) < abs([lindex $best 1])}
}
set ring_delays 0
set gap [ring_balance $block]
while {$gap > $ring_balance_tolerance && $ring_delays < 16} {
    set loads {}
    foreach iterm [$ring_net getITerms] {
        if {[[$iterm getInst] getName] ne "clkbuf_ring_pin"} { lappend loads $iterm }
    }
    set name clkbuf_ring_delay_$ring_delays
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $ring_delay_buffers 0]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $ring_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set best [list none $gap]
    foreach master $ring_delay_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [ring_balance $block]
        if {[ring_fit $trial $best]} { set best [list $master $trial] }
    }
    if {[lindex $best 0] eq "none"} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $ring_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set gap [lindex $best 1]
    puts [format "%s: %s, gap %.1f ps at SS" $name [lindex $best 0] $gap]
    incr ring_delays
}
puts [format "ring_clk: %d buffers in front of the top's tree, gap %.1f ps at SS" $ring_delays $gap]

# The top's ring_clk registers that the tree left before the rest of the group, on either edge,
# get a buffer each in front of the clock pin, of the size that brings both edges nearest the
# group's medians at SS, or none where none comes nearer. Both edges count, since the skew is
# taken on each: in r24 the lockup latches at P2's scan inputs came 8 ps before the median on
# the rising edge and 11 ps on the falling one, the earliest of the whole domain on both.
proc top_ring_arrivals {} {
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock ring_clk -clock_pins]] {
        set name [get_full_name $pin]
        if {[string match u_ch* $name]} continue
        set rise [pin_arrival $name func_SS]
        set fall [pin_fall_arrival $name func_SS]
        if {$rise ne {} && $fall ne {}} { lappend times [list $name $rise $fall] }
    }
    if {![llength $times]} { error "no top register on ring_clk with both edges" }
    return $times
}
proc edge_median {times index} {
    set sorted [lsort -real -index $index $times]
    lindex $sorted [expr {[llength $sorted] / 2}] $index
}
proc sink_miss {rise fall medians} {
    expr {max(abs($rise - [lindex $medians 0]), abs($fall - [lindex $medians 1]))}
}
set times [top_ring_arrivals]
set medians [list [edge_median $times 1] [edge_median $times 2]]
set early {}
foreach item $times {
    lassign $item name rise fall
    if {$rise < [lindex $medians 0] - $ring_sink_tolerance || $fall < [lindex $medians 1] - $ring_sink_tolerance} {
        lappend early $item
    }
}
set ring_sink_count 0
foreach item $early {
    lassign $item name rise fall
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no pin $name in the database" }
    set parent [$iterm getNet]
    $iterm disconnect
    set buffer_name clkbuf_ring_sink_$ring_sink_count
    set buffer [hang_on_tree $block $iterm $parent \
        [[ord::get_db] findMaster [lindex $ring_sink_buffers 0]] $buffer_name [[$iterm getInst] getLocation]]
    detailed_placement
    set best [list none [sink_miss $rise $fall $medians]]
    foreach master $ring_sink_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial_rise [pin_arrival $name func_SS]
        set trial_fall [pin_fall_arrival $name func_SS]
        if {$trial_rise eq {} || $trial_fall eq {}} { error "no clock arrival at $name behind $master" }
        set miss [sink_miss $trial_rise $trial_fall $medians]
        if {$miss < [lindex $best 1]} { set best [list $master $miss] }
    }
    if {[lindex $best 0] eq "none"} {
        set net [[$buffer findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $parent
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    } else {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        incr ring_sink_count
    }
    puts [format "%s: %.1f / %.1f ps at SS (rise / fall), medians %.1f / %.1f, %s" $name $rise $fall \
        {*}$medians [expr {[lindex $best 0] eq "none" ? "no buffer" : "behind [lindex $best 0]"}]]
}
estimate_parasitics -placement
set times [lsort -real -index 1 [top_ring_arrivals]]
puts [format "ring_clk: %d sink buffers; the top's %d registers %.1f to %.1f ps at SS" \
    $ring_sink_count [llength $times] [lindex $times 0 1] [lindex $times end 1]]

# Hold is repaired only on global routes and routed wires, since estimates here overstate
# short paths' needs.
repair_limits
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_clock_figures $::env(OUT)/clocks.rpt
report_slack_table $::env(OUT)/slack.rpt

write_db $::env(OUT)/mtc_top.odb
write_def $::env(OUT)/mtc_top.def
write_verilog $::env(OUT)/mtc_top.v
