# Floorplan and grid figures that several stages of mtc_top read

# partitions
set channel_width 12.0
set aspect_ratio 1.6
set side_margin_min 3.0
# band above the partitions: the SRAM row and a strip of logic under it
set band_height_min 116.0
set macro_halo 2.0

# SRAM row: the groups close in on the center, which holds the merge, ring control and readout
set sram_pin_channel 10.0
set sram_center_width 80.0

# Macro and pin positions in x snap to this step, a common multiple of the M1, M3, M5 and M7
# track pitches, so that a partition's pins land on the top's tracks.
set track_step 0.576

# top straps on M7, which carry the supply pins
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

