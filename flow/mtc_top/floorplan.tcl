# mtc_top floorplan: die, macros, pins, rows and taps, power grid and scan flops
# Environment: NETLIST, SDC, CHANNEL_VIEWS, OUT, NUM_THREADS

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/read.tcl

# die from the partition's size
set partition [[ord::get_db] findMaster mtc_channel]
set part_w [ord::dbu_to_microns [$partition getWidth]]
set part_h [ord::dbu_to_microns [$partition getHeight]]
set row_h 0.27
set site_w 0.054

set step [expr {floor(($part_w + $channel_width) / $track_step) * $track_step}]
set row_w [expr {3 * $step + $part_w}]
set die_h [expr {max($part_h + $band_height_min, ($row_w + 2 * $side_margin_min) / $aspect_ratio)}]
set die_h [expr {ceil($die_h / $row_h) * $row_h}]
set die_w [expr {round($aspect_ratio * $die_h / $site_w) * $site_w}]
set side [expr {floor(($die_w - $row_w) / 2 / $track_step) * $track_step}]
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, side %.3f um" \
    $die_w $die_h $part_w $part_h [expr {$step - $part_w}] $side]

# The core stops short of the west, east and north edges so that only the M7 straps reach
# the die edge and become pins.
set core_x [expr {4 * $site_w}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_x 0 [expr {$die_w - $core_x}] [expr {$die_h - $row_h}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# rows: in the partition band only in the readout channel, where the readout's port
# registers can sit beside their pins; elsewhere cut around the macros
set dbu [$block getDbUnitsPerMicron]
set readout_lo [expr {[[[$block findInst u_ch1] getBBox] xMax] + round($macro_halo * $dbu)}]
set readout_hi [expr {[[[$block findInst u_ch2] getBBox] xMin] - round($macro_halo * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] >= $part_h + $macro_halo} continue
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    # The rows stop short of the pins, whose M5 shapes leave the rails no strap to drop on.
    if {[ord::dbu_to_microns $y] < 2.0} continue
    set x [expr {($readout_lo + $site_dbu - 1) / $site_dbu * $site_dbu}]
    set sites [expr {($readout_hi - $x) / $site_dbu}]
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_dbu
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/../common/scan_swap.tcl

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
