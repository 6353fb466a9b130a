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
    return $found
}

# The west and east ports sit on the die edge level with the partition pin that they feed.
proc pin_beside {block name inst_name side die_w} {
    lassign [pin_at_partition $block $name $inst_name $side $die_w] side layer x y width
    set width [ord::dbu_to_microns $width]
    set y [ord::dbu_to_microns $y]
    if {$side eq "west"} {
        set at [list [expr {$::pin_depth / 2}] $y]
    } else {
        set at [list [expr {$die_w - $::pin_depth / 2}] $y]
    }
    place_pin -pin_name $name -layer $layer -location $at -pin_size [list $::pin_depth $width]
}

set readout {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(tap|xtrig)([0-3])_} $name -> kind n] || [regexp {^ch_(clk|rst_n)([0-3])$} $name -> kind n]} {
        lassign [pin_at_partition $block $name u_ch$n south $die_w] side layer x
        dict lappend south $n [list [ord::dbu_to_microns $x] $name]
    } elseif {[regexp {^(ring_clk|ring_rst_n|ring_in_|scan_en|scan_in)} $name]} {
        pin_beside $block $name u_ch0 west $die_w
    } elseif {[regexp {^(ring_out_|scan_out)} $name]} {
        pin_beside $block $name u_ch3 east $die_w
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

# Strap positions in x across the strip, where no pin may sit
proc free_of_straps {x layer} {
    if {$layer eq "M7"} {
        set clear [expr {$::m7_strap_width / 2 + 0.3}]
        set phase [expr {fmod($x - $::m7_strap_offset - $::m7_strap_width / 2, $::m7_strap_pitch / 2)}]
        if {$phase < 0} { set phase [expr {$phase + $::m7_strap_pitch / 2}] }
        return [expr {$phase > $clear && $phase < $::m7_strap_pitch / 2 - $clear}]
    }
    set lo [expr {$::core_x + $::m5_strap_offset - 0.3}]
    set hi [expr {$::core_x + $::m5_strap_offset + 2 * $::m5_strap_width + $::m5_strap_spacing + 0.3}]
    set phase [expr {fmod($x, $::m5_strap_pitch)}]
    return [expr {($phase < $lo || $phase > $hi) && ($phase + $::m5_strap_pitch < $lo || $phase + $::m5_strap_pitch > $hi)}]
}

# every third M5 track from lo to hi, clear of the straps
proc m5_slots {lo hi} {
    set slots {}
    for {set k [expr {int(ceil(($lo - 0.012) / 0.144))}]} {0.012 + $k * 0.144 <= $hi} {incr k} {
        set x [expr {0.012 + $k * 0.144}]
        if {[free_of_straps $x M5]} { lappend slots $x }
    }
    return $slots
}

# readout: every third M5 and M7 track in the channel between P1 and P2, then M7 tracks
# under their inner edges, outward from the channel. With every second M7 track taken there
# the global router overflowed.
set m7_step 0.192
set channel_lo [ord::dbu_to_microns [[[$block findInst u_ch1] getBBox] xMax]]
set channel_hi [ord::dbu_to_microns [[[$block findInst u_ch2] getBBox] xMin]]
set margin 0.6
set slots [lmap x [m5_slots [expr {$channel_lo + $margin}] [expr {$channel_hi - $margin}]] { list $x M5 0.024 }]
set m7_lo [expr {int(ceil(($channel_lo + $margin - 0.016) / $m7_step))}]
set m7_hi [expr {int(floor(($channel_hi - $margin - 0.016) / $m7_step))}]
for {set k $m7_lo} {$k <= $m7_hi} {incr k} {
    set x [expr {0.016 + $k * $m7_step}]
    if {[free_of_straps $x M7]} { lappend slots [list $x M7 0.032] }
}
while {[llength $slots] < [llength $readout]} {
    if {$channel_lo - (0.016 + $m7_lo * $m7_step) > $part_w / 3} {
        error "the readout pins reach over a third of P1 and P2"
    }
    incr m7_lo -1
    incr m7_hi
    foreach k [list $m7_lo $m7_hi] {
        set x [expr {0.016 + $k * $m7_step}]
        if {[free_of_straps $x M7]} { lappend slots [list $x M7 0.032] }
    }
}
set slots [lsort -real -index 0 $slots]
# rd_valid and rd_ready take the middle of the group, which is the channel's M5, so that their
# wires get repeaters in the channel's rows. rd_ready decides the output register's load in the
# same cycle.
set data [lsort -dictionary [lsearch -all -inline $readout rd_data*]]
set half [expr {[llength $data] / 2}]
set readout [concat [lrange $data 0 [expr {$half - 1}]] \
    [lsort [lsearch -all -inline -not $readout rd_data*]] [lrange $data $half end]]
set first [expr {([llength $slots] - [llength $readout]) / 2}]
set last [expr {$first + [llength $readout] - 1}]
foreach name $readout slot [lrange $slots $first $last] {
    lassign $slot x layer width
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $width $pin_depth]
}
set readout_lo [lindex $slots $first 0]
set readout_hi [lindex $slots $last 0]
puts [format "readout pins from x %.3f to %.3f um, channel %.3f to %.3f um" \
    $readout_lo $readout_hi $channel_lo $channel_hi]

# Each channel's ports sit under their partition on every third M5 track, as near the
# partition's own pins as the order allows, and clear of the readout pins under P1 and P2.
dict for {n pins} $south {
    set box [[$block findInst u_ch$n] getBBox]
    set lo [expr {[ord::dbu_to_microns [$box xMin]] + $margin}]
    set hi [expr {[ord::dbu_to_microns [$box xMax]] - $margin}]
    if {$n == 1} { set hi [expr {min($hi, $readout_lo - 1.0)}] }
    if {$n == 2} { set lo [expr {max($lo, $readout_hi + 1.0)}] }
    set slots [m5_slots $lo $hi]
    set pins [lsort -real -index 0 $pins]
    if {[llength $pins] > [llength $slots]} {
        error "[llength $pins] ports of channel $n, but [llength $slots] places under u_ch$n"
    }
    set taken {}
    set next 0
    foreach pin $pins {
        while {$next < [llength $slots] - 1 && [lindex $slots $next] < [lindex $pin 0] - 0.07} { incr next }
        lappend taken $next
        incr next
    }
    for {set i [expr {[llength $taken] - 1}]; set limit [llength $slots]} {$i >= 0} {incr i -1} {
        set limit [expr {min([lindex $taken $i], $limit - 1)}]
        lset taken $i $limit
    }
    if {[lindex $taken 0] < 0} {
        error "the ports of channel $n don't fit under u_ch$n in order"
    }
    foreach pin $pins index $taken {
        set x [lindex $slots $index]
        place_pin -pin_name [lindex $pin 1] -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
            -pin_size [list 0.024 $pin_depth]
    }
}
