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

# Each SRAM hangs on a buffer of its own beside the leaf buffer that clocks its bank's
# falling-edge input registers, so that it sees the same insertion as they do.
set hung 0
foreach sram $srams {
    if {![regexp {^(.*g_bank\\?\[\d+\\?\]\.)u_sram\.u_mem$} [$sram getName] -> bank]} {
        error "no bank in the name [$sram getName]"
    }
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string first $bank [$inst getName]] != 0} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict incr leaves [[$clock_pin getNet] getName]
    }
    if {![dict size $leaves]} {
        error "no clocked register found under ${bank}"
    }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    set driver [[$leaf getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "the leaf [$leaf getName] of [$sram getName] is driven by [[$driver getMaster] getName]"
    }
    set clock_pin [$sram findITerm clk]
    set pin [$clock_pin getBBox]
    set side [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
    hang_on_tree $block $clock_pin [[$driver findITerm A] getNet] [$driver getMaster] \
        clkbuf_sram_$hung [list [expr {[$pin xMin] + $side * 2 * $dbu}] [$pin yMin]]
    incr hung
}

# ring_clk climbs the west margin from P0's pin to the band, where a driver beside the tree's
# root feeds a buffer at the head of the channel or margin west of each partition.
set band_y [expr {round(($part_h + $macro_halo + 1) * $dbu)}]
set core_x [[$block getCoreArea] xMin]
set ring_net [$block findNet ring_clk]
set ring_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_ring_partitions]
set feed [odb::dbNet_create $block clkbuf_ring_partitions_net]
$feed setSigType CLOCK
[$driver findITerm A] connect $ring_net
[$driver findITerm Y] connect $feed
$driver setLocation [expr {$core_x + 2 * $dbu}] $band_y
$driver setPlacementStatus PLACED
foreach name $partition_clocks {
    set x [expr {max($core_x, [[[$block findInst $name] getBBox] xMin] - 6 * $dbu)}]
    hang_on_tree $block [[$block findInst $name] findITerm ring_clk] $feed $ring_master \
        clkbuf_ring_$name [list $x $band_y]
}

global_connect
detailed_placement
puts "SRAM clock pins on the register tree: $hung, partition ring_clk pins on their own buffers: [llength $partition_clocks]"

# scan chains in clock-leaf order, between P1's scan outputs and P2's scan inputs
set p1 [$block findInst u_ch1]
set scan_chain_entries {}
for {set k 0} {[set iterm [$p1 findITerm "scan_out\[$k\]"]] ne "NULL"} {incr k} {
    lappend scan_chain_entries [$iterm getNet]
}
source $flow_dir/../common/scan_reorder.tcl
detailed_placement

# timing behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_figures $::env(OUT)/clocks_cts.rpt
report_clock_balance $::env(OUT)/balance_tree.rpt $block

# The top's registers that talk to a partition see cap_clk later than the partition's own
# registers see ch_clkN, so each channel clock pin gets a buffer in the strip whose delay
# takes up the gap at the slow corner. The faster corners follow, since both sides are cells.
set dbu [$block getDbUnitsPerMicron]
foreach n {0 1 2 3} {
    set pin [[$block findInst u_ch$n] findITerm ch_clk]
    set net [$pin getNet]
    set box [$pin getBBox]
    set gap [report_clock_balance $::env(OUT)/balance_$n.rpt $block $n]
    if {$gap < $balance_tolerance} continue
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $balance_buffers 0]] clkbuf_balance_$n]
    set feed [odb::dbNet_create $block clkbuf_balance_${n}_net]
    $feed setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $pin connect $feed
    $buffer setLocation [$box xMin] [expr {[$box yMin] - round(2.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set best [list none $gap]
    foreach master $balance_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set gap [report_clock_balance $::env(OUT)/balance_$n.rpt $block $n]
        if {abs($gap) < abs([lindex $best 1])} { set best [list $master $gap] }
    }
    if {[lindex $best 0] eq "none"} {
        $pin disconnect
        $pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed
    } else {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    $net setDoNotTouch 1
    puts "ch_clk$n behind [lindex $best 0], gap [format %.1f [lindex $best 1]] ps at SS"
}
detailed_placement
estimate_parasitics -placement
report_clock_balance $::env(OUT)/balance.rpt $block

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_clock_figures $::env(OUT)/clocks.rpt
report_slack_table $::env(OUT)/slack.rpt

write_db $::env(OUT)/mtc_top.odb
write_def $::env(OUT)/mtc_top.def
write_verilog $::env(OUT)/mtc_top.v
