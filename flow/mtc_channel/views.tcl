# mtc_channel abstract and timing view for one corner, from the routed layout (CORNER, SDC, IN, SPEF, OUT, NUM_THREADS)

set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set skip_lef 1
source [file dirname [info script]]/../common/kit.tcl
read_db $::env(IN)/route.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# A session holds one corner only. With several loaded, every view would take the slow
# corner's clock-to-output.
set name [string tolower $corner]
write_timing_model -library_name mtc_channel_$name $::env(OUT)/mtc_channel_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/mtc_channel.lef
}
