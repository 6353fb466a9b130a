# mtc_channel, scan shift (ps, fF)

# clocks
create_clock -name ch_clk -period 10000 [get_ports ch_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ch_clk: the tester drives every pin with a 4 ns budget
# The scan inputs are timed here only, because they carry data only while scan_en is high.
set outside [at_mean_arrival ch_clk]
set ch_inputs [get_ports {tap_* xtrig_in ts* lnk_ready lnk_credit trig_down* ch_rst_n scan_in* scan_en}]
set_input_delay {*}$outside -max 4000 $ch_inputs
set_input_delay {*}$outside -min 0 $ch_inputs
set ch_outputs [get_ports {xtrig_out lnk_valid lnk_word* lnk_ts* lnk_online lnk_idle trig_up*}]
set_output_delay {*}$outside -max 4000 $ch_outputs
set_output_delay {*}$outside -min 0 $ch_outputs

# ring_clk: register ring, ring reset and the scan outputs
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out*}]
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# ch_clk into the ring_clk synchronizers
# With scan_en high every scan flop takes its scan input, so nothing is captured at these
# D pins. The scan cell's Liberty still carries a setup and a hold check on D with no condition
# beside the ones that need scan_en low, so the timer keeps checking them under the case
# analysis. At the top ring_clk reaches P2 and P3 some 300 ps after their ch_clk, and these
# checks would take hold buffers for a capture that never happens. Only hold is left out, so the
# setup bound stays, and the scan hops into the same flops keep their checks.
# The names carry their brackets with or without escapes, so each first stage is matched both ways.
set ring_sync_inputs {}
foreach sync {u_ch_rst_ring_sync u_regs.u_commit_ack_sync u_regs.u_snap_req_sync} {
  lappend ring_sync_inputs {*}[get_pins -quiet [list $sync.stage?0?*/D $sync.stage??0??*/D]]
}
if {[llength $ring_sync_inputs] != 3} {
  error "[llength $ring_sync_inputs] ring_clk synchronizer inputs found, not 3"
}
set_false_path -hold -to $ring_sync_inputs
