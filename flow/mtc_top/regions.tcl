# Placement regions: each ingress queue above its partition, the queues' heads with the merge
# at the center of the band. Members are found by name, so the groups follow the RTL.

proc make_region {block name box insts} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %s: %d instances in %.1f %.1f %.1f %.1f um" $name [llength $insts] \
        {*}[lmap value $box { ord::dbu_to_microns $value }]]
}

set dbu [$block getDbUnitsPerMicron]
set band_y [expr {[[[$block findInst u_ch0] getBBox] yMax] + round($partition_halo * $dbu)}]

# height of a region of the given width that holds the instances at the given density
proc region_height {insts width {density {}}} {
    if {$density eq {}} { set density $::region_density }
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows [expr {int(ceil($area / $density / $width / $::row_dbu))}]
    expr {max($rows, 4) * $::row_dbu}
}
# The scan flops have QN only, so each register's inverter and the select in front of it go
# with it, or the placer may leave them across the band.
proc with_neighbours {registers {d_side 1}} {
    set found $registers
    foreach inst $registers {
        set d_pin [[$inst getMaster] findMTerm D]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ([$iterm isInputSignal] && [$iterm getMTerm] ne $d_pin)} continue
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {$cell ne $inst && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} { lappend found $cell }
                }
            } elseif {$d_side} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
                    lappend found [$driver getInst]
                }
            }
        }
    }
    lsort -unique $found
}

# The combinational cells in front of the registers, up to depth levels, that no register
# matching stop feeds directly. Logic that a register across the band shares with the stage
# would otherwise be placed on that side, and the stage's paths would cross the band twice.
proc fanin_cone {registers depth stop} {
    set found {}
    set frontier {}
    foreach inst $registers {
        set d_pin [$inst findITerm D]
        if {$d_pin ne "NULL"} { lappend frontier $d_pin }
    }
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isSequential] || [info exists seen($cell)]} continue
            set seen($cell) 1
            set inputs {}
            set stopped 0
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set source [[$input getNet] getFirstOutput]
                # a register's own inverter counts as the register
                if {$source ne "NULL" && [regexp {^(INV|BUF)} [[[$source getInst] getMaster] getName]]} {
                    set before [[[[$source getInst] findITerm A] getNet] getFirstOutput]
                    if {$before ne "NULL" && [[[$before getInst] getMaster] isSequential]} { set source $before }
                }
                if {$source ne "NULL" && [string match $stop [string map {\\ {}} [[$source getInst] getName]]]} {
                    set stopped 1
                }
                lappend inputs $input
            }
            if {$stopped} continue
            lappend found $cell
            lappend next {*}$inputs
        }
        set frontier $next
    }
    # Only the logic that feeds the registers alone stays: a cell with a load outside the cone
    # (a reset or a select shared across the band) is left to the placer.
    foreach inst $registers { set inside($inst) 1 }
    foreach cell $found { set inside($cell) 1 }
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach cell $found {
            set private 1
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load getInst] ne $cell && ![info exists inside([$load getInst])]} { set private 0 }
                }
            }
            if {$private} {
                lappend kept $cell
            } else {
                unset inside($cell)
                set changed 1
            }
        }
        set found $kept
    }
    return $found
}

set row_dbu [[lindex [$block getRows] 0] getBBox]
set row_dbu [$row_dbu dy]

# the column between the two inner SRAM groups
set center [[$block getDieArea] xCenter]
set lo [[$block getCoreArea] xMin]
set hi [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $center} { set lo [expr {max($lo, [$box xMax])}] }
    if {[$box xMin] >= $center} { set hi [expr {min($hi, [$box xMin])}] }
}
set sram_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
}
set halo [expr {round($macro_halo * $dbu)}]
set column_lo [expr {$lo + $halo}]
set column_hi [expr {$hi - $halo}]

# heads and keys beside the merge, at the foot of the column. The merge's per-column output
# registers stay free, so that each can stand by its SRAM group.
set merge_side {}
foreach inst [members $block "u_merge.*"] {
    if {![string match {u_merge.g_out\[*} [string map {\\ {}} [$inst getName]]]} {
        lappend merge_side $inst
    }
}
if {![llength $merge_side]} {
    error "no instance matches u_merge.*"
}
set heads [members $block "g_ingress\[*\].u_head.*"]
if {$head_group eq "free"} {
    # The heads go where the placer puts them; see the setting in the make include.
    puts "heads: [llength $heads] instances left out of the merge's region"
    set heads {}
} elseif {![llength $heads]} {
    if {$head_group eq "required"} {
        error "no instance matches g_ingress\[*\].u_head.*"
    }
    puts "WARNING: no instance matches g_ingress\[*\].u_head.*, so the merge's region holds the merge alone"
}
set insts [concat $merge_side $heads]
# The region starts at the SRAM row's foot, so that the strip below stays free for the wires
# that run along it and down the channel to the readout pins.
set merge_y [expr {$merge_region_lifted ? $sram_bottom : $band_y}]
make_region $block merge [list $column_lo $merge_y $column_hi \
    [expr {$merge_y + [region_height $insts [expr {$column_hi - $column_lo}] $merge_region_density]}]] $insts

# queue storage and the per-partition copies, right above partition N and clear of the column
foreach n {0 1 2 3} {
    set insts [members $block "g_ingress\[$n\].u_ingress.*"]
    if {![llength $insts]} {
        error "no instance matches g_ingress\[$n\].u_ingress.*"
    }
    set box [[$block findInst u_ch$n] getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {$x1 > $column_lo && $x0 < $column_lo} { set x1 $column_lo }
    if {$x0 < $column_hi && $x1 > $column_hi} { set x0 $column_hi }
    make_region $block ingress_$n [list $x0 $band_y $x1 \
        [expr {$band_y + [region_height $insts [expr {$x1 - $x0}]]}]] $insts
}

# readout port stage at its pins, in the strip under the inner parts of P1 and P2. The channel
# between them takes only the wires down from the band: its sides border the partitions, so
# whatever stands in it is reached from its two ends alone.
set stage {}
foreach pattern {u_rdout.rd_data* u_rdout.rd_valid* u_rdout.spare* u_rdout.ready* u_rdout.high_offered*
                 u_rdout.out_high*} {
    lappend stage {*}[members $block $pattern]
}
if {[llength $stage] < 516} {
    error "only [llength $stage] instances of the readout stage found"
}
# The select in front comes with the fan-in cone, which leaves the beat select to the line buffer.
set stage [lsort -unique [concat [with_neighbours $stage 0] [fanin_cone $stage 6 {u_rdout.g_col*}]]]
set p1 [[$block findInst u_ch1] getBBox]
set p2 [[$block findInst u_ch2] getBBox]
set core [$block getCoreArea]
set strip_top [expr {[$p1 yMin] - round($partition_halo * $dbu)}]
set reach [expr {round($readout_strip_reach * $dbu)}]
set strip [list [expr {[$p1 xMax] - $reach}] [$core yMin] [expr {[$p2 xMin] + $reach}] $strip_top]
set area 0
foreach inst $stage {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set region [odb::dbRegion_create $block readout]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$strip
set group [odb::dbGroup_create $region readout]
foreach inst $stage {
    $group addInst $inst
}
puts [format "region readout: %d instances, %.0f um2, in the strip %.1f um to each side of the channel" \
    [llength $stage] [expr {$area / $dbu / $dbu}] $readout_strip_reach]

# line buffer and its advance logic at the foot of the center column, straight above the
# channel that leads down to the readout stage
set buffer {}
foreach pattern {u_rdout.g_col* u_rdout.half* u_rdout.beat_ready* u_rdout.line_valid*} {
    lappend buffer {*}[members $block $pattern]
}
if {[llength $buffer] < 516} {
    error "only [llength $buffer] instances of the line buffer found"
}
# The beat select takes two words of the line buffer for each bit, so it stays beside the
# buffer and only the chosen half crosses the band. Behind a word's register it is the first
# cell after the register's own inverter.
set buffer [with_neighbours $buffer]
set loads {}
foreach inst $buffer {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "u_rdout.g_col*word*" $name] && ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell ne $inst && ![[$cell getMaster] isSequential] && [lsearch -exact $stage $cell] < 0} {
                lappend loads $cell
            }
        }
    }
}
set buffer [lsort -unique [concat $buffer $loads]]
make_region $block line_buffer [list $column_lo $band_y $column_hi \
    [expr {$band_y + [region_height $buffer [expr {$column_hi - $column_lo}] $readout_density]}]] $buffer

# The ring's staging registers of each column, which the merge and the readout's take both
# decide, stand between the center and their column group, at the foot of the SRAM row. Their
# inputs then cross less of the band in the full cycle, and the falling-edge copies at the SRAM
# pins take the rest in the half cycle.
# A column's read pointers go with them. The readout's take selects their next values, and
# with the pointers left at the column group the take crossed the band there and back.
set center_x [expr {($column_lo + $column_hi) / 2}]
set pointers {}
foreach inst [members $block "u_ring.read_*"] {
    if {[regexp {^u_ring\.read_(line|line_after|ahead|stage)\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> kind bit]} {
        dict lappend pointers $kind [list $bit $inst]
    }
}
if {[dict size $pointers] != 4} {
    error "read pointers of the ring found: [dict keys $pointers]"
}
foreach c {0 1 2 3} {
    set staging [members $block "u_ring.g_col\[$c\].g_bank*.stage_*"]
    if {[llength $staging] < 40} {
        error "only [llength $staging] staging registers of column $c found"
    }
    dict for {kind bits} $pointers {
        set width [expr {[llength $bits] / 4}]
        foreach item $bits {
            if {[lindex $item 0] / $width == $c} { lappend staging [lindex $item 1] }
        }
    }
    set staging [lsort -unique [concat [with_neighbours $staging] [fanin_cone $staging 4 {u_rdout.*}]]]
    set sum 0
    set count 0
    foreach inst [members $block "u_ring.g_col\[$c\].g_bank*.u_sram.u_mem"] {
        set box [$inst getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    if {$count != 4} {
        error "column $c has $count SRAMs"
    }
    set x [expr {round($center_x + $staging_reach * ($sum / $count - $center_x))}]
    set half [expr {round($staging_width / 2 * $dbu)}]
    set top [expr {$sram_bottom - $halo}]
    make_region $block ring_staging_$c [list [expr {$x - $half}] \
        [expr {$top - [region_height $staging [expr {2 * $half}] $readout_density]}] [expr {$x + $half}] $top] $staging
}

# members as chosen here, for place.tcl
set region_members {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set region_members [$inst getName] 1
    }
}
