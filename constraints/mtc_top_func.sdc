# mtc_top, functional mode (ps, fF)

# cap_clk
create_clock -name cap_clk -period 714 [get_ports cap_clk]

# ch_clk0-3
# The channel clocks come from the cap_clk PLL and reach the pins 0 to 150 ps after it, so
# they are timed with cap_clk and both ends of that window are checked.
foreach n {0 1 2 3} {
    create_clock -name ch_clk$n -period 714 [get_ports ch_clk$n]
}
set_clock_latency -source -early 0 [get_clocks {ch_clk0 ch_clk1 ch_clk2 ch_clk3}]
set_clock_latency -source -late 150 [get_clocks {ch_clk0 ch_clk1 ch_clk2 ch_clk3}]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
# Control bits cross through synchronizers, and data crosses held behind a synchronized toggle.
set ring [get_clocks ring_clk]
set fast [get_clocks {cap_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3}]
foreach {from to} [list $ring $fast $fast $ring] {
    # Held data must settle before its toggle has passed a two-stage synchronizer, which
    # takes two fast cycles at least.
    set_max_delay 1400 -ignore_clock_latency -from $from -to $to
    # The two clocks are asynchronous, so only the bound above is checked.
    set_false_path -hold -from $from -to $to
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# controller taps and cross-triggers, channel N
foreach n {0 1 2 3} {
    set outside [at_mean_arrival ch_clk$n]
    set_input_delay {*}$outside -max 320 [get_ports "tap${n}_*"]
    set_input_delay {*}$outside -min 0 [get_ports "tap${n}_*"]
    set_input_delay {*}$outside -max 360 [get_ports xtrig${n}_in]
    set_input_delay {*}$outside -min 0 [get_ports xtrig${n}_in]
    set_output_delay {*}$outside -max 360 [get_ports xtrig${n}_out]
    set_output_delay {*}$outside -min 0 [get_ports xtrig${n}_out]
}

# readout
set outside [at_mean_arrival cap_clk]
set_input_delay {*}$outside -max 390 [get_ports rd_ready]
set_input_delay {*}$outside -min 0 [get_ports rd_ready]
set_output_delay {*}$outside -max 390 [get_ports {rd_valid rd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_data*}]

# register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# resets
set_input_delay -clock cap_clk 0 [get_ports cap_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach n {0 1 2 3} {
    set_input_delay -clock ch_clk$n 0 [get_ports ch_rst_n$n]
}
set reset_ports [get_ports {cap_rst_n ring_rst_n ch_rst_n0 ch_rst_n1 ch_rst_n2 ch_rst_n3}]
# Every reset pin is asynchronous and enters each domain through a synchronizer. Two fast
# cycles cover the trip across the die to the far partition.
set_max_delay 1400 -ignore_clock_latency -from $reset_ports
# Asynchronous, so only the bound above is checked.
set_false_path -hold -from $reset_ports

# scan
# The chains are loaded only in shift, so functional mode holds their inputs low as well.
set_case_analysis 0 [get_ports scan_in*]
set outside [at_mean_arrival ch_clk3]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
