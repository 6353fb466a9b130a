# mtc_top, scan shift mode (ps, fF)

# clocks
# The tester drives every clock pin at 100 MHz and the chains cross every domain, so all
# clocks are timed together.
create_clock -name cap_clk -period 10000 [get_ports cap_clk]
foreach n {0 1 2 3} {
    create_clock -name ch_clk$n -period 10000 [get_ports ch_clk$n]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# The channel clock pins keep the 0 to 150 ps window after cap_clk.
set_clock_latency -source -early 0 [get_clocks {ch_clk0 ch_clk1 ch_clk2 ch_clk3}]
set_clock_latency -source -late 150 [get_clocks {ch_clk0 ch_clk1 ch_clk2 ch_clk3}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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

# ports, each on the clock of the registers behind it
proc shift_budget {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 4000 [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 4000 [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}
foreach n {0 1 2 3} {
    shift_budget ch_clk$n [list "tap${n}_*" xtrig${n}_in ch_rst_n$n] [list xtrig${n}_out]
}
shift_budget cap_clk {rd_ready cap_rst_n} {rd_valid rd_data*}
shift_budget ring_clk {ring_in_* ring_rst_n} {ring_out_*}
shift_budget ch_clk0 {scan_in*} {}
shift_budget ch_clk3 {} {scan_out*}
