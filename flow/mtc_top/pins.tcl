# Top pins, placed from the partitions' pins

set pin_depth 0.6

# {side layer x y width} of the partition pin on the net of a top port, or {} when none
proc partition_pin {block inst_name bterm} {
    set inst [$block findInst $inst_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [odb::Point [$box xMin] [$box yMin]]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $rect
                set layer [[$geometry getTechLayer] getName]
                if {[$rect xMin] == [$box xMin]} {
                    set side west
                } elseif {[$rect xMax] == [$box xMax]} {
                    set side east
                } elseif {[$rect yMin] == [$box yMin]} {
                    set side south
                } elseif {[$rect yMax] == [$box yMax]} {
                    set side north
                } else {
                    continue
                }
                set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                set width [expr {$side in {west east} ? [$rect dy] : [$rect dx]}]
                set depth [expr {$side in {west east} ? [$rect dx] : [$rect dy]}]
                return [list $side $layer $x $y $width $depth]
            }
        }
    }
    return {}
}

proc pin_at_partition {block name inst_name want_side die_w} {
    set bterm [$block findBTerm $name]
    set found [partition_pin $block $inst_name $bterm]
    if {$found eq {} || [lindex $found 0] ne $want_side} {
        error "port $name has no pin on the $want_side edge of $inst_name"
    }
    lassign $found side layer x y width pin_depth
    set width [ord::dbu_to_microns $width]
    set depth $::pin_depth
    # The partitions stand on the south edge, so a port there takes the partition pin's own
    # shape: a deeper one would reach into the partition's obstruction and short.
    if {$side eq "south"} {
        set depth [ord::dbu_to_microns $pin_depth]
    }
    switch $side {
        south { set at [list [ord::dbu_to_microns $x] [expr {$depth / 2}]]; set size [list $width $depth] }
        west { set at [list [expr {$depth / 2}] [ord::dbu_to_microns $y]]; set size [list $depth $width] }
        east { set at [list [expr {$die_w - $depth / 2}] [ord::dbu_to_microns $y]]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $at -pin_size $size
}

# A port wired straight to a partition pin sits on the die edge at that pin's position and
# layer, so that the two shapes meet.
set readout {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(tap|xtrig)([0-3])_} $name -> kind n] || [regexp {^ch_(clk|rst_n)([0-3])$} $name -> kind n]} {
        pin_at_partition $block $name u_ch$n south $die_w
    } elseif {[regexp {^(ring_clk|ring_rst_n|ring_in_|scan_en|scan_in)} $name]} {
        pin_at_partition $block $name u_ch0 west $die_w
    } elseif {[regexp {^(ring_out_|scan_out)} $name]} {
        pin_at_partition $block $name u_ch3 east $die_w
    } elseif {[regexp {^rd_} $name]} {
        lappend readout $name
    } elseif {$name in {cap_clk cap_rst_n}} {
        lappend north $name
    } else {
        error "no side is planned for port $name"
    }
}

# clock and reset at the north center
set x [expr {round($die_w / 2 / $track_step) * $track_step + 0.012}]
foreach name [lsort $north] {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_h - $pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth]
    set x [expr {$x + 0.48}]
}

# readout: every third M5 and M7 track in the channel between P1 and P2, then M7 tracks over
# their inner edges, outward from the channel and clear of the M7 straps and of the
# partitions' edges. Over the partitions the pins leave only upward on M7, and with every
# second track taken there the global router overflowed.
set m7_step 0.192
set channel_lo [ord::dbu_to_microns [[[$block findInst u_ch1] getBBox] xMax]]
set channel_hi [ord::dbu_to_microns [[[$block findInst u_ch2] getBBox] xMin]]
set margin 0.6
proc free_of_straps {x} {
    # nor on the partitions' edges, where the pin's vias would reach into the partition
    if {abs($x - $::channel_lo) < $::margin || abs($x - $::channel_hi) < $::margin} {
        return 0
    }
    set clear [expr {$::m7_strap_width / 2 + 0.3}]
    set phase [expr {fmod($x - $::m7_strap_offset - $::m7_strap_width / 2, $::m7_strap_pitch / 2)}]
    if {$phase < 0} { set phase [expr {$phase + $::m7_strap_pitch / 2}] }
    return [expr {$phase > $clear && $phase < $::m7_strap_pitch / 2 - $clear}]
}
set slots {}
for {set k [expr {int(ceil(($channel_lo + $margin - 0.012) / 0.144))}]} {0.012 + $k * 0.144 < $channel_hi - $margin} {incr k} {
    lappend slots [list [expr {0.012 + $k * 0.144}] M5 0.024]
}
set m7_lo [expr {int(ceil(($channel_lo + $margin - 0.016) / $m7_step))}]
set m7_hi [expr {int(floor(($channel_hi - $margin - 0.016) / $m7_step))}]
for {set k $m7_lo} {$k <= $m7_hi} {incr k} {
    set x [expr {0.016 + $k * $m7_step}]
    if {[free_of_straps $x]} { lappend slots [list $x M7 0.032] }
}
while {[llength $slots] < [llength $readout]} {
    if {$channel_lo - (0.016 + $m7_lo * $m7_step) > 20} {
        error "the readout pins reach over 20 um into P1 and P2"
    }
    incr m7_lo -1
    incr m7_hi
    foreach k [list $m7_lo $m7_hi] {
        set x [expr {0.016 + $k * $m7_step}]
        if {[free_of_straps $x]} { lappend slots [list $x M7 0.032] }
    }
}
set slots [lsort -real -index 0 $slots]
set readout [concat [lsort [lsearch -all -inline -not $readout rd_data*]] \
    [lsort -dictionary [lsearch -all -inline $readout rd_data*]]]
set first [expr {([llength $slots] - [llength $readout]) / 2}]
foreach name $readout slot [lrange $slots $first [expr {$first + [llength $readout] - 1}]] {
    lassign $slot x layer width
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $width $pin_depth]
}
puts [format "readout pins from x %.3f to %.3f um, channel %.3f to %.3f um" \
    [lindex $slots $first 0] [lindex $slots [expr {$first + [llength $readout] - 1}] 0] $channel_lo $channel_hi]
