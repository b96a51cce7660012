source /opt/signoff/sdc.tcl

# clocks
# the shift mode file sets its own periods before sourcing this one
if {![info exists core_period]} {
  set core_period 941
  set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
# the ECO revision raises hold to 10 ps through its mode variables
if {![info exists hold_uncertainty]} {
  set hold_uncertainty 5
}
set setup_uncertainty 28
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# electrical limits
# the ECO revision tightens this to 90 ps through its mode variables
if {![info exists max_transition]} {
  set max_transition 120
}
set_max_transition $max_transition [current_design]

# pin environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# west edge, front end
set outside [at_mean_arrival core_clk]
set front_end_in [get_ports {fe_valid* fe_i* fe_q* fe_retune_done}]
set front_end_out [get_ports {fe_agc_hold* fe_retune_valid fe_retune_position*}]
set_input_delay {*}$outside -max 612 $front_end_in
set_input_delay {*}$outside -min 0 $front_end_in
set_output_delay {*}$outside -max 612 $front_end_out
set_output_delay {*}$outside -min 0 $front_end_out

# north edge, reports and tx blanking
set report_in [get_ports {rpt_ready tx_blank*}]
set report_out [get_ports {rpt_valid rpt_data*}]
set_input_delay {*}$outside -max 470 $report_in
set_input_delay {*}$outside -min 0 $report_in
set_output_delay {*}$outside -max 376 $report_out
set_output_delay {*}$outside -min 0 $report_out

# east edge, register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 2250 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 2250 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# south edge, scan
# Chains 0 to 47 pass straight to the partitions and 48 to 50 hold the top's
# core flops. Chain 51 holds the ring node and is timed against ring_clk.
set ring_scan [get_ports {scan_in[51] scan_out[51]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $ring_scan]
set core_scan_out [delete_from_list [get_ports scan_out*] $ring_scan]
set scan_budget [expr {0.6 * $core_period}]
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set ring_scan_budget [expr {0.6 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[51]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[51]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[51]}]

# scan_en settles many cycles before a capture edge, so the whole period is
# left to its tree. The func and shift files hold it by case analysis.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# ring and core crossings
# Every path between the two clocks ends at a two-stage dfs_sync or at fields
# held stable across the request and acknowledge handshake. One core period
# bounds them, so held data settles long before the synchronized request or
# acknowledge that qualifies it is seen.
set crossing_bound 941
# the clocks have no phase relation, so this bound stands in for setup
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring fields are sampled only after a synchronized request, so hold is not checked
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the same bound covers the acknowledge and the read data going back
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core fields are sampled only after a synchronized acknowledge, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# core_rst_n and ring_rst_n are asserted at any time and reach only the
# asynchronous clears of the dfs_reset_sync flops, which retime the release.
# Their wires get the same bound as the crossings.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# a removal miss at the first stage only delays the release by a cycle, so hold is not checked
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
