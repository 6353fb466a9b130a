# mtc_top, scan shift mode (ps, fF)

# clocks
# The tester drives every clock pin at 100 MHz and the chains cross every domain, so all
# clocks are timed together.
create_clock -name cap_clk -period 10000 [get_ports cap_clk]
foreach n {0 1 2 3} {
    create_clock -name ch_clk$n -period 10000 [get_ports ch_clk$n]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# window between cap_clk and ch_clkN, and between two channel clocks
# Each ch_clkN reaches its pin 0 to 150 ps after cap_clk, as in func, so the late end adds
# 150 ps to cap_clk to ch_clkN hold and ch_clkN to cap_clk setup. Two channel clocks can be up to
# 150 ps apart either way, so both checks between them take it. A channel clock never sees
# the window against itself.
set channels {ch_clk0 ch_clk1 ch_clk2 ch_clk3}
foreach name $channels {
    set channel_clock [get_clocks $name]
    set_clock_uncertainty -from [get_clocks cap_clk] -to $channel_clock -setup 25
    set_clock_uncertainty -from [get_clocks cap_clk] -to $channel_clock -hold 160
    set_clock_uncertainty -from $channel_clock -to [get_clocks cap_clk] -setup 175
    set_clock_uncertainty -from $channel_clock -to [get_clocks cap_clk] -hold 10
    foreach other $channels {
        if {$other eq $name} continue
        set_clock_uncertainty -from $channel_clock -to [get_clocks $other] -setup 175
        set_clock_uncertainty -from $channel_clock -to [get_clocks $other] -hold 160
    }
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# scan_en
# Shift holds scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]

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

# the tester's 4 ns on every port
foreach n {0 1 2 3} {
    foreach bound {-max -min} budget {4000 0} {
        channel_budget ch_clk$n $n input $bound $budget [get_ports "tap${n}_* xtrig${n}_in ch_rst_n$n"]
        channel_budget ch_clk$n $n output $bound $budget [get_ports xtrig${n}_out]
    }
}
foreach bound {-max -min} budget {4000 0} {
    channel_budget ch_clk0 0 input $bound $budget [get_ports scan_in*]
    channel_budget ring_clk 0 input $bound $budget [get_ports ring_in_*]
    channel_budget ring_clk 3 output $bound $budget [get_ports {ring_out_* scan_out*}]
}

# ports behind the top's own registers
set outside [at_mean_arrival cap_clk]
set_input_delay {*}$outside -max 4000 [get_ports {rd_ready cap_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rd_ready cap_rst_n}]
set_output_delay {*}$outside -max 4000 [get_ports {rd_valid rd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_data*}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$outside -min 0 [get_ports ring_rst_n]

# ch_clkN into the partitions' ring_clk synchronizers
# Flat timing sees the partitions' own cells. Their shift constraints leave out the D pins of
# the ring_clk synchronizers fed from ch_clk, because scan_en holds every scan flop on its scan
# input and the scan cell's unconditioned D checks would otherwise still be timed. ring_clk
# crosses the die to P2 and P3 while ch_clkN enters under each partition, so no balance can
# close these checks. The same pins are left out here, and the scan hops keep their checks.
if {[get_property [get_cells u_ch0] is_hierarchical]} {
    set ring_sync_inputs {}
    foreach n {0 1 2 3} {
        foreach sync {u_ch_rst_ring_sync u_regs.u_commit_ack_sync u_regs.u_snap_req_sync} {
            lappend ring_sync_inputs {*}[get_pins -quiet [list u_ch$n/$sync.stage?0?*/D u_ch$n/$sync.stage??0??*/D]]
        }
    }
    if {[llength $ring_sync_inputs] != 12} {
        error "[llength $ring_sync_inputs] ring_clk synchronizer inputs found in the partitions, not 12"
    }
    set_false_path -hold -to $ring_sync_inputs
}
