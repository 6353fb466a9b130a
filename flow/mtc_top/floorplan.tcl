# mtc_top floorplan: die, macros, pins, rows and taps, power grid and scan flops
# Environment: NETLIST, SDC, CHANNEL_VIEWS, OUT, NUM_THREADS

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/read.tcl

set partition [[ord::get_db] findMaster mtc_channel]
set part_w [ord::dbu_to_microns [$partition getWidth]]
set part_h [ord::dbu_to_microns [$partition getHeight]]
set row_h 0.27
set site_w 0.054

# die: the largest outline of the aspect within the area bound, unless the partitions, the strip
# under them and the band above need more
set die_h [expr {floor(sqrt($die_area_max / $aspect_ratio) / $row_h) * $row_h}]
set die_w [expr {floor($aspect_ratio * $die_h / $site_w) * $site_w}]
set need_w [expr {4 * $part_w + 3 * $channel_width_min + 2 * $side_margin_min}]
set need_h [expr {$south_strip + $part_h + $band_height_min}]
if {$need_w > $die_w || $need_h > $die_h} {
    set bound [format "%.2f x %.2f um" $die_w $die_h]
    set die_h [expr {ceil(max($need_h, $need_w / $aspect_ratio) / $row_h) * $row_h}]
    set die_w [expr {ceil($aspect_ratio * $die_h / $site_w) * $site_w}]
    puts [format "WARNING: the outline grows from %s to %.2f x %.2f um (%.0f um2): the partitions need %.2f x %.2f um" \
        $bound $die_w $die_h [expr {$die_w * $die_h}] $need_w $need_h]
}

# Partitions stand on a step of the track grid. The outer channels keep their width, and the
# readout channel between P1 and P2 takes the rest down to the side margins' minimum.
set outer_step [expr {ceil(($part_w + $outer_channel_width) / $track_step - 1e-6) * $track_step}]
set side_min [expr {ceil($side_margin_min / $track_step - 1e-6) * $track_step}]
set readout_step [expr {floor(($die_w - $part_w - 2 * $outer_step - 2 * $side_min) / $track_step + 1e-6) * $track_step}]
set readout_step [expr {min($readout_step, floor(($part_w + $channel_width) / $track_step + 1e-6) * $track_step)}]
set row_w [expr {2 * $outer_step + $readout_step + $part_w}]
set side [expr {floor(($die_w - $row_w) / 2 / $track_step + 1e-6) * $track_step}]
set partition_x [list $side [expr {$side + $outer_step}] [expr {$side + $outer_step + $readout_step}] \
    [expr {$side + 2 * $outer_step + $readout_step}]]
foreach width [list [expr {$outer_step - $part_w}] [expr {$readout_step - $part_w}]] {
    if {$width < $channel_width_min} {
        error [format "channels of %.3f um, under %.1f um" $width $channel_width_min]
    }
}
puts [format "die %.3f x %.3f um (%.0f um2, %.3f:1), partition %.3f x %.3f um, channels %.3f, %.3f and %.3f um, sides %.3f and %.3f um, band %.3f um" \
    $die_w $die_h [expr {$die_w * $die_h}] [expr {$die_w / $die_h}] $part_w $part_h [expr {$outer_step - $part_w}] \
    [expr {$readout_step - $part_w}] [expr {$outer_step - $part_w}] $side [expr {$die_w - $side - $row_w}] \
    [expr {$die_h - $south_strip - $part_h}]]

# The core stops short of the west, east and north edges so that only the M7 straps reach
# the die edge and become pins.
set core_x [expr {4 * $site_w}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_x 0 [expr {$die_w - $core_x}] [expr {$die_h - $row_h}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Rows are cut around the macros by hand, with a narrower margin at the partitions than at the
# SRAMs, whose pins need room. The strip's lowest rows stay clear of the south pins' vias.
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match BLOCK* $type]} continue
    set halo [expr {[[$inst getMaster] getName] eq "mtc_channel" ? $partition_halo : $macro_halo}]
    set halo [expr {round($halo * $dbu)}]
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set clear [expr {round($strip_clear * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbRow_destroy $row
    if {$y0 < $clear} continue
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$y1 <= $ky0 || $y0 >= $ky1} continue
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 <= $kx0 || $x0 >= $kx1} {
                lappend cut $span
                continue
            }
            if {$x0 < $kx0} { lappend cut [list $x0 $kx0] }
            if {$x1 > $kx1} { lappend cut [list $kx1 $x1] }
        }
        set spans $cut
    }
    set piece 0
    foreach span $spans {
        lassign $span x0 x1
        set x0 [expr {($x0 + $site_dbu - 1) / $site_dbu * $site_dbu}]
        set sites [expr {($x1 - $x0) / $site_dbu}]
        if {$sites < 20} continue
        odb::dbRow_create $block ${name}_$piece $site $x0 $y0 $orient HORIZONTAL $sites $site_dbu
        incr piece
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

source $flow_dir/pdn.tcl
source $flow_dir/../common/scan_swap.tcl

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
