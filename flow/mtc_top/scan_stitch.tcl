# Scan chains through the top's own flops, from P1's scan_out to P2's scan_in

set chains 16
set latch_low [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set latch_high [[ord::get_db] findMaster DHLx1_ASAP7_75t_R]

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# domains in chain order
set domains {}
set seen {}
foreach clock {cap_clk ring_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3} {
    foreach edge {fall rise} {
        set insts {}
        foreach cell [all_registers -edge_triggered -${edge}_clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            lappend insts $inst
            dict set seen [$inst getName] 1
        }
        if {[llength $insts]} {
            lappend domains [list $clock $edge $insts]
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        error "scan flop [$inst getName] is on no clock of the constraints"
    }
}

# the nets between P1 and P2, one for each chain
set p1 [$block findInst u_ch1]
set p2 [$block findInst u_ch2]
set entries {}
for {set k 0} {$k < $chains} {incr k} {
    lappend entries [[$p1 findITerm "scan_out\[$k\]"] getNet]
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc lockup {block master name clock_net data_net at} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $data_net
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    lassign $at x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# each domain's flops in sixteen vertical strips, one for each chain, in y within a strip
set lengths [lrepeat $chains 0]
set latches 0
set chain_flops [lrepeat $chains {}]
foreach domain $domains {
    lassign $domain clock edge insts
    set ordered [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [inst_center $inst] 0] }]]
    set count [llength $ordered]
    for {set k 0} {$k < $chains} {incr k} {
        set strip [lrange $ordered [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
        set strip [lsort -integer -index 1 [lmap item $strip { list [lindex $item 0] [lindex [inst_center [lindex $item 0]] 1] }]]
        if {[llength $strip]} {
            lset chain_flops $k [concat [lindex $chain_flops $k] [list [list $clock $edge [lmap item $strip { lindex $item 0 }]]]]
        }
    }
}

# A lockup latch on the launching clock follows every change of clock and ends the segment.
# P1's chains already end on a lockup latch of their own, so the entry needs none.
for {set k 0} {$k < $chains} {incr k} {
    set net [lindex $entries $k]
    set last_clock ch_clk1
    set last_at {}
    foreach part [lindex $chain_flops $k] {
        lassign $part clock edge flops
        # A segment runs from its end nearer the flop before it. The hop from the falling-edge
        # flops beside the SRAMs to the rising ones has half a cycle in func, and would otherwise
        # run from the band's top to the strip at the bottom.
        if {$last_at ne {}} {
            lassign $last_at x0 y0
            lassign [inst_center [lindex $flops 0]] x1 y1
            lassign [inst_center [lindex $flops end]] x2 y2
            if {abs($x2 - $x0) + abs($y2 - $y0) < abs($x1 - $x0) + abs($y1 - $y0)} {
                set flops [lreverse $flops]
            }
        }
        # No segment ends on a synchronizer flop, which may feed only its next stage: the
        # last other flop of the segment moves to its end.
        for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
            if {![string match "*_sync.stage*" [[lindex $flops $last] getName]]} break
        }
        if {$last >= 0 && $last < [llength $flops] - 1} {
            set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
        }
        if {$clock ne $last_clock && $last_clock ne "ch_clk1"} {
            set master [expr {$last_edge eq "rise" ? $latch_low : $latch_high}]
            set net [lockup $block $master "lockup_top_${k}_$latches" $clock_net $net [inst_center [lindex $flops 0]]]
            incr latches
        }
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set net [output_net $block $flop QN]
            set clock_net [[$flop findITerm CLK] getNet]
        }
        set last_at [inst_center [lindex $flops end]]
        set last_clock $clock
        set last_edge $edge
        lset lengths $k [expr {[lindex $lengths $k] + [llength $flops]}]
    }

    # into P2
    if {[lindex $lengths $k] == 0} continue
    set exit [$p2 findITerm "scan_in\[$k\]"]
    set pin [$exit getBBox]
    set master [expr {$last_edge eq "rise" ? $latch_low : $latch_high}]
    set net [lockup $block $master "lockup_top_${k}_$latches" $clock_net $net [list [$pin xMin] [$pin yMin]]]
    incr latches
    $exit disconnect
    $exit connect $net
}
puts "scan chains stitched: $chains, flops per chain [lsort -integer -unique $lengths], lockup latches $latches"
