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
