# mtc_channel, functional mode (ps, fF)

# clocks
create_clock -name ch_clk -period 714 [get_ports ch_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Functional mode: every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ch_clk: controller taps and cross-triggers on the south edge
set outside [at_mean_arrival ch_clk]
set_input_delay {*}$outside -max 340 [get_ports {tap_sc0_* tap_sc1_*}]
set_input_delay {*}$outside -min 0 [get_ports {tap_sc0_* tap_sc1_*}]
set_input_delay {*}$outside -max 380 [get_ports xtrig_in]
set_input_delay {*}$outside -min 0 [get_ports xtrig_in]
set_output_delay {*}$outside -max 380 [get_ports xtrig_out]
set_output_delay {*}$outside -min 0 [get_ports xtrig_out]

# ch_clk: link to the top on the north edge
set_output_delay {*}$outside -max 300 [get_ports {lnk_valid lnk_word* lnk_ts* lnk_online lnk_idle trig_up*}]
set_output_delay {*}$outside -min 0 [get_ports {lnk_valid lnk_word* lnk_ts* lnk_online lnk_idle trig_up*}]

# The top launches these on cap_clk, up to 150 ps before ch_clk reaches us. The negative
# minimum carries that window, so the hold delay for it is built here next to the registers.
set from_top [get_ports {ts* lnk_ready lnk_credit trig_down* scan_in*}]
set_input_delay {*}$outside -max 250 $from_top
set_input_delay {*}$outside -min -120 $from_top

# ring_clk: register ring, and the scan outputs, whose chains end in the ring domain
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_* scan_out*}]

# Both reset pins are asynchronous and reach only the first stage of their synchronizers.
# Each gets its domain's clock for the checks of the tools, and the bound below replaces
# that single-cycle path: one ch_clk period, with no hold check.
set_input_delay {*}[at_mean_arrival ch_clk] 0 [get_ports ch_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
set_max_delay 714 -ignore_clock_latency -from [get_ports {ch_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {ch_rst_n ring_rst_n}]

# ring_clk is asynchronous to ch_clk. Control bits cross through mtc_sync and data is held
# until a synchronized toggle has been seen, so one ring_clk period bounds every crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ch_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks ring_clk]
