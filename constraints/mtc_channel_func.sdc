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
# The scan inputs carry data only while scan_en is high, so functional mode holds them as well
# and only shift mode times them.
set_case_analysis 0 [get_ports scan_in*]

# loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ch_clk: controller taps and cross-triggers on the south edge
set outside [at_mean_arrival ch_clk]
set_input_delay {*}$outside -max 340 [get_ports {tap_sc0_* tap_sc1_*}]
set_input_delay {*}$outside -min 0 [get_ports {tap_sc0_* tap_sc1_*}]
# The top's 360 ps and its port buffer and strip wire (40 ps) leave us 314 ps each way.
set_input_delay {*}$outside -max 400 [get_ports xtrig_in]
set_input_delay {*}$outside -min 0 [get_ports xtrig_in]
set_output_delay {*}$outside -max 400 [get_ports xtrig_out]
set_output_delay {*}$outside -min 0 [get_ports xtrig_out]

# ch_clk: link to the top on the north edge
# Each link output leaves its register at the north edge with about 100 ps to the pin, so the
# top's receive register beside the pin keeps the window and the rest of the cycle. The 30 ps
# beyond that cover the derates on the tree, since the reference is the mean arrival.
set link [get_ports {lnk_valid lnk_word* lnk_ts* lnk_online lnk_idle}]
set_output_delay {*}$outside -max 560 $link
set_output_delay {*}$outside -min 0 $link
set_output_delay {*}$outside -max 300 [get_ports trig_up*]
set_output_delay {*}$outside -min 0 [get_ports trig_up*]

# ch_clk: inputs from the top's copies at our north edge
# They leave cap_clk registers, and ch_clk can reach us up to 150 ps after cap_clk. The
# negative minimum carries that window, so its hold delay is built here next to our registers.
set from_top [get_ports {ts* lnk_ready lnk_credit trig_down*}]
set_input_delay {*}$outside -max 150 $from_top
set_input_delay {*}$outside -min -120 $from_top

# ring_clk: register ring, and the scan outputs, whose chains end in the ring domain
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_* scan_out*}]

# resets
# Both reset pins are asynchronous and reach only the first stage of their own synchronizer.
# Each gets its domain's clock so that the bound below replaces the single-cycle path.
set_input_delay {*}[at_mean_arrival ch_clk] 0 [get_ports ch_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
# Our share of the two fast cycles from the top's pin to every first stage, so that all
# synchronizers of one reset release within one fast edge of each other.
set_max_delay 714 -ignore_clock_latency -from [get_ports {ch_rst_n ring_rst_n}]
# Asynchronous, so only the bound above is checked.
set_false_path -hold -from [get_ports {ch_rst_n ring_rst_n}]

# ring_clk to ch_clk
# Shadow words are written at least two ring_clk edges before the commit toggle, because a
# write and a commit are separate packets, and writes are refused until the commit returns.
# The live registers load two ch_clk edges after the toggle's first stage has taken it. We bound
# the paths by those two cycles, which is safe even for data launched with its toggle.
set_max_delay 1428 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ch_clk]
# Asynchronous clocks, so only the bound above is checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ch_clk]

# ch_clk to ring_clk
# The status snapshot loads on the same ch_clk edge that toggles its request. The ring side
# copies it at the second ring_clk edge after the request's first stage, at least two ring_clk
# periods later, so one period leaves a whole period spare.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks ring_clk]
# Asynchronous clocks, so only the bound above is checked.
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks ring_clk]
