# mtc_channel abstract and timing view for one corner, from the routed layout (CORNER, SDC, IN, SPEF, OUT, NUM_THREADS)

set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set skip_lef 1
source [file dirname [info script]]/../common/kit.tcl
read_db $::env(IN)/route.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set name [string tolower $corner]

# The window between cap_clk and ch_clk belongs to the top, and the port delays that carry it
# here are set aside by the model writer, so the arcs count from the clock pin alone.

# Mean clock arrival at our registers, from the clock pins. The top counts the budgets of its
# ports that are wired straight to our pins from that arrival, which its view-based timing can't
# see.
set stream [open $::env(OUT)/mtc_channel_${name}_arrival.tcl w]
foreach clock {ch_clk ring_clk} {
  puts $stream [format "dict set channel_arrival %s %.2f" $clock [mean_clock_arrival $clock]]
}
close $stream

# A session holds one corner only. With several loaded, every view would take the slow
# corner's clock-to-output.
write_timing_model -library_name mtc_channel_$name $::env(OUT)/mtc_channel_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/mtc_channel.lef
}
