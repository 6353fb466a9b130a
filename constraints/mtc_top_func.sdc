# mtc_top, functional mode (ps, fF)

# cap_clk
create_clock -name cap_clk -period 714 [get_ports cap_clk]

# ch_clk0-3
foreach n {0 1 2 3} {
    create_clock -name ch_clk$n -period 714 [get_ports ch_clk$n]
}

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# window between cap_clk and ch_clkN
# ch_clkN comes from the cap_clk PLL and reaches its pin 0 to 150 ps after cap_clk. We add the
# 150 ps to the uncertainty of the late end only: cap_clk to ch_clkN hold and ch_clkN to
# cap_clk setup. The other two checks see ch_clkN on time. A ch_clkN to ch_clkN path never sees
# the window, because the controller launches and captures on the same edge.
foreach n {0 1 2 3} {
    set channel_clock [get_clocks ch_clk$n]
    set_clock_uncertainty -from [get_clocks cap_clk] -to $channel_clock -setup 25
    set_clock_uncertainty -from [get_clocks cap_clk] -to $channel_clock -hold 160
    set_clock_uncertainty -from $channel_clock -to [get_clocks cap_clk] -setup 175
    set_clock_uncertainty -from $channel_clock -to [get_clocks cap_clk] -hold 10
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# scan_en
# Functional mode holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# ring_clk crossings
set ring [get_clocks ring_clk]
set fast [get_clocks {cap_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3}]
# Shadow words are written at least two ring_clk edges before their commit or preset toggle,
# and the fast side takes them two fast edges after the toggle's first stage. We bound the paths
# by those two fast cycles, which is safe even for data launched with its toggle.
set_max_delay 1428 -ignore_clock_latency -from $ring -to $fast
# Asynchronous clocks, so only the bound above is checked.
set_false_path -hold -from $ring -to $fast
# Status snapshots load on the same fast edge that toggles their handshake, and the ring side
# copies them two ring_clk edges after the toggle's first stage, so one period leaves one spare.
set_max_delay 10000 -ignore_clock_latency -from $fast -to $ring
# Asynchronous clocks, so only the bound above is checked.
set_false_path -hold -from $fast -to $ring

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ports wired straight into a partition
# Such a port counts its budget from the clock arrival at the partition's registers, which the
# partition's view hides. We take the arrival where the clock enters the partition and add the
# partition's own mean arrival, which its views session writes for each corner from the routed
# layout. Flat, the same entry pin is the first cell on the clock inside the partition.
proc channel_entry {n pin} {
    if {[get_property [get_cells u_ch$n] is_hierarchical]} {
        set loads [get_pins -quiet -of_objects [get_nets u_ch$n/$pin] -filter "direction == input"]
        return [lindex [lsort [lmap load $loads { get_full_name $load }]] 0]
    }
    return u_ch$n/$pin
}
proc channel_arrival {clock} {
    if {[info exists ::env(SIGNOFF_CORNER)]} {
        set corner $::env(SIGNOFF_CORNER)
    } elseif {[info exists ::corner]} {
        set corner $::corner
    } else {
        set corner $::env(CORNER)
    }
    set views build/mtc_channel/views
    if {[info exists ::env(CHANNEL_VIEWS)]} { set views $::env(CHANNEL_VIEWS) }
    set channel_arrival {}
    source $views/mtc_channel_[string tolower $corner]_arrival.tcl
    return [dict get $channel_arrival $clock]
}
proc channel_budget {clock n direction side budget ports} {
    # Before the tree the clocks are ideal, as at_mean_arrival takes them.
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set_${direction}_delay -clock $clock $side $budget $ports
        return
    }
    set inner [expr {$clock eq "ring_clk" ? "ring_clk" : "ch_clk"}]
    set reference [get_pins [channel_entry $n $inner]]
    # An input delay is added to the reference's arrival and an output delay taken from it.
    set arrival [channel_arrival $inner]
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    set_${direction}_delay -clock $clock -reference_pin $reference $side $delay $ports
}
proc channel_pins {names} {
    set pins {}
    foreach n {0 1 2 3} {
        if {![catch {get_property [get_cells u_ch$n] is_hierarchical} flat] && $flat} continue
        foreach name $names { lappend pins [get_pins u_ch$n/$name] }
    }
    return $pins
}

# controller taps and cross-triggers, channel N
foreach n {0 1 2 3} {
    channel_budget ch_clk$n $n input -max 320 [get_ports "tap${n}_*"]
    channel_budget ch_clk$n $n input -min 0 [get_ports "tap${n}_*"]
    channel_budget ch_clk$n $n input -max 360 [get_ports xtrig${n}_in]
    channel_budget ch_clk$n $n input -min 0 [get_ports xtrig${n}_in]
    channel_budget ch_clk$n $n output -max 360 [get_ports xtrig${n}_out]
    channel_budget ch_clk$n $n output -min 0 [get_ports xtrig${n}_out]
}

# readout
set outside [at_mean_arrival cap_clk]
set_input_delay {*}$outside -max 390 [get_ports rd_ready]
set_input_delay {*}$outside -min 0 [get_ports rd_ready]
set_output_delay {*}$outside -max 390 [get_ports {rd_valid rd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_data*}]

# register ring, from P0 and to P3
channel_budget ring_clk 0 input -max 4000 [get_ports ring_in_*]
channel_budget ring_clk 0 input -min 0 [get_ports ring_in_*]
channel_budget ring_clk 3 output -max 4000 [get_ports ring_out_*]
channel_budget ring_clk 3 output -min 0 [get_ports ring_out_*]

# resets
set_input_delay -clock cap_clk 0 [get_ports cap_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach n {0 1 2 3} {
    set_input_delay -clock ch_clk$n 0 [get_ports ch_rst_n$n]
}
set reset_ports [get_ports {cap_rst_n ring_rst_n ch_rst_n0 ch_rst_n1 ch_rst_n2 ch_rst_n3}]
# Every reset pin is asynchronous and enters each domain through a synchronizer. Two fast
# cycles from the pin to every first stage keep all synchronizers of one pin within one edge.
set_max_delay 1428 -ignore_clock_latency -from $reset_ports
# Our share up to the partitions' reset pins, through the port buffer and the repeaters. The
# partition bounds the other 714 ps to its first stages. Against the view the check at the pin
# also takes the view's reset arc, which counts from the partition's clock pin. Flat, the pin is
# no endpoint, so flat timing checks this share in a pass of its own.
set channel_resets [channel_pins {ch_rst_n ring_rst_n}]
if {[llength $channel_resets]} {
    set_max_delay 714 -ignore_clock_latency -from $reset_ports -to $channel_resets
}
# Asynchronous, so only the bounds above are checked.
set_false_path -hold -from $reset_ports

# scan
# The chains are loaded only in shift, so functional mode holds their inputs low as well.
set_case_analysis 0 [get_ports scan_in*]
channel_budget ring_clk 3 output -max 4000 [get_ports scan_out*]
channel_budget ring_clk 3 output -min 0 [get_ports scan_out*]
