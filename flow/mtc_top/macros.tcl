# Partitions and SRAMs, found by their cells

proc macros_of {block cell} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# partitions in channel order, on the strip along the south edge
set partitions [macros_of $block mtc_channel]
if {$partitions ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
    error "expected partitions u_ch0 to u_ch3, found: $partitions"
}
foreach name $partitions {
    set n [string index $name end]
    place_macro -macro_name $name -location [list [lindex $partition_x $n] $south_strip] -orientation R0 -exact
}

# SRAMs: four column groups of four, in name order. In each group two mirrored pairs face
# each other across a pin channel, where the falling-edge input registers sit.
set srams [macros_of $block fakeram_256x128]
if {[llength $srams] != 16} {
    error "expected 16 fakeram_256x128, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_w [ord::dbu_to_microns [$sram_master getWidth]]
set sram_h [ord::dbu_to_microns [$sram_master getHeight]]
set group_w [expr {4 * $sram_w + 2 * $sram_pin_channel}]
set core_lo [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_hi [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set center_w [expr {min($sram_center_width, $core_hi - $core_lo - 4 * $group_w)}]
if {$center_w < 40} {
    error "the SRAM row leaves $center_w um at the center for the top's logic"
}
set center_lo [expr {($core_lo + $core_hi - $center_w) / 2}]
# The SRAM's M4 pins sit on the M4 tracks when its origin is on a multiple of 2.16 um in y.
set sram_y [expr {floor(($core_top - $sram_h) / 2.16) * 2.16}]
set group_x [list [expr {$center_lo - 2 * $group_w}] [expr {$center_lo - $group_w}] \
    [expr {$center_lo + $center_w}] [expr {$center_lo + $center_w + $group_w}]]
set pair_x [list 0 [expr {$sram_w + $sram_pin_channel}] \
    [expr {2 * $sram_w + $sram_pin_channel}] [expr {3 * $sram_w + 2 * $sram_pin_channel}]]
set index 0
foreach name $srams {
    set group [expr {$index / 4}]
    set member [expr {$index % 4}]
    set x [expr {[lindex $group_x $group] + [lindex $pair_x $member]}]
    set orient [expr {$member % 2 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
    incr index
}
puts [format "SRAM row at y %.3f um, group %.3f um wide, center %.3f um" $sram_y $group_w $center_w]
