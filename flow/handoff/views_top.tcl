# mtc_top timing view for one corner, from the final database and the partition's view of the same corner

set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set name [string tolower $corner]
set skip_lef 1
source [file dirname [info script]]/../common/kit.tcl
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CHANNEL_VIEWS)/mtc_channel_$name.lib

read_db $::env(IN)/mtc_top.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# One corner a session, as for the partition: with several loaded, every view would take the
# slow corner's clock-to-output.
write_timing_model -library_name mtc_top_$name $::env(OUT)/mtc_top_$name.lib
