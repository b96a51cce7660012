source /opt/signoff/sdc.tcl

# core clock
# the shift mode file sets its own period before sourcing this one
if {![info exists core_period]} {
  set core_period 941
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# uncertainty
# the ECO revision raises hold to 10 ps through its mode variables
if {![info exists hold_uncertainty]} {
  set hold_uncertainty 5
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the fakeram views are typical only, so they are derated 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# electrical limits
# the ECO revision tightens this to 90 ps through its mode variables
if {![info exists max_transition]} {
  set max_transition 120
}
set_max_transition $max_transition [current_design]

# pin environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# partition pins
# Every pin is registered next to it, so a top net between two levels is one
# flop-to-flop hop across a channel. With 60% of the period outside at both
# ends, each side keeps 0.4 * 941 - 28 = 348 ps inside, and the hop still has
# 0.2 * 941 + 28 = 216 ps left for the top wire and the skew between
# partitions, enough for the 150 um histogram link at the slow corner.
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $core_period}]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# hold budgets on the pins that the top drives
# Each is the top's shortest arrival at FF after this slice's mean clock
# arrival, less 20 ps, and for the lane capture's pins less the 10 ps that the
# west column's larger lead takes at FF. The top's views carry the rest of
# the hold, so delay that only the slice nearest the west needs is the top's.
set hold_budgets {
  smp_i 30 smp_q 30 smp_valid 30
  dwell_valid 50 dwell_slot 50
  hist_req_valid 55 hist_req_slot 55 hist_req_clear 55
  evt_ready 20
  cfg_in_valid 10 cfg_in_write 10 cfg_in_addr 10 cfg_in_wdata 10 cfg_in_rdata 10 cfg_in_hit 10
}
foreach {group budget} $hold_budgets {
  set_input_delay {*}$outside -min $budget [get_ports ${group}*]
}

# scan enable
# scan_en settles many cycles before a capture edge, so the whole period is
# left to its tree inside. The func and shift files hold it by case analysis.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
