source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DFS_SCRIPTS)/post_route_figures.tcl

# final database with its own extraction at every corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
post_route_constraints

set report [open $::env(POST_ROUTE_REPORT) a]
write_figures $report [timing_figures after]
# worst input slew on a clock net at SS, a build figure for the run record
source $::env(DFS_SCRIPTS)/timing_summary.tcl
lassign [lindex [clock_pin_slews] 0] clock_slew clock_pin
puts $report [format "worst_clock_pin_slew_after_ps %.1f" $clock_slew]
puts $report "worst_clock_pin_after $clock_pin"
close $report
