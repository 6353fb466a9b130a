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

# SRAMs: four column groups of four. In each group two mirrored pairs face each other across a
# pin channel, where the falling-edge input registers sit.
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
# The read select of a group is a chain from synthesis: one cell takes the two read words of one
# pair, and a second cell takes the other pair's words and the first cell's output, and drives
# the line buffer. The pair that enters first stands at the outer pin channel, so the group's
# read word flows one way, toward the center. In r17 groups 2 and 3 stood in name order and had
# it the other way: the strip under the mouth of their outer channels carried the first cell's
# output going out and the second's coming back, and the router stopped at 506 violations there
# (n with the route stage of 132c701). With the pairs ordered, the same flow's router came to a
# few violations (record of r17, trial X1).
proc rd_out_net {block name bit} {
    set inst [$block findInst $name]
    set iterm [$inst findITerm "rd_out\[$bit\]"]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no read output $bit on $name"
    }
    return [$iterm getNet]
}
# 1 where the pair of banks 0 and 1 enters the chain first, 0 where the pair of banks 2 and 3
# does, -1 where bit 0's select is no such chain
proc pair_enters_first {block srams pair} {
    set readers {}
    foreach name $srams {
        foreach iterm [[rd_out_net $block $name 0] getITerms] {
            if {[$iterm isInputSignal]} { dict set readers [[$iterm getInst] getName] 1 }
        }
    }
    foreach name [lrange $srams [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        foreach iterm [[rd_out_net $block $name 0] getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            foreach out [$cell getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [[$out getNet] getITerms] {
                    if {[$load isInputSignal] && [dict exists $readers [[$load getInst] getName]]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}
proc pair_01_enters_first {block srams} {
    if {[pair_enters_first $block $srams 0]} { return 1 }
    if {[pair_enters_first $block $srams 1]} { return 0 }
    return -1
}
set index 0
foreach name $srams {
    set group [expr {$index / 4}]
    set member [expr {$index % 4}]
    if {$member == 0} {
        set first_01 [pair_01_enters_first $block [lrange $srams $index [expr {$index + 3}]]]
        # positions from west; the outer channel is at the west on the left of the center
        set outer_west [expr {$group < 2}]
        if {$first_01 < 0} {
            set swap 0
            puts "SRAM group $group: the read select is no chain of pairs, so the banks stand in name order"
        } else {
            set swap [expr {$first_01 != $outer_west}]
            puts "SRAM group $group: banks [expr {$first_01 ? "0 and 1" : "2 and 3"}] enter the read select first, so they stand at the outer channel"
        }
    }
    set position [expr {$swap ? ($member + 2) % 4 : $member}]
    set x [expr {[lindex $group_x $group] + [lindex $pair_x $position]}]
    set orient [expr {$position % 2 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
    incr index
}
puts [format "SRAM row at y %.3f um, group %.3f um wide, center %.3f um" $sram_y $group_w $center_w]
