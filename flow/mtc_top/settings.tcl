# Floorplan and grid figures that several stages of mtc_top read

# outline: the largest die of this aspect within the area bound
set aspect_ratio 1.6
set die_area_max 155700.0

# partitions: above a strip of rows for the port buffers and the readout's port stage, with rows
# in the channels between them and in both side margins. The strip takes what the band can give
# above its minimum, since the stage can stand only there, in steps of 2.16 um, the common
# multiple of the row height and the M4 pitch, so that the partitions' side pins stay on tracks.
set south_strip 8.64
set strip_clear 1.08
set channel_width 12.0
set channel_width_min 6.0
set partition_halo 0.54
# The channels beside the readout's keep the width that routed. The channel between P1 and P2
# carries the 256 beat wires down to the readout stage, so it takes all the width that the side
# margins give above their minimum, up to channel_width.
set outer_channel_width 7.92
set side_margin_min 2.3
# band above the partitions: the SRAM row and a strip of logic under it
set band_height_min 108.0
set macro_halo 2.0

# SRAM row: the groups close in on the center, which holds the merge, ring control and readout
set sram_pin_channel 12.0
set sram_center_width 80.0

# Macro and pin positions in x snap to this step, a common multiple of the M1, M3, M5 and M7
# track pitches, so that a partition's pins land on the top's tracks.
set track_step 0.576

# top straps on M7, which carry the supply pins
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

# M5 straps of the core grid, which the south pins keep clear of
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# placement regions: sized for their members at this density
set region_density 0.55
# The merge's region takes every channel's wires at the foot of the center column, so it is
# sized for a lower density and reaches up the column.
set merge_region_density 0.3
set merge_region_lifted 1
# The readout stage's 516 registers take the strip under P1's and P2's inner parts up to this
# reach from the channel. The line buffer and the ring's staging registers are sized for the
# density below.
set readout_strip_reach 50.0
set readout_density 0.6
# The ring's staging registers of a column stand this share of the way from the center to the
# column group, in a region this wide (um).
set staging_reach 0.45
set staging_width 12.0
