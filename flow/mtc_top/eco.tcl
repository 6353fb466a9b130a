# mtc_top ECO on the routed database: the last setup and hold misses, then the touched nets
# routed again
# Environment: SDC, SDC_SHIFT, CHANNEL_VIEWS, IN, OUT, NUM_THREADS, optional ECO_REPAIR_TCL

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

set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A routed database with violations passes on unchanged: a repair can't be judged on it.
set stream [open $::env(IN)/drc_final.rpt]
set routed_violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$routed_violations != 0} {
    file copy -force $::env(IN)/mtc_top.odb $::env(OUT)/mtc_top.odb
    file copy -force $::env(IN)/mtc_top.def $::env(OUT)/mtc_top.def
    set stream [open $::env(OUT)/eco_dropped.txt w]
    puts $stream "ECO skipped: the routed database has $routed_violations router violations (route/drc_final.rpt)"
    close $stream
    puts "ECO skipped: the routed database has $routed_violations router violations"
    exit 0
}

# timing of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/routed_before.spef
read_spef $::env(OUT)/routed_before.spef
read_constraints
report_slack_table $::env(OUT)/slack_before.rpt

# cells before the repair, to record what it changed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# instances by their names as timing reports print them
proc inst_by_name {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    return $inst
}

# Flops that launch a setup miss take the kit's SLVT flavour of their cell, which has the same
# layout, so the swap needs no routing. The copies of the timestamp drive the partitions' pins,
# whose budget counts from the copy's clock: in trial X1 the round of repairs could not mend
# g_ingress[2].u_ingress.ts[63] to u_ch2/ts[63] (-17.8 ps at sign-off), and the SLVT flop
# alone took 16.3 ps of it.
proc swap_launch_flops {} {
    set swapped {}
    foreach scene [sta::scenes] {
        with_output_to_variable text {
            report_checks -path_delay max -scenes [$scene name] -slack_max 0 -group_path_count 200 -format short
        }
        foreach {all name} [regexp -all -inline -line {^Startpoint: (\S+)} $text] {
            set inst [inst_by_name $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
            set master [$inst getMaster]
            if {![regexp {^(.*_75t_)(L|R)$} [$master getName] -> stem]} continue
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
            $inst swapMaster $twin
            lappend swapped $name
        }
    }
    puts "flops swapped to SLVT for setup: [llength $swapped] [lsort -unique $swapped]"
    return [llength $swapped]
}
if {[swap_launch_flops]} {
    report_slack_table $::env(OUT)/slack_swapped.rpt
}

# Hold is repaired here alone, on extracted wires, and may use the kit's delay cells, which
# give about three times a BUFx4's delay at FF in the same area.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The repair rounds come from the make include's procedure where it names one. Otherwise the
# unchanged cells are locked, the repair runs once, and the nets of every new, resized or moved
# cell are routed again.
# The repair sees scan_en's nets as sign-off's slew check does, with scan_en free: held by case
# analysis they count as constant, and trial X1's ECO left two pins over the slew limit on them
# (u_rdout.u_spare_gate.icg/SE at 0.3547 ns against 0.32 at SS). The constraints are read again
# after the repair.
free_scan_enable
if {[info exists ::env(ECO_REPAIR_TCL)]} {
    source $::env(ECO_REPAIR_TCL)
} else {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -skip_pin_swap -skip_buffer_removal -hold_margin $hold_margin
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt
    detailed_route -output_drc $::env(OUT)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
read_constraints
global_connect

# Ends that the rounds leave under the hold margin, less what sign-off reads below this stage,
# get a delay cell in front of their pin, and the touched nets are routed again by a whole
# router call. The rounds keep no change near the router's violations of their own short
# routes: in trial X1 they left rd_ready to u_rdout.ready at -9.7 ps at FF, which sign-off read
# at -16.5 ps, and six scan hops at sign-off's -0.4 to -8.6 ps.
proc hold_misses {margin} {
    set misses {}
    foreach scene [sta::scenes] {
        with_output_to_variable text {
            report_checks -path_delay min -scenes [$scene name] -slack_max $margin -group_path_count 500 \
                -format end -no_line_splits
        }
        foreach line [split $text \n] {
            if {![regexp {^(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} continue
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
    }
    return $misses
}
# The buffers in front of the top's own ring_clk tree take the listed flavours, of the same
# layout cell, so the swap needs no routing. It comes after the rounds, so that they repair the
# layout as routed, and before the hold mends, which see the tree as it stays: with the swap
# before the rounds, the second and third rounds were undone and setup ended at -30.0 ps at SS
# (r29's first ECO), where r27's rounds had reached 0.
source $flow_dir/clock_trims.tcl
foreach {name from to} $clock_trims {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "clock trim: no instance $name of $from"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] \
            || [$master getHeight] != [[$inst getMaster] getHeight]} {
        error "clock trim: $to has not the layout size of $from"
    }
    $inst swapMaster $master
    puts "clock trim: $name from $from to $to"
}

set mend_margin [expr {$hold_margin + $hold_mend_extra}]
set misses [hold_misses $mend_margin]
puts "ends under a hold slack of $mend_margin ps after the rounds: [dict size $misses]"

# Ends that sign-off reads below 0 while this stage's timing has them met can go with the hold
# mends, from a list of mends (LISTED_MENDS, optional): its gates take a larger cell, and its
# pins a delay cell. A listed name that is not found as written stops the stage, since it
# belongs to another netlist.
set listed_resizes {}
set listed_hold_pins {}
if {[info exists ::env(LISTED_MENDS)] && $::env(LISTED_MENDS) ne ""} {
    source $::env(LISTED_MENDS)
}
set resized_listed {}
foreach {name from to} $listed_resizes {
    set inst [inst_by_name $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "listed mend: no instance $name of $from"
    }
    replace_cell $name $to
    lappend resized_listed $inst
    puts "listed mend: $name from $from to $to"
}
foreach pin $listed_hold_pins {
    if {![llength [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]} {
        error "listed mend: no pin $pin"
    }
    if {![dict exists $misses $pin]} {
        dict set misses $pin $mend_margin
    }
}

if {[dict size $misses]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_listed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set existing {}
    foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
    set mended 0
    dict for {pin slack} $misses {
        set load [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {![llength $load]} {
            error "hold mend: no pin $pin"
        }
        # one delay cell for each 20 ps short, at most three
        set cells [expr {min(3, max(1, int(ceil(($mend_margin - $slack) / 20.0))))}]
        for {set i 0} {$i < $cells} {incr i} {
            insert_buffer -buffer_cell $hold_mend_cell -load_pins $load -buffer_name hold \
                -net_name hold_mend
        }
        incr mended
        puts [format "hold mend: %s at %.1f ps, %d delay cell(s)" $pin $slack $cells]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    set touched {}
    # The delay cells are named as the hold repair names its buffers, which the hold-buffer
    # share counts.
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]] && $inst ni $resized_listed} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_mend.rpt
    detailed_route -output_drc $::env(OUT)/drc_mend.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $route_end_iteration -verbose 1
    puts "hold mend: $mended ends, [dict size $touched] nets routed again"
}

# what the repair changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
set changes [format "ECO: %d cells added, %d removed, %d resized, %d moved" $added $removed $resized $moved]
puts $changes

detailed_route -check_only -output_drc $::env(OUT)/drc_final.rpt
set stream [open $::env(OUT)/drc_final.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router violations: $violations"
# An ECO that the router can't lay clean is dropped: the routed database goes on unchanged, with
# its own wires and slack, and the note says so.
if {$violations != 0} {
    write_db $::env(OUT)/mtc_top_violations.odb
    file copy -force $::env(IN)/mtc_top.odb $::env(OUT)/mtc_top.odb
    file copy -force $::env(IN)/mtc_top.def $::env(OUT)/mtc_top.def
    file copy -force $::env(OUT)/routed_before.spef $::env(OUT)/routed.spef
    file copy -force $::env(OUT)/slack_before.rpt $::env(OUT)/slack.rpt
    set stream [open $::env(OUT)/eco_dropped.txt w]
    puts $stream "ECO dropped: $violations router violations left (drc_final.rpt); the routed database goes on unchanged"
    close $stream
    puts "ECO dropped: $violations router violations left, the routed database goes on unchanged"
    exit 0
}
file delete -force $::env(OUT)/eco_dropped.txt
set stream [open $::env(OUT)/eco_changes.txt w]
puts $stream $changes
close $stream

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/routed.spef
read_spef $::env(OUT)/routed.spef
read_constraints
report_slack_table $::env(OUT)/slack.rpt

write_db $::env(OUT)/mtc_top.odb
write_def $::env(OUT)/mtc_top.def
